set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the time unit, and the macros come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# REGISTERS
# Every register keeps its name and stored value, so that the sign-off RTL check and the
# equivalence check can pair them; constant and equal registers are not joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set options [list -top $top]
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design $top

# CLOCK GATES
# Instantiated gates stay as written, the ones that are always enabled too.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ $::env(SYNTH_CLOCK_GATE)"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_checks -path_count 50 -group_path_count 10 -fields {fanout capacitance slew} > $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt

# SUMMARY
set count [dict create instances 0 registers 0 clock_gates 0 macros 0 slvt 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    dict incr count instances
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[string match {DFF*} $name] || [string match {SDF*} $name]} {
        dict incr count registers
    }
    if {[string match {ICG*} $name]} {
        dict incr count clock_gates
    }
    if {[string match {*_SL} $name]} {
        dict incr count slvt
    }
}
set summary [open $out/summary.txt w]
puts $summary [format "%-24s %s" top $top]
puts $summary [format "%-24s %s" defines $::env(SYNTH_DEFINES)]
dict for {key value} $count {
    puts $summary [format "%-24s %d" $key $value]
}
set logic [expr {[dict get $count instances] - [dict get $count macros]}]
puts $summary [format "%-24s %.1f" slvt_pct [expr {$logic ? 100.0 * [dict get $count slvt] / $logic : 0.0}]]
puts $summary [format "%-24s %.1f" cell_area_um2 [dict get $area cells]]
puts $summary [format "%-24s %.1f" macro_area_um2 [dict get $area macros]]
puts $summary [format "%-24s %.1f" wns_ps [worst_slack -max]]
puts $summary [format "%-24s %.1f" tns_ps [total_negative_slack -max]]
close $summary
