set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set ::env(PNR_DB) $results/5_2_route.odb
set ::env(PNR_CORNERS) "ss ff"
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl

read_constraints_with_tree
read_spef $results/5_2_route.spef
set before_slack [slack_figures]
set before_limits [limit_figures]
puts "eco: before\n[join $before_slack \n]\n$before_limits"

# REPAIR ON EXTRACTED WIRES
# What the routed repair leaves: slew and load on the trees of the mode ports,
# which it does not see. Hold is left to the routed repair, whose margin covers
# these few changes. A second hold repair here padded 2,407 endpoints that met
# the margin.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
with_mode_ports_free { repair_design -slew_margin 20 -cap_margin 20 }
repair_timing -setup -setup_margin 0

# Only new and resized cells move in legalization.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $changed cells new or resized by the repair"
global_route -end_incremental

# DECAP AND FILL
# The rows are filled before the last detailed route, which draws around the
# decap cells' M1. The widest cell that fits goes first, so wide decap cells
# take the place of many one-site fillers, and fillers close the odd gaps
# that the decap widths (4 to 22 sites, all even) leave.
filler_placement {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $results/5_3_eco_drc.rpt -verbose 1

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
set clock_figures [write_clock_report $results/5_3_eco_clock.rpt]
write_timing_report $results/5_3_eco_timing.rpt $before_slack
set violations [router_violations $results/5_3_eco_drc.rpt]
set decaps 0
set fillers 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    DECAP* { incr decaps }
    FILLER* { incr fillers }
  }
}
set figures [list router_violations $violations changed_cells $changed decaps $decaps fillers $fillers {*}[limit_figures]]
foreach {name value} $before_limits {
  lappend figures before_$name $value
}
write_figures $results/5_3_eco.rpt [concat $figures $clock_figures]
exit
