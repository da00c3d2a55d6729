# Global placement

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/2_4_scan_swap.odb
source flow/timing.tcl

# Hold back the router's share of each layer
# The placer's routability mode then inflates cells against the capacities
# that global routing will see, not against the whole tracks.
set_global_routing_layer_adjustment $pin_access_layers $pin_access_reserve
set_global_routing_layer_adjustment $upper_layers $upper_reserve

# Pad the recall queue's cells
# The queue's select and update logic spans the spine between the intake and
# the four banks, and its wires crossed the M5 strap stacks in a hub at the
# mouths of banks 0 and 2, where global routing ran single tracks over the
# reserve. A free site beside each of the queue's own cells spreads the hub
# over more rows and columns. The cells were found through the queue's named
# registers and the nets that they share.
set block [ord::get_db_block]
set stream [open $::env(FLOW_DIR)/3_1_recall_cells.txt]
set recall_cells {}
foreach name [split [string trim [read $stream]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "global_place: no cell $name of the recall queue"
    }
    lappend recall_cells [sta::db_inst_to_sta $inst]
}
close $stream
lassign $recall_padding left right
set_placement_padding -instances $recall_cells -left $left -right $right
puts "global_place: [llength $recall_cells] recall queue cells padded by $left and $right sites"

global_placement -timing_driven -routability_driven -density $place_density \
    -routability_target_rc_metric $place_route_demand

# Check that every supply pin is on its net and the grid is whole
# Cells sit off the rails until detailed placement, so the grid is checked
# as at the floorplan, and each cell's supply pins by their nets.
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "global_place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "global_place: $open_supplies supply pins are on no net"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_worst_slack -max
report_tns

write_db $::env(FLOW_DIR)/3_1_global_place.odb
write_def $::env(FLOW_DIR)/3_1_global_place.def
