# Functional ECO on the released layout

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

set release $::env(ECO_RELEASE_DIR)
read_db $release/6_final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

proc report_slack {stage file} {
    set summary [open $file w]
    puts $summary "corner\tcheck\tworst_ps\ttotal_ps"
    foreach scene [sta::scenes] {
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            puts $summary [format "%s\t%s\t%.1f\t%.1f" [$scene name] $check $worst $total]
            puts [format "%s: %s %s worst %.1f ps, total %.1f ps" $stage [$scene name] $check $worst $total]
        }
    }
    close $summary
}

# Time the release on its own extraction
read_spef -corner slow $release/6_final.spef
read_spef -corner fast $release/6_final.spef
report_slack release $reports/5_2_eco_release_slack.tsv
set release_slacks [dict create]
foreach pin [sta::endpoints] {
    dict set release_slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Record every start cell and the pins of every net
proc placement_of {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [placement_of $inst]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] [pins_of $net]
    }
    return [list $cells $nets]
}

# Take the fillers out, so that new cells find free sites
# The final stage fills the rows again, and a gap that no new cell takes gets
# the same fillers under the same names.
remove_fillers
lassign [snapshot $block] start_cells start_nets
puts "eco: [dict size $start_cells] cells in the release without fillers"

global_route -start_incremental

# Read the patch
set patch_file [open $::env(ECO_PATCH)]
set records {}
foreach line [split [read $patch_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend records $line
}
close $patch_file

# Add the new nets and cells
# A plain flop becomes the scan flop of its size and threshold, as in the scan
# swap of the flow.
set added {}
set flops {}
set gates {}
foreach record $records {
    switch [lindex $record 0] {
        net {
            if {[$block findNet [lindex $record 1]] ne "NULL"} {
                error "eco: net [lindex $record 1] exists in the release"
            }
            odb::dbNet_create $block [lindex $record 1]
        }
        cell {
            lassign $record kind name master_name
            if {[$block findInst $name] ne "NULL"} {
                error "eco: cell $name exists in the release"
            }
            set is_flop [regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size threshold]
            if {$is_flop} {
                set master_name SDFHx${size}_ASAP7_75t_$threshold
            } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
                error "eco: $name is a $master_name, which has no scan twin"
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name for $name"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend added $inst
            if {$is_flop} {
                lappend flops $inst
            }
            if {[regexp {^ICG} $master_name]} {
                lappend gates $inst
            }
        }
        connect - reconnect - port {
        }
        default {
            error "eco: unknown patch record '$record'"
        }
    }
}
puts "eco: [llength $added] cells added, [llength $flops] of them flops, [llength $gates] clock gates"

# Net of an instance pin, made where the pin has none
proc pin_net {block inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name in the release"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_${inst_name}_$pin_name"]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port net $name"
    }
    return [$bterm getNet]
}

