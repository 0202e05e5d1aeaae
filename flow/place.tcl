set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set ::env(PNR_DB) $results/2_floorplan.odb
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl

# FIRST GLOBAL PLACEMENT
# Wire length only, to give the scan chains their order. Utilization is judged
# on this placement, before any repair adds cells. The target density lies
# above the 0.7 that the hub region is sized for, so the other units pack as
# closely as the hub does.
set density 0.75
global_placement -density $density
write_def $results/3_1_global.def

# SCAN CHAINS
scan_stitch_chains 16 $results/scan_chains.rpt

# HUB ENTRY
# Between the two fences, from the corridor's west edge to link macro 1, the
# cells are held to half density during timing-driven placement. The
# slice-side traffic enters the corridor there and must pass around link
# macro 0 on M2 and M4, and at full density that area overflowed at global
# route. The blockage is removed before detailed placement, which would
# otherwise flag the taps under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence_lo [lindex [[$block findRegion u_thru_lo] getBoundaries] 0]
set fence_hi [lindex [[$block findRegion u_thru_hi] getBoundaries] 0]
set corridor_x0 [tcl::mathfunc::min {*}[lmap box [[$block findRegion hub] getBoundaries] {$box xMin}]]
set link_x1 ""
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[1\\?\]\.u_link\.u_macro$} [$inst getName]]} {
    set link_x1 [lindex [$inst getLocation] 0]
  }
}
if {$link_x1 eq ""} {
  error "no link macro of bank 1"
}
set entry_box [lmap value [list $corridor_x0 [$fence_lo yMax] $link_x1 [$fence_hi yMin]] {expr {double($value) / $dbu}}]
set entry_blockage [create_blockage -region $entry_box -max_density 50]
set relief_boxes [list $entry_box]

# LINK MACRO PINS
# The link macros stand back to back in the hub, each with its pins on one
# edge, and the cells packed against those edges left no horizontal tracks
# into the pins at global route. A strip of 4 um along each pin edge is held
# to half density during timing-driven placement and released with the hub
# entry.
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![regexp {u_link\.u_macro$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pins
    }
  }
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$pin_x / $pins < $center_x} {
    set strip [list [expr {[$box xMin] - 4 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + 4 * $dbu}] [$box yMax]]
  }
  lappend relief_boxes [lmap value $strip {expr {double($value) / $dbu}}]
  lappend pin_blockages [create_blockage -region [lindex $relief_boxes end] -max_density 50]
}
if {[llength $pin_blockages] != 4} {
  error "found [llength $pin_blockages] link macros, not 4"
}

# TIMING-DRIVEN PLACEMENT
# Routability-driven as well, since the hub's north-west corner above the
# upper fence still overflowed at global route with the hub entry at half
# density (141 tracks, against 61 with this option).
global_placement -timing_driven -routability_driven -skip_initial_place -density $density
odb::dbBlockage_destroy $entry_blockage
foreach blockage $pin_blockages {
  odb::dbBlockage_destroy $blockage
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the block's
# port timing does not hang on the logic behind it.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Later repairs may not take these buffers away. A setup repair was seen to
# rebuild the logic behind two input ports and drop their buffers.
set port_buffers {}
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] != 1} {
    continue
  }
  set buffer [get_cells -of_objects $pins]
  if {[string match BUF* [get_property $buffer ref_name]]} {
    lappend port_buffers $buffer
    set_dont_touch $net
  }
}
set_dont_touch $port_buffers
puts "port buffers kept: [llength $port_buffers]"

# Electrical repair keeps a fifth of the slew and load limits in hand, for what
# routed and extracted wires add.
estimate_parasitics -placement
with_mode_ports_free { repair_design -slew_margin 20 -cap_margin 20 }
join_regions
detailed_placement

# SETUP REPAIR
# Sizing, buffering and threshold swaps at the slow corner, on placement
# wires. The SLVT share is held to its limit by the project's own check.
repair_timing -setup -setup_margin 0
join_regions
detailed_placement
improve_placement

# SECOND SPREAD
# A level may place again from here, with the repaired netlist and the same
# half-density boxes, and repair once more. The setup repair adds its cells
# where the paths stand, so the scheduler's area ends well above the target
# density that placement held.
if {[info exists spread_after_repair] && $spread_after_repair} {
  set relief_blockages [lmap box $relief_boxes {create_blockage -region $box -max_density 50}]
  global_placement -incremental -timing_driven -routability_driven -density $density
  foreach blockage $relief_blockages {
    odb::dbBlockage_destroy $blockage
  }
  join_regions
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
  join_regions
  detailed_placement
  improve_placement
}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_place.odb
write_def $results/3_place.def

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set timing [open $results/3_place_timing.rpt w]
puts $timing [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $timing [format "tns_ps %.1f" [sta::total_negative_slack -max]]
with_output_to_variable text {
  report_checks -path_delay max -path_group clk -format end -group_path_count 20 -digits 1
  report_checks -path_delay max -path_group clk -digits 1 -fields {fanout cap slew}
  report_checks -path_delay max -path_group pclk -digits 1
}
puts $timing $text

write_path_groups $timing
close $timing
check_setup -verbose > $results/3_place_checks.rpt

# CONSTRAINT COVERAGE
# Every endpoint must be timed and every port must have its delay, so the
# placement stops here on anything that check_setup lists.
set channel [open $results/3_place_checks.rpt]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  error "constraints leave paths untimed, see $results/3_place_checks.rpt"
}

# NETLIST FOR THE EQUIVALENCE CHECK
# Taps have no function and no Liberty view, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL*} $results/3_place.v

# HUB AREA
set report [open $results/3_place.rpt w]
foreach {name value} [hub_figures] {
  puts $report "$name $value"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $report [format "region %s %.2f %.2f %.2f %.2f" [$region getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $report
exit
