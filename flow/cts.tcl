# Clock trees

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

read_db $::env(FLOW_DIR)/3_3_detail_place.odb
source flow/timing.tcl

# Estimate clock wires on M5
# The platform's clock wire estimate of 51 ohm/um is more than twice that of
# M5, and it makes the tree deeper and slower than the routed one.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Take the macro clock pins off the tree
# The tree builder would balance the macros on a tree of their own. They are
# hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins $iterm
    $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Build the trees of clk and ring_clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -max_skew 20 -max_slew 60 -sink_clustering_size 24 -sink_clustering_max_diameter 30

# Drive the trunk from the west edge
# The tree builder puts its root in the middle of the core. A driver beside
# the clk pin makes the wire from the pin to that root the trunk along the
# spine, and the port's own driver sees one short load.
set clock_pin [[$block findBTerm clk] getBBox]
set trunk_x [expr {([$clock_pin xMax] + $dbu) / double($dbu)}]
set trunk_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets clk] -location [list $trunk_x $trunk_y] \
    -buffer_name clock_trunk -net_name clock_trunk
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the mean register arrival at the fast corner
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set register_mean [mean_clock_arrival clk fast]
puts [format "cts: mean register clock arrival %.1f ps at the fast corner" $register_mean]

proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Hang each macro on the register tree ahead of the registers
# The macro inputs need a lead of at least 37 ps at the fast corner, where the
# tree is fastest, and at most 60 ps there, so the lead is set there at 41 ps.
# Routed, the ten leads have come out from 3 ps under this estimate to 17 ps
# over it (runs S14 and S15), so the target sits low in the window. The lead
# is about 1.6 times larger at the slow corner, which the read cycle gains and
# the macro inputs lose. Each
# macro gets a buffer beside its clock pin, driven by a relay that stands at
# the nearest load of an upper tree net, so that the long wire to the macro
# loads neither the tree nor the other macros. Leaf nets are no candidates,
# because they arrive with the registers themselves.
set macro_lead 41.0
set macro_buffer BUFx12f_ASAP7_75t_L
set macro_buffer_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set relay_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set search_radius 160.0
set early_feed_gap 30.0
set target [expr {$register_mean - $macro_lead}]

set upper_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
            lappend upper_nets $net
            break
        }
    }
}
puts "cts: [llength $upper_nets] upper tree nets can feed the macros"

proc size_nearest {relay buffer pin relay_sizes buffer_sizes target} {
    set best {}
    set best_error 1e9
    foreach relay_size $relay_sizes {
        $relay swapMaster [[ord::get_db] findMaster $relay_size]
        foreach buffer_size $buffer_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $buffer_size]
            estimate_parasitics -placement
            set error [expr {abs([clock_arrival $pin] - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best [list $relay_size $buffer_size]
            }
        }
    }
    $relay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    return [list {*}$best $best_error]
}

set macro_feeds {}
foreach iterm $macro_clock_pins {
    set macro [$iterm getInst]
    set name [$macro getName]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Keep the upper nets that pass near the pin early enough
    # A net that arrives well ahead of the target also offers its farther
    # loads, because a relay there adds the wire that the nearest one lacks.
    # The root net's nearest load is often another macro's relay, from where
    # the far macros of the north row were clocked 70 to 80 ps early.
    set feeds {}
    foreach net $upper_nets {
        set near {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            lassign [$load getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $search_radius * $dbu} {
                lappend near [list $distance $x $y $load]
            }
        }
        if {![llength $near]} {
            continue
        }
        set near [lsort -integer -index 0 $near]
        set nearest [lindex $near 0 3]
        set arrival [clock_arrival [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]]
        if {$arrival eq "" || $arrival >= $target} {
            continue
        }
        if {$arrival >= $target - $early_feed_gap} {
            set near [lrange $near 0 0]
        }
        foreach entry $near {
            lappend feeds [list $net [lindex $entry 1] [lindex $entry 2]]
        }
    }
    if {![llength $feeds]} {
        error "cts: no upper clock net within $search_radius um of $name"
    }

    # Place the buffer just outside the macro edge that holds the pin
    set box [$macro getBBox]
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
    set location [list [expr {double($pin_x) / $dbu + $side * 1.0}] [expr {double($pin_y) / $dbu}]]
    regsub -all {[.\[\]]} $name _ stem
    $iterm connect [lindex $feeds 0 0]
    insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $name/clk] -location $location \
        -buffer_name ${stem}_clock -net_name ${stem}_clock_net
    set buffer [[[$iterm getNet] getFirstOutput] getInst]

    # Drive the buffer from a relay
    set relay [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] ${stem}_clock_relay]
    set relay_net [odb::dbNet_create $block ${stem}_clock_feed]
    $relay_net setSigType CLOCK
    $relay setPlacementStatus PLACED
    [$relay findITerm Y] connect $relay_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $relay_net

    set_dont_touch [get_cells [list [$relay getName] [$buffer getName]]]
    lappend macro_feeds [list $name $buffer $relay $feeds]
}

