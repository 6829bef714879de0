# Port path slack of one corner
source $::env(FLOW_DIR)/libraries.tcl
set corner $::env(PORT_CORNER)
set_thread_count 2

# Read the corner's views, the final database and its SPEF from the hand-off views
source $platform/liberty_suppressions.tcl
foreach lef [lef_files] {
    read_lef $lef
}
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_db $::env(PORT_DATABASE)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Report the worst path from or to each interface's ports
# Setup is read at SS and hold at FF, as the sign-off command judges them.
set check [expr {$corner eq "FF" ? "min" : "max"}]
set interfaces {
    mesh_inputs {mesh_req_valid mesh_req_op* mesh_req_id* mesh_req_addr* mesh_req_key* mesh_req_data* mesh_rsp_ready}
    mem_inputs {mem_req_ready mem_rsp_valid mem_rsp_id* mem_rsp_data* mem_rsp_tag*}
    mesh_outputs {mesh_req_ready mesh_rsp_valid mesh_rsp_op* mesh_rsp_id* mesh_rsp_poison mesh_rsp_data*}
    mem_outputs {mem_req_valid mem_req_write mem_req_id* mem_req_addr* mem_req_key* mem_req_data* mem_req_tag* mem_rsp_ready}
}
dict for {interface names} $interfaces {
    set ports [get_ports $names]
    if {[llength $ports] == 0} {
        error "port_slack: no ports for $interface"
    }
    set direction [expr {[string match *inputs $interface] ? "-from" : "-to"}]
    set path [lindex [find_timing_paths -path_delay $check $direction $ports -group_path_count 1] 0]
    if {$path eq ""} {
        error "port_slack: no $check path for $interface"
    }
    set slack [expr {[get_property $path slack] * [sta::time_ui_sta 1.0] * 1e12}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "port_slack: %s %s %-12s %8.1f ps  %s -> %s" $corner $check $interface $slack $start $end]
}
