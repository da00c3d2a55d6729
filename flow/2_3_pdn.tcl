# Power grid

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/2_2_pins.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh
# The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 reaches M8 through M7 straps, since a stack where M6 and M8 overlap
# left M7 bars wider than the deck allows. V6 cuts stand 78 nm apart and V8
# cuts 114 nm, because the kit's array spacing breaks the deck's V6 and V8 rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed the far side of each macro channel
# Rows between two macros of a row get current only from the M5 straps inside
# their channel. Where the nearest strap stands more than half a pitch from
# the channel's edge, the rails there are fed from one side, and run S4 failed
# IR drop in such channel mouths. A strap pair is added just inside that edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set macro_rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend macro_rows [$box yMin] [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box xMax]) / $dbu + $macro_halo}]]
}
set channel_straps {}
dict for {row spans} $macro_rows {
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set west [lindex $spans [expr {$i - 1}] 1]
        set east [lindex $spans $i 0]
        set inside {}
        for {set x [expr {$core_x + $m5_strap_pitch / 2}]} {$x < $east} {set x [expr {$x + $m5_strap_pitch}]} {
            if {$x > $west && $x + $pair_width < $east} {
                lappend inside $x
            }
        }
        if {![llength $inside]} {
            continue
        }
        if {[lindex $inside 0] - $west > $m5_strap_pitch / 2} {
            lappend channel_straps [expr {$west + $channel_strap_inset}]
        }
        if {$east - ([lindex $inside end] + $pair_width) > $m5_strap_pitch / 2} {
            lappend channel_straps [expr {$east - $channel_strap_inset - $pair_width}]
        }
    }
}
set channel_straps [lsort -unique -real $channel_straps]
foreach x $channel_straps {
    set offset [expr {round(($x - $core_x) / $site_width) * $site_width}]
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
        -offset $offset -number_of_straps 1
}
puts "pdn: [llength $channel_straps] channel strap pairs at [join [lmap x $channel_straps {format %.2f $x}] {, }] um"

# Macro supply pins on M4 reach the M5 straps
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Thin out the cells under the M5 straps
# Each strap reaches the rails through a via stack on every row, whose pads
# take M3 and M4 tracks along the strap. Global routing overflowed only in
# gcells under the straps, so the placer keeps the cells there sparse.
set strap_columns {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$core dy] / 2} {
                continue
            }
            lappend strap_columns [list [$box xMin] [$box xMax]]
        }
    }
}
set strap_columns [lsort -integer -index 0 $strap_columns]
set margin [expr {round($strap_keepout_margin * $dbu)}]
set spans {}
foreach column $strap_columns {
    lassign $column left right
    if {[llength $spans] && $left - [lindex $spans end 1] <= $margin} {
        lset spans end 1 [expr {max($right, [lindex $spans end 1])}]
    } else {
        lappend spans [list $left $right]
    }
}
set keepouts 0
foreach span $spans {
    lassign $span left right
    create_blockage -region [list [expr {double($left - $margin) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
        [expr {double($right + $margin) / $dbu}] [expr {double([$core yMax]) / $dbu}]] -max_density $strap_keepout_density
    incr keepouts
}
puts "pdn: $keepouts strap pairs with cell density held to $strap_keepout_density%"

# Hold cell density down in the core's north-west corner
# The rows between the west edge and the north-west macro lie farthest from
# the VSS bumps, 25 um above their top row and 35 um west of their nearest
# column, and a clock leaf buffer placed there with its flops dropped VSS by
# just over 2% at its rail. The screen stops short of the rows' end cells.
set core_west [expr {double([$core xMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set north_macro_west [expr {double([$core xMax]) / $dbu}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && double([$box yMax]) / $dbu > $core_north - $corner_screen_height} {
        set north_macro_west [expr {min($north_macro_west, double([$box xMin]) / $dbu)}]
    }
}
set screen_west [expr {$core_west + $corner_screen_inset}]
set screen_east [expr {$north_macro_west - $macro_halo - $corner_screen_inset}]
create_blockage -region [list $screen_west [expr {$core_north - $corner_screen_height}] $screen_east $core_north] \
    -max_density $corner_screen_density
puts "pdn: north-west corner from $screen_west to $screen_east um, $corner_screen_height um deep, with cell density held to $corner_screen_density%"

# Check every supply net
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_DIR)/2_3_pdn.odb
write_def $::env(FLOW_DIR)/2_3_pdn.def
