# Scan stitching by location

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/3_1_global_place.odb

set block [ord::get_db_block]

# Follow a net back through buffers, inverters and clock gates to its source
proc source_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            set input [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
            continue
        }
        return [list inst $inst]
    }
    return [list none ""]
}

# Group the scan flops by clock
set domains [dict create clk {} ring_clk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port" || ![dict exists $domains $clock]} {
        error "[$inst getName] is clocked from neither clk nor ring_clk"
    }
    dict lappend domains $clock $inst
    dict set domain_of [$inst getName] $clock
}

# Find the first stages of synchronizers
# A flop whose data comes from an asynchronous reset pin or from a flop of the
# other clock must never end a chain, since its output would then reach a port.
set first_stages [dict create]
dict for {clock insts} $domains {
    foreach inst $insts {
        lassign [source_of [[$inst findITerm D] getNet]] kind origin
        if {$kind eq "port" && $origin in {rst_n ring_rst_n}} {
            dict set first_stages [$inst getName] 1
        } elseif {$kind eq "inst" && [dict exists $domain_of [$origin getName]] && [dict get $domain_of [$origin getName]] ne $clock} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# Order flops west to east inside bands of equal count from north to south
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}
proc chains_of {insts count} {
    set by_height [lsort -integer -decreasing -index 2 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set chains {}
    set total [llength $by_height]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set band [lsort -integer -increasing -index 1 [lrange $by_height $first $last]]
        lappend chains [lmap item $band { lindex $item 0 }]
    }
    return $chains
}

# Move a synchronizer's first stage away from the end of its chain
proc away_from_end {chain first_stages} {
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    set item [lindex $chain $index]
    return [linsert [lreplace $chain $index $index] end $item]
}

proc net_of {iterm block} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Join one chain from its input port to its output port
proc stitch {block chain input output} {
    set previous [port_net $block $input]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] $block]
    }
    set bterm [$block findBTerm $output]
    set tie [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
        set readers 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach iterm [$tie getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie
        }
    }
}

proc quoted {inst} {
    return "\"[string map {\\ \\\\ \" \\\"} [$inst getName]]\""
}

set report [open $::env(FLOW_DIR)/reports/scan_chains.json w]
puts $report "\{\"first_stages\": \[[join [lmap name [dict keys $first_stages] { quoted [$block findInst $name] }] {, }]\],"
puts $report "\"chains\": \["
set entries {}
set index 0
foreach chain [chains_of [dict get $domains clk] $scan_chains] {
    set chain [away_from_end $chain $first_stages]
    stitch $block $chain "scan_in\[$index\]" "scan_out\[$index\]"
    lappend entries [format {{"clock": "clk", "in": "scan_in[%d]", "out": "scan_out[%d]", "flops": [%s]}} $index $index \
        [join [lmap inst $chain { quoted $inst }] ", "]]
    puts "scan_stitch: chain $index of [llength $chain] flops on clk"
    incr index
}
set ring_chain [away_from_end [lindex [chains_of [dict get $domains ring_clk] 1] 0] $first_stages]
stitch $block $ring_chain ring_scan_in ring_scan_out
lappend entries [format {{"clock": "ring_clk", "in": "ring_scan_in", "out": "ring_scan_out", "flops": [%s]}} \
    [join [lmap inst $ring_chain { quoted $inst }] ", "]]
puts "scan_stitch: ring chain of [llength $ring_chain] flops on ring_clk"
puts $report [join $entries ",\n"]
puts $report "\]\}"
close $report

# Check that every endpoint is constrained
source flow/timing.tcl
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
puts $text
if {[regexp -nocase {unconstrained} $text]} {
    error "scan_stitch: some endpoints are unconstrained"
}

write_db $::env(FLOW_DIR)/3_2_scan_stitch.odb
write_def $::env(FLOW_DIR)/3_2_scan_stitch.def
write_verilog $::env(FLOW_DIR)/3_2_scan_stitch.v
