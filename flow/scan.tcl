# SCAN TWINS
# Synthesis maps every register to DFFHQNx1 to x3, and SDFHx1 to x3 are their
# scan twins with the same QN output. No twin has an asynchronous reset, which
# the design does not use.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# SWAP AFTER THE FLOORPLAN
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
      error "register [$inst getName] ($master_name) has no scan twin"
    }
  }
  puts "scan: $swapped registers swapped to scan flip-flops"
}

# CLOCK OF A REGISTER
# Walks back from a clock pin through buffers, inverters and clock gates to the
# port that drives it.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# FIRST STAGE OF A SYNCHRONIZER
# Its D comes, through buffers at most, from an asynchronous reset port or from
# a register of the other clock.
proc scan_is_sync_first {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n presetn}}]
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[dict exists $clock_of $driver]} {
      return [expr {[dict get $clock_of $driver] ne [dict get $clock_of $inst]}]
    }
    set next [$driver findITerm A]
    if {$next eq "NULL"} {
      return 0
    }
    set net [$next getNet]
  }
  return 0
}

# ORDER ALONG A HILBERT CURVE
proc scan_hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

# STITCH AFTER THE FIRST GLOBAL PLACEMENT
# Chains follow a Hilbert curve over the placed registers of one clock, cut
# into pieces of equal length. Chains are shared out between the clocks so that
# the longest is as short as it can be.
proc scan_stitch_chains {chain_count report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_w [$die dx]
  set die_h [$die dy]

  set clock_of {}
  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict set clock_of $inst $clock
    dict lappend members $clock $inst
  }

  set chains_of {}
  dict for {clock flops} $members {
    dict set chains_of $clock 1
  }
  set spare [expr {$chain_count - [dict size $chains_of]}]
  if {$spare < 0} {
    error "scan: more clocks than chains"
  }
  for {} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    dict for {clock flops} $members {
      set length [expr {int(ceil([llength $flops] / double([dict get $chains_of $clock])))}]
      if {$length > $longest_length} {
        set longest $clock
        set longest_length $length
      }
    }
    dict incr chains_of $longest
  }

  set sync_first 0
  set chain 0
  set report [open $report_file w]
  puts $report "chain clock length first last"
  foreach clock [lsort [dict keys $members]] {
    set keyed {}
    foreach inst [dict get $members $clock] {
      lassign [$inst getLocation] x y
      set grid_x [expr {min(1023, int(1024.0 * $x / $die_w))}]
      set grid_y [expr {min(1023, int(1024.0 * $y / $die_h))}]
      lappend keyed [list [scan_hilbert_index 1024 $grid_x $grid_y] $inst]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] {
      lappend ordered [lindex $pair 1]
    }

    set pieces [dict get $chains_of $clock]
    set total [llength $ordered]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set first [expr {$piece * $total / $pieces}]
      set last [expr {($piece + 1) * $total / $pieces - 1}]
      set flops [lrange $ordered $first $last]

      # A chain that would end on a synchronizer's first stage ends on the
      # register before it instead, because scan_out must not carry a value
      # that can be metastable in capture.
      for {set end [expr {[llength $flops] - 1}]} {$end > 0} {incr end -1} {
        if {![scan_is_sync_first [lindex $flops $end] $clock_of]} {
          break
        }
      }
      if {$end < [llength $flops] - 1} {
        set moved [lrange $flops [expr {$end + 1}] end]
        set flops [concat [lrange $flops 0 [expr {$end - 1}]] $moved [list [lindex $flops $end]]]
        incr sync_first [llength $moved]
      }

      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set index 0
      foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
          $output connect $previous
        }
        incr index
      }

      # The port was tied low in the netlist. Its driver goes, and a buffer
      # from the last register drives it.
      set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          set still_used 0
          foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set still_used 1
            }
          }
          if {!$still_used} {
            odb::dbInst_destroy $driver
          }
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      lassign [[lindex $flops end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      puts $report "$chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
      incr chain
    }
  }
  close $report

  # Tie cells left without a load go too.
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  puts "scan: $chain chains stitched, $sync_first synchronizer first stages kept off chain ends"
}
