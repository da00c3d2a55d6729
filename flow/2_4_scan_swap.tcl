# Scan flop swap

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/2_3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# Replace each plain flop by the scan flop of its size and threshold
# The kit has no scan_replace, so the instance is rebuilt under its own name
# with the same connections, place and orientation.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^SDF|^ICG|^TAPCELL} $name]} {
        continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> size threshold]} {
            error "[$inst getName] is a $name, which has no scan twin"
        }
        set target [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $target $inst_name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
}
global_connect
puts "scan_swap: $swapped flops became scan flops"

# Open every clock gate in shift
# Synthesis ties the gates' test pins low. On scan_en every gate passes the
# clock, so that each chain shifts whatever its enables hold.
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates
}
puts "scan_swap: $gates clock gates opened by scan_en"

write_db $::env(FLOW_DIR)/2_4_scan_swap.odb
write_def $::env(FLOW_DIR)/2_4_scan_swap.def
