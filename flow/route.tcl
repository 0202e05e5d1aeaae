set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set ::env(PNR_DB) $results/5_1_grt.odb
set ::env(PNR_CORNERS) "ss ff"
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl

read_constraints_with_tree

# OVERFLOW
# The level's settings give the largest overflow that detailed routing starts
# from.
set channel [open $results/5_1_grt.rpt]
set grt_figures [read $channel]
close $channel
if {![regexp -line {^overflow (\d+)$} $grt_figures -> overflow]} {
  error "no overflow figure in $results/5_1_grt.rpt"
}
if {$overflow > $overflow_limit} {
  error "global route has $overflow tracks of overflow, over $overflow_limit"
}

# UNUSED MACRO OUTPUTS
# A macro pin is a 24 nm square of M4, narrower than the deck's 44 nm minimum
# horizontal width. A routed pin is widened by its wire, but an output that
# drives nothing (link word bits 31:30) gets no wire. Each such pin gets an M4
# stub that runs 72 nm out of the macro along the pin's track, so that pin and
# stub are 96 nm long and meet the layer's minimum area too.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set stub_length 72
set stubs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 1} {
      continue
    }
    set pin [$iterm getBBox]
    set half_width [expr {([$pin yMax] - [$pin yMin]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] == [$outline xMin]} {
      set x0 [expr {[$pin xMin] - $stub_length + $half_width}]
      set x1 [expr {[$pin xMax] - $half_width}]
    } elseif {[$pin xMax] == [$outline xMax]} {
      set x0 [expr {[$pin xMin] + $half_width}]
      set x1 [expr {[$pin xMax] + $stub_length - $half_width}]
    } else {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not at the macro's left or right edge"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m4 ROUTED
    $encoder addPoint $x0 $y
    $encoder addPoint $x1 $y
    $encoder end
    incr stubs
  }
}
puts "route: M4 stubs on $stubs unused macro outputs"

# DETAILED ROUTE
# The kit's technology LEF has no antenna rules, so no diodes are inserted.
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# ROUTED TIMING
# Hold keeps 10 ps in hand, because sign-off read hold up to 5.4 ps worse than
# the flow's extraction at FF in run R09, and a block's hold can read a few
# picoseconds worse again in the chip's flat timing.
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
