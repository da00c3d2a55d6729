# Abstract and timing model read-back

set design $::env(DESIGN)
set faults 0
proc fault {message} {
    global faults
    puts "read_abstract: FAULT $message"
    incr faults
}

# Load the block as a cell of a wrapper
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WRAPPER)
link_design ${design}_wrapper
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "read_abstract: FAIL, the abstract holds no $design"
    exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Compare the outline with the die of the layout
set stream [open $::env(FINAL_DEF) r]
set die {}
while {[gets $stream line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x_low y_low x_high y_high]} {
        set die [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
        break
    }
}
close $stream
if {$die eq {}} {
    fault "$::env(FINAL_DEF) has no die area"
} elseif {[list [$master getWidth] [$master getHeight]] ne $die} {
    fault "outline [$master getWidth] by [$master getHeight], the die is [join $die { by }]"
}
puts "read_abstract: outline [expr {[$master getWidth] / double($units)}] by [expr {[$master getHeight] / double($units)}] um"

# Check pins against the netlist's ports
set pin_layers $::env(PIN_LAYERS)
set supply_layer $::env(SUPPLY_LAYER)
set ports [concat [all_inputs] [all_outputs]]
set signals 0
set supply_boxes {}
foreach term [$master getMTerms] {
    set layers {}
    set boxes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set layers [lsort -unique $layers]
    if {[$term getSigType] in {POWER GROUND}} {
        if {$layers ne [list $supply_layer]} {
            fault "supply pin [$term getName] on [join $layers {, }], not on $supply_layer alone"
        }
        lappend supply_boxes {*}$boxes
        continue
    }
    incr signals
    if {[get_ports -quiet [$term getName]] eq {}} {
        fault "pin [$term getName] is no port of the netlist"
    }
    if {$layers eq {} || [llength [lsearch -all -inline -not -exact -regexp $layers [join $pin_layers |]]] > 0} {
        fault "pin [$term getName] on {$layers}, not on $pin_layers"
    }
}
if {$signals != [llength $ports]} {
    fault "$signals signal pins in the abstract, [llength $ports] ports in the netlist"
}
if {[llength $supply_boxes] == 0} {
    fault "no supply pin on $supply_layer"
}
puts "read_abstract: $signals signal pins, [llength $supply_boxes] supply shapes on $supply_layer"

# Check the obstructions
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
        lappend blocked $layer
    }
    if {$layer eq $supply_layer} {
        foreach shape $supply_boxes {
            lassign $shape x_low y_low x_high y_high
            if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
                fault "an obstruction on $supply_layer covers a supply pin at ($x_low, $y_low)"
            }
        }
    }
}
foreach layer $::env(BLOCKED_LAYERS) {
    if {$layer ni $blocked} {
        fault "$layer is not blocked over the whole block"
    }
}
puts "read_abstract: blocked over the whole block: [lsort -unique $blocked]"

# Check the model's pins
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
    fault "the timing model holds [llength $cell] cells named $design"
} else {
    set library [get_name [get_property $cell library]]
    foreach port $ports {
        if {[get_lib_pins -quiet $library/$design/[get_name $port]] eq {}} {
            fault "the timing model lacks the pin [get_name $port]"
        }
    }
}

# Time the block as a cell
# Zero external delays are enough to see that the model has an arc for every
# port. The ports that reach no register in functional mode are listed in
# UNTIMED_PORTS.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set clocks [get_ports {clk ring_clk}]
set ring_ports [delete_from_list [get_ports {ring_* ring_scan_*}] $clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [concat $clocks $ring_ports]]
set_output_delay 0 -clock clk [delete_from_list [all_outputs] $ring_ports]
set_input_delay 0 -clock ring_clk [get_ports -quiet [lmap port $ring_ports {if {[get_property $port direction] ne "input"} continue; get_name $port}]]
set_output_delay 0 -clock ring_clk [get_ports -quiet [lmap port $ring_ports {if {[get_property $port direction] ne "output"} continue; get_name $port}]]
set untimed [get_ports $::env(UNTIMED_PORTS)]
set timed 0
foreach port [delete_from_list [all_inputs] [concat $clocks $untimed]] {
    if {[llength [find_timing_paths -from $port -path_delay max]] == 0} {
        fault "no setup check from [get_name $port]"
    }
    incr timed
}
foreach port [delete_from_list [all_outputs] $untimed] {
    if {[llength [find_timing_paths -to $port -path_delay max]] == 0} {
        fault "no clock-to-output arc to [get_name $port]"
    }
    incr timed
}
puts "read_abstract: $timed ports timed, [llength $untimed] listed as untimed"
report_worst_slack -max
report_worst_slack -min

if {$faults} {
    puts "read_abstract: FAIL, $faults faults"
    exit 1
}
puts "read_abstract: PASS"
