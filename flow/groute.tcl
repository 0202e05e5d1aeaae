set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set ::env(PNR_DB) $results/4_cts.odb
set ::env(PNR_CORNERS) "ss ff"
source $flow_dir/setup.tcl

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7, as setup.tcl sets them. A
# quarter of each layer is held back for what detailed routing needs around
# pins and vias. The route is kept even with overflow, so that the congestion
# report shows where it lies.
set_global_routing_layer_adjustment $signal_layers 0.25
with_output_to_variable route_messages {
  global_route -congestion_report_file $results/5_1_grt_congestion.rpt -allow_congestion -verbose
}
puts -nonewline $route_messages

set overflow ""
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages -> overflow
if {$overflow eq ""} {
  error "global route printed no overflow total"
}

write_db $results/5_1_grt.odb

# TIMING ON GLOBAL ROUTES
# The port budgets count from the mean clock arrival, which the routes move,
# so the constraints are read again with the tree built.
set ::clock_tree_built 1
estimate_parasitics -global_routing
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts -nonewline $sdc_messages
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set timing [open $results/5_1_grt_timing.rpt w]
set figures {}
foreach corner $corners {
  lappend figures \
    [format "%s setup_wns_ps %.1f" $corner [sta::worst_slack -max -scene $corner]] \
    [format "%s setup_tns_ns %.1f" $corner [expr {[sta::total_negative_slack -max -scene $corner] / 1000.0}]] \
    [format "%s hold_wns_ps %.1f" $corner [sta::worst_slack -min -scene $corner]] \
    [format "%s hold_tns_ns %.1f" $corner [expr {[sta::total_negative_slack -min -scene $corner] / 1000.0}]]
}
puts $timing [join $figures \n]
foreach corner $corners {
  with_output_to_variable text {
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -digits 1
    report_checks -path_delay max -corner $corner -digits 1 -fields {fanout cap slew}
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 1
    report_checks -path_delay min -corner $corner -digits 1 -fields {fanout cap slew}
  }
  puts $timing "\nCORNER $corner\n$text"
}
close $timing

set report [open $results/5_1_grt.rpt w]
puts $report "overflow $overflow"
puts $report [join $figures \n]
close $report
exit