# Choose each macro's feed and buffer size
# The later passes see every relay in its legal place and every macro on the
# tree, which slow the feeds that they share. A macro chosen early in the
# second pass could still be slowed by those chosen after it.
foreach pass {first second third} {
    foreach item $macro_feeds {
        lassign $item name buffer relay feeds
        unset_dont_touch [get_cells [list [$relay getName] [$buffer getName]]]
        $relay swapMaster [[ord::get_db] findMaster $macro_buffer]
        $buffer swapMaster [[ord::get_db] findMaster $macro_buffer]
        set timed {}
        foreach feed $feeds {
            lassign $feed net x y
            [$relay findITerm A] disconnect
            [$relay findITerm A] connect $net
            $relay setLocation $x $y
            estimate_parasitics -placement
            set arrival [clock_arrival [get_pins $name/clk]]
            if {$arrival ne ""} {
                lappend timed [list $arrival $feed]
            }
        }

        # Size the relay and buffer on the two nearest feeds and the latest early one
        # Sizing can slow an early feed by some 15 ps and speed a late one by less.
        set ranked [lsort -real -index 0 [lmap entry $timed {
            list [expr {abs([lindex $entry 0] - $target)}] [lindex $entry 1]
        }]]
        set candidates [lmap entry [lrange $ranked 0 1] { lindex $entry 1 }]
        foreach entry [lsort -real -index 0 $timed] {
            if {[lindex $entry 0] <= $target} {
                set latest [lindex $entry 1]
            }
        }
        if {[info exists latest]} {
            lappend candidates $latest
            unset latest
        }
        set best {}
        set best_error 1e9
        foreach feed $candidates {
            lassign $feed net x y
            [$relay findITerm A] disconnect
            [$relay findITerm A] connect $net
            $relay setLocation $x $y
            lassign [size_nearest $relay $buffer [get_pins $name/clk] $relay_sizes $macro_buffer_sizes $target] relay_size size error
            if {$error < $best_error} {
                set best_error $error
                set best [list $feed $relay_size $size]
            }
        }
        lassign $best feed relay_size size
        lassign $feed net x y
        [$relay findITerm A] disconnect
        [$relay findITerm A] connect $net
        $relay setLocation $x $y
        $relay swapMaster [[ord::get_db] findMaster $relay_size]
        $buffer swapMaster [[ord::get_db] findMaster $size]
        puts "cts: $pass pass feeds $name from [$net getName] through a $relay_size and a $size"
        set_dont_touch [get_cells [list [$relay getName] [$buffer getName]]]
    }
    detailed_placement
}
estimate_parasitics -placement
foreach iterm $macro_clock_pins {
    set name [[$iterm getInst] getName]
    set arrival [clock_arrival [get_pins $name/clk]]
    puts [format "cts: %s clocked at %.1f ps at the fast corner, %.1f ps ahead of the registers" $name $arrival [expr {$register_mean - $arrival}]]
}

# Read the constraints again against the built tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
# Hold keeps only a small margin here, because a margin of 20 ps padded some
# 3,900 registers in the crowded spine. The routing stage repairs hold again
# on global routes, which are nearer the truth.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# Report the trees and slack by corner
estimate_parasitics -placement
report_clock_skew
report_clock_latency
set summary [open $reports/4_cts_slack.tsv w]
puts $summary "corner\tcheck\tworst_ps\ttotal_ps"
foreach scene [sta::scenes] {
    foreach side {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $summary [format "%s\t%s\t%.1f\t%.1f" [$scene name] $check $worst $total]
        puts [format "cts: %s %s worst %.1f ps, total %.1f ps" [$scene name] $check $worst $total]
    }
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

write_db $::env(FLOW_DIR)/4_cts.odb
write_def $::env(FLOW_DIR)/4_cts.def
