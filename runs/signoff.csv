name,figure,value
kintampo_mee,bench_line_interval_cycles,12.01
kintampo_mee,bench_read_line_interval_cycles,12
kintampo_mee,bench_read_release_cycles,38
kintampo_mee,bench_write_line_interval_cycles,12
kintampo_mee,cell_area_um2,17562.2
kintampo_mee,core_area_um2,43492.1
kintampo_mee,die_area_um2,45351.4
kintampo_mee,excepted_endpoints,0
kintampo_mee,exceptions,3
kintampo_mee,hold_slack_ns,0.009749
kintampo_mee,period_ns,1
kintampo_mee,power_mw,111.285
kintampo_mee,setup_slack_ns,-0.118552
kintampo_mee,synth_cells,102989
kintampo_mee,timed_endpoints,91387
kintampo_mee,wire_length_um,1.48516e+06
