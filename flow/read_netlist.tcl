# Netlist read-back

set design $::env(DESIGN)
set physical $::env(PHYSICAL_CELLS)
set with_physical $::env(WITH_PHYSICAL)

# Count the components of the final DEF
set stream [open $::env(FINAL_DEF) r]
set inside 0
set components 0
set physical_components 0
while {[gets $stream line] >= 0} {
    if {!$inside} {
        set inside [string match "COMPONENTS *" $line]
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {[regexp {^\s*- \S+ (\S+)} $line -> master]} {
        incr components
        foreach pattern $physical {
            if {[string match $pattern $master]} {
                incr physical_components
                break
            }
        }
    }
}
close $stream
if {$components == 0} {
    puts "read_netlist: FAIL, $::env(FINAL_DEF) has no components"
    exit 1
}
set expected [expr {$with_physical ? $components : $components - $physical_components}]
puts "read_netlist: DEF has $components components, $physical_components of them taps, fill and decap"

# Read the netlist against the kit's and the macros' abstracts
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# Count its instances
set instances 0
set physical_instances 0
foreach instance [[ord::get_db_block] getInsts] {
    incr instances
    set master [[$instance getMaster] getName]
    foreach pattern $physical {
        if {[string match $pattern $master]} {
            incr physical_instances
            break
        }
    }
}
puts "read_netlist: $::env(NETLIST) has $instances instances, $physical_instances of them taps, fill and decap"

if {$instances != $expected} {
    puts "read_netlist: FAIL, $instances instances where the DEF gives $expected"
    exit 1
}
if {!$with_physical && $physical_instances} {
    puts "read_netlist: FAIL, $physical_instances physical cells in the netlist without them"
    exit 1
}
puts "read_netlist: PASS"
