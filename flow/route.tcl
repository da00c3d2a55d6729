# Detailed routing

source flow/settings.tcl
set_thread_count $::env(THREADS)

# Libraries of both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

read_db $::env(FLOW_DIR)/5_1_global_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Route in detail along the global routes
set drc_report $reports/5_2_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
global_connect
set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "route: $antennas antenna faults"

# Stop on any router marker
# Shorts stop the extraction that the ECO is timed by, so the database is
# saved under another name for a look at the markers.
if {[catch {exec $::env(PYTHON) scripts/check_route.py --drc $drc_report} result] || $antennas > 0} {
    puts $result
    write_db $::env(FLOW_DIR)/5_2_route_markers.odb
    write_def $::env(FLOW_DIR)/5_2_route_markers.def
    error "route: router markers or antenna faults left, see $drc_report"
}
puts $result

write_db $::env(FLOW_DIR)/5_2_route.odb
write_def $::env(FLOW_DIR)/5_2_route.def

# Extract the routed wires for the ECO
# The database is written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/5_2_route.spef
read_spef -corner slow $::env(FLOW_DIR)/5_2_route.spef
read_spef -corner fast $::env(FLOW_DIR)/5_2_route.spef

proc report_slack {stage file} {
    set summary [open $file w]
    puts $summary "corner\tcheck\tworst_ps\ttotal_ps"
    foreach scene [sta::scenes] {
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            puts $summary [format "%s\t%s\t%.1f\t%.1f" [$scene name] $check $worst $total]
            puts [format "%s: %s %s worst %.1f ps, total %.1f ps" $stage [$scene name] $check $worst $total]
        }
    }
    close $summary
}

# Report slack on extracted wires
report_slack route $reports/5_2_route_slack.tsv
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_electrical.rpt
