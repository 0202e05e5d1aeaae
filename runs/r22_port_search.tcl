# Run R22's timing probe: how long one path search from or to a single port
# takes on a level's sign-off database at SS, with the functional constraints'
# clocks and port delays (exceptions left out), propagated clocks, on-chip
# variation, and recovery, removal and clock-gating checks. It measures the
# timer only and judges nothing.
#
#   SO=<sign-off output folder of the level> SDC=constraints/eqs_func.sdc \
#   LIBS="<the SS Liberty files that the sign-off run lists>" \
#     openroad -no_splash -no_init -threads 1 -exit runs/r22_port_search.tcl
#
# It prints the first full timing's seconds, then for every 40th port, and
# for every port of the APB, flow-control and in_stop groups, the number of
# paths found and the seconds taken.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(SO)/layout/final.odb
read_spef $::env(SO)/parasitics/SS.spef

set channel [open $::env(SDC)]
set kept {}
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)} $line]} {
    lappend kept $line
  }
}
close $channel
set held [file join [pwd] probe_held.sdc]
set channel [open $held w]
puts $channel [join $kept \n]
close $channel
source $held

foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set start [clock milliseconds]
sta::worst_slack_cmd max
puts "first full timing [expr {([clock milliseconds] - $start) / 1000.0}] s"

set pins {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  if {[sta::pin_direction $pin] in {input output}} { lappend pins $pin }
}
$iterator finish
puts "ports [llength $pins]"

set count 0
foreach pin $pins {
  set name [get_full_name $pin]
  if {[incr count] % 40 != 1 && ![regexp {^(apb_p|fc_|in_stop)} $name]} continue
  if {[sta::is_clock_src $pin]} continue
  set direction [sta::pin_direction $pin]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set start [clock microseconds]
  set found [llength [find_timing_paths -path_delay min_max $side $pin]]
  puts [format "%-22s %-6s %3d paths %7.3f s" $name $direction $found \
    [expr {([clock microseconds] - $start) / 1e6}]]
  flush stdout
}
