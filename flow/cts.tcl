set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set ::env(PNR_DB) $results/3_place.odb
# Setup is repaired at the slow corner and hold at both, in one session.
set ::env(PNR_CORNERS) "ss ff"
source $flow_dir/setup.tcl

# CLOCK TREE
# One tree for each clock, with the macros' clock pins balanced against the
# registers around them. Clock wires are estimated on M5, where the tree is
# routed, in place of the kit's mean of all layers. No skew is spent on timing
# (a skew limit of 0), so the registers on port paths stay near the mean
# arrival that the port budgets count from.
# The clock gates may be sized here although the other stages leave them
# alone. An ICGx1 in front of a subtree root was seen to put 100 ps of
# latency and 190 ps of slew on the configuration registers behind it. A fixed
# root buffer made that worse, so the builder picks its own.
unset_dont_use {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_slew 50 \
  -max_skew 0 \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -no_inverters

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that port delays
# count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts -nonewline $sdc_messages
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING BEFORE REPAIR
proc slack_figures {} {
  set figures {}
  foreach corner $::corners {
    lappend figures \
      [format "%s setup_wns_ps %.1f" $corner [sta::worst_slack -max -scene $corner]] \
      [format "%s setup_tns_ns %.1f" $corner [expr {[sta::total_negative_slack -max -scene $corner] / 1000.0}]] \
      [format "%s hold_wns_ps %.1f" $corner [sta::worst_slack -min -scene $corner]] \
      [format "%s hold_tns_ns %.1f" $corner [expr {[sta::total_negative_slack -min -scene $corner] / 1000.0}]]
  }
  return $figures
}
set before_repair [slack_figures]
puts "cts: before repair\n[join $before_repair \n]"

# REPAIR
# Setup at the slow corner and hold at both, on placement wires. The margins
# leave room for what global routing adds to the wires.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

write_db $results/4_cts.odb
write_def $results/4_cts.def

# CLOCK REPORT
estimate_parasitics -placement
set report [open $results/4_cts_clock.rpt w]
foreach corner $corners {
  puts $report "\nCORNER $corner"
  with_output_to_variable text {
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
  }
  puts $report $text
}

# Slew at every pin of the clock network, worst over the corners.
set slew_max 0.0
set slew_pin ""
set clock_pins 0
set clock_pins_over 0
foreach pin [get_pins -hierarchical -filter "is_clock" *] {
  set slew [get_property $pin slew_max]
  incr clock_pins
  if {$slew > 60.0} {
    incr clock_pins_over
  }
  if {$slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
}
puts $report [format "\nclock_pins %d\nclock_pins_over_60ps %d\nclock_slew_max_ps %.1f at %s" $clock_pins $clock_pins_over $slew_max $slew_pin]

# Macros against the registers' mean arrival, late and at the worst corner.
puts $report "\nMACRO CLOCK PINS (late arrival at the worst corner)"
foreach pin [get_pins -of_objects [get_cells {u_buffer.g_bank*.*u_macro}] -filter "name == clk"] {
  puts $report [format "%s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Port registers against the mean arrival at each corner, furthest first.
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[get_property $path startpoint] instance]] 1
}
puts $report "\nPORT REGISTERS AGAINST THE MEAN ARRIVAL ([dict size $port_registers] registers)"
dict for {corner pins} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $pins]
  set offsets {}
  dict for {pin latency} $pins {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend offsets [list [expr {$latency - $mean}] [get_full_name $pin]]
    }
  }
  set offsets [lsort -real -decreasing -index 0 [lmap entry $offsets {list [expr {abs([lindex $entry 0])}] {*}$entry}]]
  puts $report [format "%s clk mean %.1f ps" $corner $mean]
  foreach entry [lrange $offsets 0 9] {
    puts $report [format "  %+.1f ps %s" [lindex $entry 1] [lindex $entry 2]]
  }
}

# SCAN ENABLE TREE
# Placement buffers scan_en for load and slew. The stage stops if a net of
# that tree drives more scan flip-flops than a leaf should.
proc fanout_tree {net depth} {
  upvar stats stats
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      dict incr stats buffers
      fanout_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    } else {
      incr sinks
    }
  }
  dict incr stats sinks $sinks
  dict set stats largest_fanout [expr {max([dict get $stats largest_fanout], $sinks)}]
  dict set stats depth [expr {max([dict get $stats depth], $depth)}]
}
set stats {buffers 0 sinks 0 largest_fanout 0 depth 0}
fanout_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 0
puts $report "\nSCAN ENABLE TREE\n$stats"
if {[dict get $stats largest_fanout] > 64} {
  error "scan_en drives [dict get $stats largest_fanout] loads from one net"
}
close $report

# TIMING REPORT
set timing [open $results/4_cts_timing.rpt w]
puts $timing "BEFORE REPAIR\n[join $before_repair \n]\n\nAFTER REPAIR\n[join [slack_figures] \n]"
foreach corner $corners {
  with_output_to_variable text {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -digits 1
    report_checks -path_delay max -corner $corner -digits 1 -fields {fanout cap slew}
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 1
    report_checks -path_delay min -corner $corner -digits 1 -fields {fanout cap slew}
  }
  puts $timing "\nCORNER $corner\n$text"
}
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $timing "\nELECTRICAL\n$text"
close $timing

set figures [open $results/4_cts.rpt w]
puts $figures [join [slack_figures] \n]
puts $figures [format "clock_slew_max_ps %.1f" $slew_max]
puts $figures [format "clock_pins_over_60ps %d" $clock_pins_over]
puts $figures [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $figures
exit
