# Routed ECO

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

read_db $::env(FLOW_DIR)/5_2_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Time on the routed wires
# The routed stage's own extraction is read, because extracting in this
# session would drop the router's patches from the database.
read_spef -corner slow $::env(FLOW_DIR)/5_2_route.spef
read_spef -corner fast $::env(FLOW_DIR)/5_2_route.spef

proc report_slack {stage file} {
    set summary [open $file w]
    puts $summary "corner\tcheck\tworst_ps\ttotal_ps"
    set worst_of {setup 1e9 hold 1e9}
    foreach scene [sta::scenes] {
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            dict set worst_of $check [expr {min([dict get $worst_of $check], $worst)}]
            puts $summary [format "%s\t%s\t%.1f\t%.1f" [$scene name] $check $worst $total]
            puts [format "%s: %s %s worst %.1f ps, total %.1f ps" $stage [$scene name] $check $worst $total]
        }
    }
    close $summary
    return $worst_of
}

# Count what is left to repair
# scan_en loses its case value here, because a constant net's slew is left
# out of the count while sign-off judges it at every clock gate and flop.
set before [report_slack eco $reports/5_3_eco_before_slack.tsv]
unset_case_analysis [get_ports scan_en]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: $limits slew, load and fanout violations"
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 && $limits == 0} {
    puts "eco: nothing to repair, the routed database passes unchanged"
    set_case_analysis 0 [get_ports scan_en]
    file copy -force $reports/5_3_eco_before_slack.tsv $reports/5_3_eco_slack.tsv
    write_db $::env(FLOW_DIR)/5_3_eco.odb
    write_def $::env(FLOW_DIR)/5_3_eco.def
    exit
}

# Record every cell and the pins of every net
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set net_pins [dict create]
foreach net [$block getNets] {
    dict set net_pins [$net getName] [pins_of $net]
}

# Repair slew, setup and hold
global_route -start_incremental
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# Legalize new and resized cells only
# The cells that kept their master and place are locked, so the legalizer
# moves only what the repair touched and the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
        continue
    }
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pins_of $net]} {
        dict set touched $name $net
    }
}
set unrouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco: [dict size $touched] nets touched, $unrouted of them unrouted"
set congestion_report $reports/5_3_eco_congestion.rpt
set drc_report $reports/5_3_eco_drc.rpt
file delete -force $congestion_report $drc_report
global_route -end_incremental -congestion_report_file $congestion_report

# Route the touched nets
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
global_connect
set antennas [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
puts "eco: $antennas antenna faults"
check_placement -verbose

# Stop on any congested gcell or router marker
# The router writes its congestion report only when some gcell overflows.
if {![file exists $congestion_report]} {
    close [open $congestion_report w]
}
if {[catch {exec $::env(PYTHON) scripts/check_route.py --congestion $congestion_report --drc $drc_report} result]} {
    puts $result
    write_db $::env(FLOW_DIR)/5_3_eco_markers.odb
    write_def $::env(FLOW_DIR)/5_3_eco_markers.def
    error "eco: congested gcells or router markers left, see $congestion_report and $drc_report"
}
puts $result

write_db $::env(FLOW_DIR)/5_3_eco.odb
write_def $::env(FLOW_DIR)/5_3_eco.def

# Report slack on the extracted ECO
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/5_3_eco.spef
read_spef -corner slow $::env(FLOW_DIR)/5_3_eco.spef
read_spef -corner fast $::env(FLOW_DIR)/5_3_eco.spef
report_slack eco $reports/5_3_eco_slack.tsv
unset_case_analysis [get_ports scan_en]
puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load and [sta::max_fanout_violation_count] fanout violations left"
