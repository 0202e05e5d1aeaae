set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set ::env(PNR_DB) $results/3_place.odb
# Setup is repaired at the slow corner and hold at both, in one session.
set ::env(PNR_CORNERS) "ss ff"
source $flow_dir/setup.tcl

# REGIONS
# The fences and the hub region have served placement. Kept, they would hold
# every cell that the tree builder and the repairs add out of the corridor:
# with them the tree of clk had 96 ps of skew and leaf buffers up to 45 um
# from their registers, without them 26 ps.
release_regions

# CLOCK TREE
# One tree for each clock, with the macros' clock pins balanced against the
# registers around them. No skew is spent on timing, so the registers on port
# paths stay near the mean arrival that the port budgets count from.
# The clock gates may be sized here although the other stages leave them
# alone. An ICGx1 in front of a subtree root was seen to put 100 ps of
# latency and 190 ps of slew on the configuration registers behind it.
unset_dont_use {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  {*}$cts_extra_options

read_constraints_with_tree
estimate_parasitics -placement

source $flow_dir/reports.tcl
set before_repair [slack_figures]
puts "cts: before repair\n[join $before_repair \n]"

# REPAIR
# Setup at the slow corner and hold at both, on placement wires. The margins
# leave room for what global routing adds to the wires.
with_mode_ports_free { repair_design -slew_margin 20 -cap_margin 20 }
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

write_db $results/4_cts.odb
write_def $results/4_cts.def

# REPORTS
estimate_parasitics -placement
set clock_figures [write_clock_report $results/4_cts_clock.rpt]
write_timing_report $results/4_cts_timing.rpt $before_repair
write_figures $results/4_cts.rpt $clock_figures
exit
