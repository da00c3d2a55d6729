# Repair and detailed placement

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/3_2_scan_stitch.odb
source flow/timing.tcl
estimate_parasitics -placement

# Apply the layout tool's own repair settings
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
    source $::env(PLACE_HOOK)
}

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs
# Keep a tenth of each slew limit in hand, because scan_en reaches every clock
# gate's test pin through a long tree whose routed wires come out slower.
repair_design -case_ports -slew_margin $place_slew_margin
if {$place_repair_timing} {
    repair_timing -setup -setup_margin 0
}

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report placed timing at the slow corner
set reports $::env(FLOW_DIR)/reports
estimate_parasitics -placement
report_worst_slack -max > $reports/3_3_wns.rpt
report_tns > $reports/3_3_tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full -fields {fanout cap slew} -digits 1 > $reports/3_3_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt
report_design_area > $reports/3_3_area.rpt
report_worst_slack -max
report_tns
report_design_area

write_db $::env(FLOW_DIR)/3_3_detail_place.odb
write_def $::env(FLOW_DIR)/3_3_detail_place.def
write_verilog $::env(FLOW_DIR)/3_3_detail_place.v
