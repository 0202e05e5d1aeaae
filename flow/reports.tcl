# SLACK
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

# CLOCK REPORT
# Skew and latency by corner, the worst clock slew, the macros' clock pins and
# the port registers against the mean arrival. The report stops the stage if a
# net of the scan enable tree drives more flip-flops than a leaf should.
proc write_clock_report {path} {
  set report [open $path w]
  foreach corner $::corners {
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

  # Macros, late arrival at the worst corner.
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
  set port_offset_max 0.0
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    set offsets {}
    dict for {pin latency} $pins {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend offsets [list [expr {abs($latency - $mean)}] [expr {$latency - $mean}] [get_full_name $pin]]
      }
    }
    set offsets [lsort -real -decreasing -index 0 $offsets]
    set port_offset_max [expr {max($port_offset_max, [lindex $offsets 0 0])}]
    puts $report [format "%s clk mean %.1f ps" $corner $mean]
    foreach entry [lrange $offsets 0 9] {
      puts $report [format "  %+.1f ps %s" [lindex $entry 1] [lindex $entry 2]]
    }
  }

  set stats {buffers 0 sinks 0 largest_fanout 0 depth 0}
  scan_enable_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 0 stats
  puts $report "\nSCAN ENABLE TREE\n$stats"
  close $report
  if {[dict get $stats largest_fanout] > 64} {
    error "scan_en drives [dict get $stats largest_fanout] loads from one net"
  }
  return [list clock_slew_max_ps [format %.1f $slew_max] clock_pins_over_60ps $clock_pins_over \
    port_register_offset_max_ps [format %.1f $port_offset_max]]
}

proc scan_enable_tree {net depth stats_name} {
  upvar $stats_name stats
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      dict incr stats buffers
      scan_enable_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}] stats
    } else {
      incr sinks
    }
  }
  dict incr stats sinks $sinks
  dict set stats largest_fanout [expr {max([dict get $stats largest_fanout], $sinks)}]
  dict set stats depth [expr {max([dict get $stats depth], $depth)}]
}

# TIMING REPORT
proc write_timing_report {path before} {
  set timing [open $path w]
  puts $timing "BEFORE REPAIR\n[join $before \n]\n\nAFTER REPAIR\n[join [slack_figures] \n]"
  foreach corner $::corners {
    with_output_to_variable text {
      report_checks -path_delay max -corner $corner -group_path_count 10 -format end -digits 1
      report_checks -path_delay max -corner $corner -digits 1 -fields {fanout cap slew}
      report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 1
      report_checks -path_delay min -corner $corner -digits 1 -fields {fanout cap slew}
    }
    puts $timing "\nCORNER $corner\n$text"
  }
  with_mode_ports_free {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
  }
  puts $timing "\nELECTRICAL\n$text"
  close $timing
}

# ROUTER MARKERS
proc router_violations {path} {
  set violations 0
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $channel
  return $violations
}

# LIMITS AND PORT BUFFERS
proc limit_figures {} {
  with_mode_ports_free {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
  }
  set pins_over [regexp -all -line {VIOLATED} $text]
  set unbuffered {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk} || [dict exists $::mode_ports $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} {
      continue
    }
    if {[llength $pins] != 1 || ![string match BUF* [get_property [get_cells -of_objects $pins] ref_name]]} {
      lappend unbuffered $name
    }
  }
  return [list limit_pins_over $pins_over ports_without_buffer [llength $unbuffered] \
    ports_without_buffer_names [expr {[llength $unbuffered] ? [join [lrange $unbuffered 0 9] ,] : "-"}]]
}

# FIGURES
proc write_figures {path extra} {
  set figures [open $path w]
  puts $figures [join [slack_figures] \n]
  foreach {name value} $extra {
    puts $figures "$name $value"
  }
  puts $figures [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  close $figures
}

# PATH GROUPS
# The loops and macro paths that the floorplan was planned around, worst path
# of each at the slow corner.
proc report_group {channel title from to} {
  puts $channel "\n$title"
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts $channel "no such path"
    return
  }
  set corner_option [expr {[llength $::corners] > 1 ? [list -corner [lindex $::corners 0]] : {}}]
  with_output_to_variable text {
    report_checks -path_delay max {*}$corner_option -from $from -to $to -format full -digits 1 -fields {fanout cap slew}
  }
  puts $channel $text
}

proc write_path_groups {channel} {
  set hub_registers [get_cells -quiet -filter "is_sequential" {u_sched.* u_qmgr.* u_shaper.*}]
  set scheduler_registers [get_cells -quiet -filter "is_sequential" u_sched.*]
  report_group $channel "GRANT LOOP" $scheduler_registers $scheduler_registers
  set link_macros [get_cells -quiet {u_buffer.g_bank*.u_link.u_macro}]
  report_group $channel "LINK CHASE LOOP" $link_macros $link_macros
  set data_macros [get_cells -quiet {u_buffer.g_bank*.g_slice*.u_data.u_macro}]
  report_group $channel "DATA MACRO READ" $data_macros [all_registers -edge_triggered]
  report_group $channel "LINK MACRO READ" $link_macros $hub_registers
}

# HUB AREA
# While the hub region stands, its group's cells. Once it is released, the
# cells that stand in its boxes, taps and fillers aside.
proc hub_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group [$block findGroup hub]
  if {$group ne "NULL"} {
    set insts [$group getInsts]
  } else {
    set property [odb::dbStringProperty_find $block region_hub]
    if {$property eq "NULL"} {
      error "the block has neither the hub region nor its boxes"
    }
    set boxes [$property getValue]
    set insts {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [[$inst getMaster] getName]]} {
        continue
      }
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      foreach {x0 y0 x1 y1} $boxes {
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend insts $inst
          break
        }
      }
    }
  }
  set hub_area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set hub_area [expr {$hub_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return [list hub_cells [llength $insts] hub_cell_area_um2 [format %.1f $hub_area]]
}
