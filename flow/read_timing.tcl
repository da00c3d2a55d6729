# Timing read-back of the netlist, parasitics and constraints

set design $::env(DESIGN)
set faults 0

# Load the views
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# The constraints as sign-off wrote them are in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(VIEW_SDC)

# Check that every driver with a load has its parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin ne {}} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    set loads {}
    if {$net ne {}} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
            [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {[llength $loads] == 0} {
        incr unloaded
    } else {
        puts "read_timing: FAULT $name drives [llength $loads] loads without parasitics"
        incr faults
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported] || $reported != $unannotated} {
    puts "read_timing: FAULT the annotation report could not be read"
    incr faults
}
puts "read_timing: $unannotated drivers without parasitics, $unloaded of them without loads"

# Compare the worst slacks with the sign-off run's
set tolerance [expr {$::env(TOLERANCE_PS) * 1e-12}]
foreach {side expected} [list max $::env(SETUP_NS) min $::env(HOLD_NS)] {
    set slack [sta::worst_slack_cmd $side]
    set wanted [expr {$expected * 1e-9}]
    puts [format "read_timing: worst %s slack %.2f ps, sign-off %.2f ps" $side [expr {$slack * 1e12}] [expr {$wanted * 1e12}]]
    if {abs($slack - $wanted) > $tolerance} {
        puts "read_timing: FAULT the $side slack differs from sign-off's by more than $::env(TOLERANCE_PS) ps"
        incr faults
    }
}

if {$faults} {
    puts "read_timing: FAIL, $faults faults"
    exit 1
}
puts "read_timing: PASS"
