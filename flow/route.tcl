set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set ::env(PNR_DB) $results/5_1_grt.odb
set ::env(PNR_CORNERS) "ss ff"
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl

read_constraints_with_tree

# OVERFLOW
# Detailed routing starts only from a global route whose overflow is a few
# tracks in single gcells. Neither a taller hub region nor a routability-driven
# placement took the last 50 to 60 tracks away (one track over on single
# gcell edges, at the link macros' pin edges and in the hub's north-west),
# and a trial route from 23 such tracks closed every signal net.
set overflow_limit 100
set channel [open $results/5_1_grt.rpt]
set grt_figures [read $channel]
close $channel
if {![regexp -line {^overflow (\d+)$} $grt_figures -> overflow]} {
  error "no overflow figure in $results/5_1_grt.rpt"
}
if {$overflow > $overflow_limit} {
  error "global route has $overflow tracks of overflow, over $overflow_limit"
}

# DETAILED ROUTE
# The kit's technology LEF has no antenna rules, so no diodes are inserted.
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# ROUTED TIMING
# Hold keeps 10 ps in hand: sign-off read hold 1.6 ps worse than the flow's
# extraction at FF, and a block's hold reads 4 to 6 ps worse again in the
# chip's flat timing.
if {[info procs routed_timing_repair] ne ""} {
  routed_timing_repair 0 10
}

# The database is written before extraction, which drops the router's patches.
write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# REPORTS
# The timer takes the extracted wires from a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
set clock_figures [write_clock_report $results/5_2_route_clock.rpt]
write_timing_report $results/5_2_route_timing.rpt [slack_figures]
set violations [router_violations $results/5_2_route_drc.rpt]
write_figures $results/5_2_route.rpt [list router_violations $violations {*}$clock_figures]
exit
