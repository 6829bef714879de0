// General entries set at elaboration
module active_entries_override
  #(parameter int GENERAL_ENTRIES = 10);

  defparam kintampo_mee.u_active.GENERAL_ENTRIES = GENERAL_ENTRIES;

endmodule
