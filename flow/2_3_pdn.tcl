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

# Macro supply pins on M4 reach the M5 straps
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Thin out the cells under the M5 straps
# Each strap reaches the rails through a via stack on every row, whose pads
# take M3 and M4 tracks along the strap. Global routing overflowed only in
# gcells under the straps, so the placer keeps the cells there sparse.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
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

# Check every supply net
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_DIR)/2_3_pdn.odb
write_def $::env(FLOW_DIR)/2_3_pdn.def
