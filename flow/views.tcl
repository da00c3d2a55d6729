# Hand-off views

source flow/settings.tcl
set_thread_count $::env(THREADS)

# Load one corner only
# With both corners in one session the fast model would take the slow
# clock-to-output times, which hides hold at the level above.
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS)] $corner]
foreach lib $libraries {
    read_liberty $lib
}

# Read the final layout that sign-off judged
read_db $::env(VIEW_DB)

# Read the parasitics that sign-off timed at this corner
read_spef $::env(VIEW_SPEF)

# Read the constraints without the port drivers
# The model would otherwise count the driving cell into every arc from the
# clock port, and the level above adds its own drivers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set out $::env(HANDOFF_DIR)
file mkdir $out
set design $::env(DESIGN)

# Write the timing model
set library ${design}_$corner
write_timing_model -library_name $library $out/$library.lib

# Mark the macro's figures as estimates
# The library's own comment carries the note, because the model comes from a
# timing run in which the macro arcs are derated typical ones.
set derates [dict create SS "late delays and checks x1.40, early delays x0.90" FF "late delays and checks x1.10, early delays x0.75"]
set note "fakeram_256x64 has a typical view only (0.7 V, 25 C), derated at this corner by [dict get $derates $corner]. Figures on paths through the macros are estimates."
set stream [open $out/$library.lib r]
set text [read $stream]
close $stream
set header "library ($library) \{"
set at [string first $header $text]
if {$at < 0} {
    error "views: $library.lib has no library group"
}
set at [expr {$at + [string length $header]}]
set empty [string first "\n  comment : \"\";" $text $at]
if {$empty >= 0 && $empty < $at + 2} {
    set text [string replace $text $empty [expr {$empty + 15}] ""]
}
set text "[string range $text 0 [expr {$at - 1}]]\n  comment : \"$note\";[string range $text $at end]"
set stream [open $out/$library.lib w]
puts -nonewline $stream $text
close $stream
puts "views: wrote the $corner timing model"

# Write the abstract and netlists once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/${design}_physical.v
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$design.v
    puts "views: wrote the abstract and both netlists"
}
