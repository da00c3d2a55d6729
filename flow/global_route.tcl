# Global routing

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

read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Stop on any congested gcell
# The router writes its congestion report only when some gcell overflows,
# so an absent report is written empty before the gate reads it. A congested
# database is kept under another name for a look at the congestion map.
proc route_gate {report stage} {
    if {![file exists $report]} {
        close [open $report w]
    }
    if {[catch {exec $::env(PYTHON) scripts/check_route.py --congestion $report} result]} {
        puts $result
        write_db $::env(FLOW_DIR)/5_1_congested.odb
        write_def $::env(FLOW_DIR)/5_1_congested.def
        error "global_route: congested gcells $stage, see $report"
    }
    puts $result
}

# Route on M2 to M7
# M8 and M9 carry only the power mesh. The routing rounds are given, because
# the router's early end stopped with single tracks over the reserve.
set_global_routing_layer_adjustment $pin_access_layers $pin_access_reserve
set_global_routing_layer_adjustment $upper_layers $upper_reserve
set congestion_report $reports/5_1_congestion.rpt
set repaired_report $reports/5_1_congestion_repaired.rpt
file delete -force $congestion_report $repaired_report
global_route -congestion_report_file $congestion_report -congestion_iterations $route_rounds -allow_congestion -verbose
route_gate $congestion_report "after global routing"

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

# Report slack on the first routes
estimate_parasitics -global_routing
report_slack "global_route: first routes" $reports/5_1_first_route_slack.tsv

# Repair on global routes
repair_design -case_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $repaired_report
route_gate $repaired_report "after the repairs"
check_placement -verbose

# Repair antennas on the global routes
# The kit has no antenna diode, so faults are cured by metal bridges.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# Report slack on the repaired routes
estimate_parasitics -global_routing
report_slack "global_route" $reports/5_1_global_route_slack.tsv
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full -fields {fanout cap slew} -digits 1 \
    > $reports/5_1_paths.rpt

write_db $::env(FLOW_DIR)/5_1_global_route.odb
write_def $::env(FLOW_DIR)/5_1_global_route.def
