# Synthesis of the slice

set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach pattern $::env(DONT_USE) {
    set_dont_use -quiet $pattern
}

# Read the layout views for wire estimates
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Read the RTL in the order of the file list
set sources {}
foreach line [split [string trim $::env(SYNTH_RTL_FILES)]] {
    if {$line ne ""} {
        lappend sources $line
    }
}
read_rtl -top $::env(DESIGN) {*}$sources

# Keep every register under its RTL name, uncomplemented
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

# Gate the clocks of registers that share an enable
# A gate in place of each hold multiplexer takes about 10,000 cells and
# their pins out of the spine.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8

# Build like an earlier run where one is named
# A functional ECO gives the choices of the release's synthesis, so that logic
# that the change leaves alone comes out in the same cells.
set like {}
if {[info exists ::env(SYNTH_GUIDE)] && $::env(SYNTH_GUIDE) ne ""} {
    set like [list -like $::env(SYNTH_GUIDE)]
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages {*}$like

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
write_register_record $out/registers.tsv
report_choices > $out/choices.txt
write_netlist $out/$::env(DESIGN).v