# Tie cell beside a pin that the patch ties
set ties 0
proc tie_net {block db value} {
    global ties added
    set master [$db findMaster [expr {$value eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set inst [odb::dbInst_create $block $master "eco_tie_$ties"]
    set net [odb::dbNet_create $block "eco_tie_net_$ties"]
    [$inst findITerm [expr {$value eq "1" ? "H" : "L"}]] connect $net
    lappend added $inst
    incr ties
    return $net
}

# Net that a patch connection names
proc resolve {block db connection} {
    set words [lrange $connection 1 end]
    switch [lindex $connection 0] {
        net {
            set net [$block findNet [lindex $words 0]]
            if {$net eq "NULL"} {
                error "eco: the patch connects to net [lindex $words 0], which it does not add"
            }
            return $net
        }
        pin { return [pin_net $block {*}$words] }
        port { return [port_net $block [lindex $words 0]] }
        tie { return [tie_net $block $db [lindex $words 0]] }
        open { return "NULL" }
    }
    error "eco: unknown connection '$connection'"
}

# Connect the patch, clock pins last
set clock_pins {}
set reconnected {}
foreach record $records {
    set kind [lindex $record 0]
    if {$kind ni {connect reconnect port}} {
        continue
    }
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $record 1]]
        set net [resolve $block $db [lrange $record 2 end]]
        $bterm disconnect
        $bterm connect $net
        continue
    }
    lassign $record kind inst_name pin_name
    set connection [lrange $record 3 end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    if {$kind eq "reconnect"} {
        lappend reconnected $iterm
    }
    if {[lindex $connection 0] eq "clock"} {
        lappend clock_pins [list $iterm [lrange $connection 1 end]]
        continue
    }
    set net [resolve $block $db $connection]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}
puts "eco: [llength $reconnected] released pins reconnected, [llength $clock_pins] clock pins to hang on the tree"

# Place each new cell at the mean of what it connects to
# A net of the release counts by its driver, a new net by every released pin
# on it, and new cells then settle between their neighbours.
set is_added [dict create]
foreach inst $added {
    dict set is_added [$inst getName] 1
}
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $added {
    set points {}
    set next {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set is_new [string match eco_* [$net getName]]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $is_added [$other_inst getName]]} {
                lappend next [$other_inst getName]
            } elseif {$is_new || [$other isOutputSignal]} {
                lappend points [pin_point $other]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set anchors [$inst getName] $points
    dict set neighbours [$inst getName] $next
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set spot [dict create]
foreach inst $added {
    dict set spot [$inst getName] $centre
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set name [$inst getName]
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            lappend points [dict get $spot $other]
        }
        if {[llength $points] == 0} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set spot $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}
foreach inst $added {
    lassign [dict get $spot [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells only
# Every start cell is locked, so the legalizer moves only new cells into free
# sites beside their spots and no released route loses its pins.
proc legalize_new {block start_cells} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new $block $start_cells
set moves {}
foreach inst $added {
    lassign [dict get $spot [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]
}
if {[llength $moves] > 0} {
    puts [format "eco: new cells placed %.2f um from their spots at most" [tcl::mathfunc::max {*}$moves]]
}

# Nets of a tree below a root that carry its polarity
# Repair builds the scan_en tree from inverters as well as buffers, so only
# nets behind an even count of inverters carry scan_en itself.
proc tree_nets {root} {
    set nets [list [list $root 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        }
    }
    return [lmap item $nets { expr {[lindex $item 1] ? [continue] : [lindex $item 0]} }]
}

# Net of a tree whose driver lies nearest a cell, among those that feed such pins
proc nearest_leaf {root inst pin_pattern master_pattern} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach net [tree_nets $root] {
        set sinks 0
        set macro 0
        set driver_point ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set macro 1
            }
            if {[$iterm isOutputSignal]} {
                set driver_point [[$iterm getInst] getLocation]
            } elseif {[string match $pin_pattern [[$iterm getMTerm] getName]] && [regexp $master_pattern [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks == 0 || $macro || $driver_point eq ""} {
            continue
        }
        set distance [expr {abs([lindex $driver_point 0] - $x) + abs([lindex $driver_point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of [$root getName] for [$inst getName]"
    }
    return [list $best [expr {$best_distance / 1000.0}]]
}

# Hang new clock pins on the nearest leaf of their tree
set leaf_report [open $reports/5_2_eco_clock_leaves.tsv w]
puts $leaf_report "cell\tpin\tleaf_net\tdistance_um"
foreach item $clock_pins {
    lassign $item iterm reference
    set root [resolve $block $db $reference]
    set inst [$iterm getInst]
    # A flop goes on a net that clocks flops, a clock gate on one that feeds gates or flops
    set sinks [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? {^(SDF|DFF|ICG)} : {^(SDF|DFF)}}]
    lassign [nearest_leaf $root $inst CLK $sinks] leaf distance
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $leaf
    puts $leaf_report [format "%s\t%s\t%s\t%.2f" [$inst getName] [[$iterm getMTerm] getName] [$leaf getName] $distance]
    puts [format "eco: %s/%s on %s, %.1f um from its buffer" [$inst getName] [[$iterm getMTerm] getName] [$leaf getName] $distance]
}
close $leaf_report

# Hang scan enables on the nearest leaf of the scan_en tree
set scan_enable [port_net $block scan_en]
foreach inst [concat $flops $gates] {
    lassign [nearest_leaf $scan_enable $inst SE {^(SDF|ICG)}] leaf distance
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $leaf
    puts [format "eco: %s/SE on %s, %.1f um from its buffer" [$inst getName] [$leaf getName] $distance]
}

# Clock port behind a flop, through buffers and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|ICG)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# Flop that drives a scan input, through buffers and inverters
proc scan_driver {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [regexp {^SDF} [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Splice each new flop into a chain ahead of a nearby flop of its clock
# The flop ahead of which it goes, and the one behind, preferably hang on the
# same clock leaf as the new flop, because a scan path between leaves can miss
# hold by the skew between them. Putting the new flop ahead of a released one
# never makes it the end of a chain. Every scan flop inverts, so each splice
# turns the polarity of the rest of its chain.
set scan_report [open $reports/5_2_eco_scan.tsv w]
puts $scan_report "flop\tahead_of\tdistance_um\tsame_leaf"
set scan_flops {}
set spliced {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $is_added [$inst getName]]} {
        lappend scan_flops $inst
    }
}
foreach inst $flops {
    set clock [clock_source $inst]
    if {$clock eq ""} {
        error "eco: [$inst getName] is clocked from no port"
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set ranked [lsort -real -index 0 [lmap flop $scan_flops {
        lassign [$flop getLocation] flop_x flop_y
        list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop
    }]]
    set choice ""
    set fallback ""
    foreach item $ranked {
        lassign $item distance flop
        set scan_in [$flop findITerm SI]
        if {[$scan_in getNet] eq "NULL" || [clock_source $flop] ne $clock} {
            continue
        }
        if {$fallback eq ""} {
            set fallback [list $flop $distance 0]
        }
        set previous [scan_driver $scan_in]
        if {[[$flop findITerm CLK] getNet] eq $leaf && ($previous eq "" || [[$previous findITerm CLK] getNet] eq $leaf)} {
            set choice [list $flop $distance 2]
            break
        }
        if {[[$flop findITerm CLK] getNet] eq $leaf && [llength $choice] == 0} {
            set choice [list $flop $distance 1]
        }
        if {$distance > 50000 && ($choice ne "" || $fallback ne "")} {
            break
        }
    }
    if {$choice eq ""} {
        set choice $fallback
    }
    if {$choice eq ""} {
        error "eco: no chain on $clock for [$inst getName]"
    }
    lassign $choice next distance same_leaf
    set scan_in [$next findITerm SI]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $previous
    $scan_in connect [pin_net $block [$inst getName] QN]
    lappend spliced $scan_in
    set leaf_text [lindex {"another leaf" "its own leaf, the flop behind on another" "its own leaf, as the flop behind"} $same_leaf]
    puts $scan_report [format "%s\t%s\t%.2f\t%d" [$inst getName] [$next getName] [expr {$distance / 1000.0}] $same_leaf]
    puts [format "eco: %s spliced ahead of %s, %.1f um away, on %s" [$inst getName] [$next getName] [expr {$distance / 1000.0}] $leaf_text]
    lappend scan_flops $inst
}
close $scan_report

# Endpoints that the patch touched
# The data pins of new flops and gates, the released pins that it reconnected,
# and the scan inputs on either side of each splice.
set endpoints {}
foreach inst [concat $flops $gates] {
    foreach pin {D ENA SI} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend endpoints "[$inst getName]/$pin"
        }
    }
}
foreach iterm [concat $reconnected $spliced] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ni {CLK clk}} {
        lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set endpoints [lsort -unique $endpoints]

proc report_touched {stage file endpoints} {
    set table [open $file w]
    puts $table "endpoint\tsetup_ps\thold_ps"
    set worst_setup 1e9
    set worst_hold 1e9
    foreach name $endpoints {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $table [format "%s\t%.1f\t%.1f" $name $setup $hold]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    close $table
    puts [format "%s: %d touched endpoints, worst setup %.1f ps, worst hold %.1f ps" $stage [llength $endpoints] $worst_setup $worst_hold]
    return [list $worst_setup $worst_hold]
}

# Nets whose pins changed since a snapshot, and every net of a new or changed cell
proc touched_nets {block cells nets} {
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [placement_of $inst]} {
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
        if {![dict exists $nets $name] || [dict get $nets $name] ne [pins_of $net]} {
            dict set touched $name $net
        }
    }
    return $touched
}

# Unroute and route nets
proc route_nets {touched drc_report congestion_report} {
    set unrouted 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "eco: [dict size $touched] nets touched, $unrouted of them unrouted"
    file delete -force $congestion_report $drc_report
    global_route -end_incremental -congestion_report_file $congestion_report
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
    global_connect
}

# Route the patch
set congestion_report $reports/5_3_eco_congestion.rpt
set drc_report $reports/5_3_eco_drc.rpt
set touched [touched_nets $block $start_cells $start_nets]
route_nets $touched $drc_report $congestion_report
lassign [snapshot $block] routed_cells routed_nets

# Time the touched nets on their own extraction
# Every other net keeps the release's extraction, so only paths through the
# patch can move. The touched nets are routed before the repair because the
# timer estimates a net when a pin joins it, before the new cells are placed,
# and these estimates stay (the reset net of 40 pins came to 154 fF in run S10,
# and 1,122 endpoints fell under the setup margin).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set touched_spef $::env(FLOW_DIR)/5_2_eco_touched.spef
write_spef -nets [get_nets [dict keys $touched]] $touched_spef
read_spef -corner slow $touched_spef
read_spef -corner fast $touched_spef
report_touched eco_patch_routed $reports/5_2_eco_patch_touched.tsv $endpoints

# Endpoints that the patch reaches
# A path counts when it crosses a touched net, or when a register on a touched
# clock net launches or captures it.
set all_endpoints [dict create]
foreach pin [sta::endpoints] {
    dict set all_endpoints [get_full_name $pin] $pin
}
set reach [dict create]
set clocked {}
set timing_nets [get_nets [dict keys $touched]]
foreach pin [get_fanout -from $timing_nets -endpoints_only] {
    if {[get_property $pin is_register_clock]} {
        lappend clocked [get_property $pin full_name]
    } elseif {[dict exists $all_endpoints [get_full_name $pin]]} {
        dict set reach [get_full_name $pin] data
    }
}
foreach clock_pin [lsort -unique $clocked] {
    set register [get_cells -of_objects [get_pins $clock_pin]]
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    foreach pin [concat [get_pins -of_objects $register] [get_fanout -from $outputs -endpoints_only]] {
        set name [get_full_name $pin]
        if {[dict exists $all_endpoints $name] && ![dict exists $reach $name]} {
            dict set reach $name clock
        }
    }
}
set reach_table [open $reports/5_2_eco_reach.tsv w]
puts $reach_table "endpoint\tvia\tsetup_ps\thold_ps"
dict for {name via} $reach {
    set pin [dict get $all_endpoints $name]
    puts $reach_table [format "%s\t%s\t%.1f\t%.1f" $name $via [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $reach_table
set through_clock [llength [lsearch -all [dict values $reach] clock]]
puts "eco: [dict size $reach] of [dict size $all_endpoints] endpoints in the reach of the patch, $through_clock of them only through [llength [lsort -unique $clocked]] registers on touched clock nets"

# Count the endpoints under the margins
# The margins lie under the release's own worst slacks, so an endpoint outside
# the reach under a margin means that its timing is not the release's.
set under_setup {}
set under_hold {}
set outside {}
dict for {name pin} $all_endpoints {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $eco_setup_margin} {
        lappend under_setup $name
    }
    if {$hold < $eco_hold_margin} {
        lappend under_hold $name
    }
    if {($setup < $eco_setup_margin || $hold < $eco_hold_margin) && ![dict exists $reach $name]} {
        lappend outside $name
    }
}
puts "eco: [llength $under_setup] endpoints under the setup margin of $eco_setup_margin ps and [llength $under_hold] under the hold margin of $eco_hold_margin ps, [llength $outside] of them outside the reach"
foreach name [lrange $outside 0 9] {
    report_checks -to [dict get $all_endpoints $name] -path_delay min_max -fields {slew cap fanout}
}
if {[llength $outside] > 0} {
    error "eco: [llength $outside] endpoints outside the reach of the patch are under a margin"
}

# Repair the paths through the patch where they miss
# Start cells and every net that the patch left alone are marked dont_touch,
# so that the repair can only size new cells and buffer touched nets. Start
# cells are locked as well, because the repair legalizes the buffers that it
# adds and once moved a start cell by one site to make room for one.
if {[llength $under_setup] > 0 || [llength $under_hold] > 0} {
    global_route -start_incremental
    set kept {}
    set pinned {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch true
            lappend kept $inst
        }
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend pinned $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch true
            lappend kept $net
        }
    }
    # A pass can stop a few ps short of the margin, and the next one then closes it
    set worst [tcl::mathfunc::min {*}[lmap name $under_setup {get_property [dict get $all_endpoints $name] slack_max}] 1e9]
    for {set pass 0} {$pass < 3 && $worst < $eco_setup_margin} {incr pass} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_buffer_removal -skip_remap -skip_gate_cloning
        set last $worst
        set worst [tcl::mathfunc::min {*}[lmap name $under_setup {get_property [dict get $all_endpoints $name] slack_max}] 1e9]
        puts [format "eco: setup repair pass %d, worst of those endpoints %.1f ps" [expr {$pass + 1}] $worst]
        if {$worst <= $last} {
            break
        }
    }
    if {[llength $under_hold] > 0} {
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
    }
    foreach object $kept {
        $object setDoNotTouch false
    }
    legalize_new $block $start_cells
    foreach inst $pinned {
        $inst setPlacementStatus PLACED
    }

    # Record the repair's cells and the nets they went on
    set repair_table [open $reports/5_2_eco_repair.tsv w]
    puts $repair_table "cell\tchange\tmaster\tnet\tnet_origin"
    set buffers 0
    set on_released 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $routed_cells $name]} {
            if {[lindex [dict get $routed_cells $name] 0] ne $master} {
                puts $repair_table "$name\tresized\t$master\t\t"
                incr resized
            }
            continue
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [[$iterm getNet] getName]
            }
        }
        set origin [expr {[dict exists $start_nets $input] ? "released" : "new"}]
        puts $repair_table "$name\tadded\t$master\t$input\t$origin"
        incr buffers
        if {$origin eq "released"} {
            incr on_released
        }
    }
    close $repair_table
    puts "eco: the repair added $buffers cells, $on_released of them on released nets, and resized $resized cells"

    # Check that the repair left every other net alone
    set changed 0
    dict for {name pins} $start_nets {
        if {[dict exists $touched $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$net eq "NULL" || [pins_of $net] ne $pins} {
            puts "eco: the repair changed net $name, which the patch left alone"
            incr changed
        }
    }
    if {$changed > 0} {
        error "eco: the repair changed $changed nets that the patch left alone"
    }
    report_touched eco_repaired $reports/5_2_eco_repaired_touched.tsv $endpoints

    # Route the nets that the repair changed
    route_nets [touched_nets $block $routed_cells $routed_nets] $drc_report $congestion_report
}

# Repair antennas on the new wires and route them again
set antennas [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
    global_connect
    set antennas [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
}
puts "eco: $antennas antenna faults"
check_placement -verbose

# Stop on any congested gcell or router marker
# The router writes its congestion report only when some gcell overflows.
if {![file exists $congestion_report]} {
    close [open $congestion_report w]
}
if {[catch {exec $::env(PYTHON) scripts/check_route.py --congestion $congestion_report --drc $drc_report} result] || $antennas > 0} {
    puts $result
    write_db $::env(FLOW_DIR)/5_3_eco_markers.odb
    write_def $::env(FLOW_DIR)/5_3_eco_markers.def
    error "eco: congested gcells, router markers or antenna faults left, see $drc_report"
}
puts $result

# Check that no start cell moved or went
set moved 0
set swapped 0
dict for {name placement} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lrange [placement_of $inst] 1 2] ne [lrange $placement 1 2]} {
        set now [expr {$inst eq "NULL" ? "gone" : [placement_of $inst]}]
        puts "eco: start cell $name moved or went: $placement in the release, $now now"
        incr moved
    } elseif {[lindex [placement_of $inst] 0] ne [lindex $placement 0]} {
        incr swapped
    }
}
if {$moved > 0 || $swapped > 0} {
    error "eco: $moved start cells moved or went and $swapped changed their master"
}
set total [llength [$block getInsts]]
puts "eco: [expr {$total - [dict size $start_cells]}] cells added in all, no start cell moved or changed"

# Save the routed database, then time it on its own extraction
# The database is written first, because extraction drops the router's
# patches. It takes its final name only once its touched paths meet timing.
write_db $::env(FLOW_DIR)/5_3_eco_routed.odb
write_def $::env(FLOW_DIR)/5_3_eco.def
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/5_3_eco.spef
read_spef -corner slow $::env(FLOW_DIR)/5_3_eco.spef
read_spef -corner fast $::env(FLOW_DIR)/5_3_eco.spef
report_slack eco $reports/5_3_eco_slack.tsv
lassign [report_touched eco_routed $reports/5_3_eco_touched.tsv $endpoints] worst_setup worst_hold

# Compare every endpoint with the release
# Only paths in the reach of the patch may move. An endpoint outside it that
# moves by more than 1 ps is listed, since its cause is not the patch's logic
# (a neighbour's new wire, or the mean clock arrival that the port budgets follow).
set moved_table [open $reports/5_3_eco_moved.tsv w]
puts $moved_table "endpoint\tvia\trelease_setup_ps\teco_setup_ps\trelease_hold_ps\teco_hold_ps"
set moved_count [dict create none 0 clock 0 data 0]
set moved_worst [dict create none 0.0 clock 0.0 data 0.0]
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {![dict exists $release_slacks $name]} {
        continue
    }
    lassign [dict get $release_slacks $name] release_setup release_hold
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set shift 0.0
    foreach {before after} [list $release_setup $setup $release_hold $hold] {
        # An unconstrained side has an infinite slack on both sides
        if {abs($before) < 1e20 && abs($after) < 1e20} {
            set shift [expr {max($shift, abs($after - $before))}]
        } elseif {abs($before) < 1e20 || abs($after) < 1e20} {
            set shift 1e30
        }
    }
    if {$shift <= 1.0} {
        continue
    }
    set via [expr {[dict exists $reach $name] ? [dict get $reach $name] : "none"}]
    dict incr moved_count $via
    dict set moved_worst $via [expr {max([dict get $moved_worst $via], $shift)}]
    puts $moved_table [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $via $release_setup $setup $release_hold $hold]
}
close $moved_table
foreach via {none clock data} {
    set text [dict get {none "outside the reach" clock "reached only through a clock net" data "reached through a touched net"} $via]
    puts [format "eco: %d released endpoints %s moved by more than 1 ps, at most %.1f ps" [dict get $moved_count $via] $text [dict get $moved_worst $via]]
}
set paths "no endpoint touched"
if {[llength $endpoints] > 0} {
    with_output_to_variable paths {
        report_checks -path_delay max -to [get_pins $endpoints] -group_path_count 5 -fields {slew cap fanout}
        report_checks -path_delay min -to [get_pins $endpoints] -group_path_count 5 -fields {slew cap fanout}
    }
}
set stream [open $reports/5_3_eco_paths.rpt w]
puts $stream $paths
close $stream
set worst_all 1e9
foreach scene [sta::scenes] {
    foreach side {max min} {
        set worst_all [expr {min($worst_all, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
}
unset_case_analysis [get_ports scan_en]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: $limits slew, load and fanout violations"
if {$worst_setup < 0 || $worst_hold < 0 || $worst_all < 0 || $limits > 0} {
    error "eco: the routed ECO misses timing or limits, see $reports/5_3_eco_touched.tsv and $reports/5_3_eco_paths.rpt"
}
file rename -force $::env(FLOW_DIR)/5_3_eco_routed.odb $::env(FLOW_DIR)/5_3_eco.odb
