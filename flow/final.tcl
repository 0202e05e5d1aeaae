set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set ::env(PNR_DB) $results/5_3_eco.odb
set ::env(PNR_CORNERS) "ss ff"
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl

read_constraints_with_tree

# FILL
# The rows were filled before the last detailed route. Any gap left gets a
# filler of its neighbours' threshold voltage, so that wells, implants and
# rails run unbroken.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# HAND-OFF FILES
# Taps, decaps and fillers have no function and no Liberty view, so the netlist
# leaves them out.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/6_final.v

# EXTRACTED TIMING
# The timer takes the extracted wires from the hand-off SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set clock_figures [write_clock_report $results/6_final_clock.rpt]
write_timing_report $results/6_final_timing.rpt [slack_figures]
set timing [open $results/6_final_paths.rpt w]
write_path_groups $timing
close $timing
write_figures $results/6_final.rpt [list {*}$clock_figures {*}[hub_figures]]
exit
