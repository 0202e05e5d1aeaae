set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set ::env(PNR_DB) $results/4_cts.odb
set ::env(PNR_CORNERS) "ss ff"
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl

read_constraints_with_tree

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7, as setup.tcl sets them. A
# quarter of M2 and M3 is held back for what detailed routing needs around
# the cells' pins, and 15% of the layers above, which carry no pins but the
# macros'. The route is kept even with overflow, so that the congestion report
# shows where it lies.
proc route_globally {report} {
  with_output_to_variable messages {
    global_route -congestion_report_file $report -allow_congestion -verbose
  }
  puts -nonewline $messages
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    error "global route printed no overflow total"
  }
  return $overflow
}
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set first_overflow [route_globally $results/5_1_grt_first_congestion.rpt]
estimate_parasitics -global_routing
set before_repair [slack_figures]
puts "groute: before repair, overflow $first_overflow\n[join $before_repair \n]"

# REPAIR ON GLOBAL ROUTES
# The same steps as after the tree, on the routed wires.
with_mode_ports_free { repair_design -slew_margin 20 -cap_margin 20 }
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

# SECOND ROUTE
# The repair moved and added cells, so every net is routed again.
set overflow [route_globally $results/5_1_grt_congestion.rpt]
write_db $results/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
set clock_figures [write_clock_report $results/5_1_grt_clock.rpt]
write_timing_report $results/5_1_grt_timing.rpt $before_repair
write_figures $results/5_1_grt.rpt [list overflow $overflow first_overflow $first_overflow {*}$clock_figures]
exit
