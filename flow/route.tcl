# Routing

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

# Global route on M2 to M7
# M8 and M9 carry only the power mesh. The routing rounds are given, because
# the router's early end stopped with single tracks over the reserve.
set_global_routing_layer_adjustment $pin_access_layers $pin_access_reserve
set_global_routing_layer_adjustment $upper_layers $upper_reserve
set congestion_report $reports/5_1_congestion.rpt
file delete -force $congestion_report $reports/5_1_congestion_repaired.rpt
global_route -congestion_report_file $congestion_report -congestion_iterations $route_rounds -allow_congestion -verbose

# Stop on overflow
# The congestion report lists each gcell that overflows. Detailed routing of
# a congested design takes hours and leaves shorts, so the flow stops here
# with the database saved for a look at the congestion map.
proc overflow_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}
set overflow [overflow_count $congestion_report]
puts "route: $overflow congested gcells after global routing"
set summary [open $reports/5_1_overflow.txt w]
puts $summary $overflow
close $summary

# Go on past single tracks over the reserve only where the router sees room
# Such gcells still have free tracks, and the detailed router has routed
# every one so far without a marker, which the stop below checks. The count
# stays in the reports as an open item.
if {$overflow > 0 && ![check_routability -congestion_iterations $route_rounds -report_file $reports/5_1_routability.rpt]} {
    write_db $::env(FLOW_DIR)/5_1_congested.odb
    error "route: global routing overflows in $overflow gcells and the design will not route, see $congestion_report"
}

# Repair on global routes
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
# The incremental route copies the first route's markers into its report,
# so the router's own verdict decides here.
if {![check_routability -congestion_iterations $route_rounds -report_file $reports/5_1_routability_repaired.rpt]} {
    write_db $::env(FLOW_DIR)/5_1_congested.odb
    error "route: after the repairs the design will not route, see $reports/5_1_routability_repaired.rpt"
}
check_placement -verbose

# Repair antennas on the global routes
# The kit has no antenna diode, so faults are cured by metal bridges.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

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

# Report slack on global routes
estimate_parasitics -global_routing
report_slack "route: global" $reports/5_1_global_route_slack.tsv

write_db $::env(FLOW_DIR)/5_1_global_route.odb
write_def $::env(FLOW_DIR)/5_1_global_route.def

# Route in detail
set drc_report $reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
global_connect

# Count the router's markers and antenna faults
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "route: $markers router markers, $antennas antenna faults"

# Stop on markers
# Shorts stop the extraction that the ECO is timed by, so the database is
# saved under another name for a look at the markers.
if {$markers > 0} {
    write_db $::env(FLOW_DIR)/5_2_route_markers.odb
    write_def $::env(FLOW_DIR)/5_2_route_markers.def
    error "route: $markers router markers left, see $drc_report"
}

write_db $::env(FLOW_DIR)/5_2_route.odb
write_def $::env(FLOW_DIR)/5_2_route.def

# Extract the routed wires for the ECO
# The database is written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/5_2_route.spef
read_spef -corner slow $::env(FLOW_DIR)/5_2_route.spef
read_spef -corner fast $::env(FLOW_DIR)/5_2_route.spef

# Report slack on extracted wires
report_slack route $reports/5_2_route_slack.tsv
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_electrical.rpt
