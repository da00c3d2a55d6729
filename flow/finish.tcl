# Fill and final checks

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

read_db $::env(FLOW_DIR)/5_3_eco.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Lift the density limits under the straps
# They only thin out placement, and the filler would leave their bands empty,
# which breaks the n-well between taps.
set block [ord::get_db_block]
set limits 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr limits
    }
}
puts "finish: $limits density limits lifted before fill"

# Fill every row
# Plain fillers only, because decap cells placed after routing can break the
# spacing to wires that already pass over them. Each threshold needs its own
# fillers, since a gap takes the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Check the grid, antennas and design rules
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
set drc_report $reports/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
puts "finish: $markers design rule markers, $antennas antenna faults"

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v

# Stop on markers
# The final database stays for a sign-off run that gives every figure, but
# shorts would stop the extraction below.
if {$markers > 0 || $antennas > 0} {
    error "finish: $markers design rule markers and $antennas antenna faults, see $drc_report"
}

# Report the extracted design by corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
read_spef -corner slow $::env(FLOW_DIR)/6_final.spef
read_spef -corner fast $::env(FLOW_DIR)/6_final.spef
set summary [open $reports/6_final_slack.tsv w]
puts $summary "corner\tcheck\tworst_ps\ttotal_ps"
foreach scene [sta::scenes] {
    foreach side {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $summary [format "%s\t%s\t%.1f\t%.1f" [$scene name] $check $worst $total]
        puts [format "finish: %s %s worst %.1f ps, total %.1f ps" [$scene name] $check $worst $total]
    }
}
close $summary
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area
