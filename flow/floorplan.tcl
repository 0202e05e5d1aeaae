set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
set results $::env(RESULTS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# HUB MEMBERS
# Synthesis flattens the design and names only registers by their module. The
# hub is therefore its registers and link macros, together with every gate
# whose outputs reach nothing else.
set hub_registers [get_cells -quiet -filter "is_sequential" {u_qmgr.* u_sched.* u_shaper.*}]
set link_cells [get_cells {u_buffer.g_bank*.u_link.u_macro}]
if {[llength $hub_registers] == 0} {
  error "no registers of u_qmgr, u_sched or u_shaper found"
}
set hub_ends [get_pins -of_objects [concat $hub_registers $link_cells] -filter "direction == input"]
set endpoint_cells [get_cells -filter "is_sequential || is_macro"]
set other_cells {}
foreach cell $endpoint_cells {
  if {![regexp {^(u_qmgr|u_sched|u_shaper)\.|\.u_link\.u_macro$} [get_full_name $cell]]} {
    lappend other_cells $cell
  }
}
set other_ends [concat [get_pins -of_objects $other_cells -filter "direction == input"] [all_outputs]]
set shared {}
foreach cell [get_fanin -to $other_ends -only_cells] {
  dict set shared [get_full_name $cell] 1
}
set hub_members {}
foreach cell [concat $hub_registers [get_fanin -to $hub_ends -only_cells]] {
  set name [get_full_name $cell]
  if {$name eq "" || [dict exists $hub_members $name]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(u_qmgr|u_sched|u_shaper)\.} $name]} {
    if {[dict exists $shared $name] || [regexp {^(DFF|SDF|ICG)} $master_name]} {
      continue
    }
  }
  dict set hub_members $name [$inst getName]
}

# AREA FROM THE NETLIST
# Registers count at the area of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
set hub_area 0.0
array set thru_area {u_thru_lo 0.0 u_thru_hi 0.0}
array set thru_insts {u_thru_lo {} u_thru_hi {}}
set hub_insts [dict values $hub_members]
set hub_set {}
foreach name $hub_insts {
  dict set hub_set $name 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set area [master_area [$db findMaster $twin]]
  } else {
    set area [master_area $master]
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[dict exists $hub_set $name]} {
    set hub_area [expr {$hub_area + $area}]
  }
  if {[regexp {^(u_thru_lo|u_thru_hi)\.} $name -> stage]} {
    set thru_area($stage) [expr {$thru_area($stage) + $area}]
    lappend thru_insts($stage) $name
  }
}

# FIXED SIZES
set site_w 0.054
set row_h 0.27
set step 2.16                    ;# common multiple of the row height and the M4 and M5 pitches
set margin $step                 ;# die edge to core
set target_util 0.52
set aspect 1.6
set halo 1.0                     ;# keep-out around every macro
set channel 16.2                 ;# a 14 um row between two halos, with room for the site grid
# Macros that stand back to back keep two sites apart. Snapped to the site
# grid alone, they came 10 to 20 nm apart, which breaks the 72 nm spacing of
# wide M4 between one macro's supply bars and the other's obstruction.
set back_gap [expr {2 * $site_w}]
set fence_fill 0.5
set tap_master TAPCELL_ASAP7_75t_L

set data_master [$db findMaster fakeram_256x128]
set link_master [$db findMaster fakeram7_256x32]
set data_w [expr {double([$data_master getWidth]) / $dbu}]
set data_h [expr {double([$data_master getHeight]) / $dbu}]
set link_w [expr {double([$link_master getWidth]) / $dbu}]
set link_h [expr {double([$link_master getHeight]) / $dbu}]
set group_w [expr {2 * $data_w + $channel + $back_gap}]
set link_row_w [expr {2 * (2 * $link_w + $channel) + $back_gap}]
set link_room [expr {4 * ($link_w + 2 * $halo) * ($link_h + 2 * $halo)}]
set fence_room [expr {($thru_area(u_thru_lo) + $thru_area(u_thru_hi)) / $fence_fill}]
set hub_need [expr {$hub_area / $hub_fill + $link_room + $fence_room}]

# MACROS BY NAME
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d)\\?\]\.g_slice\\?\[(\d)\\?\]\.u_data\.u_macro$} $name -> bank slice]} {
    set data_macro($bank,$slice) $inst
  } elseif {[regexp {g_bank\\?\[(\d)\\?\]\.u_link\.u_macro$} $name -> bank]} {
    set link_macro($bank) $inst
  }
}
if {[array size data_macro] != 16 || [array size link_macro] != 4} {
  error "expected 16 data and 4 link macros, found [array size data_macro] and [array size link_macro]"
}

proc snap_up {value origin grid} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}
proc snap_near {value origin grid} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# OUTLINE, MACROS AND TAPS
# The first pass sizes the core without taps, counts the taps that it gets,
# and the second pass sizes it again with them.
set tap_area 0.0
foreach pass {1 2} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }

  # The die, core plus margins, is aspect times as wide as it is tall.
  set core_area [expr {($cell_area + $tap_area + $macro_area) / $target_util}]
  set linear [expr {2 * $margin * ($aspect - 1)}]
  set core_h [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}]
  set core_h [expr {round($core_h / $step) * $step}]
  set core_w [expr {round($core_area / $core_h / $site_w) * $site_w}]
  set core_x0 $margin
  set core_y0 $margin
  set core_x1 [expr {$core_x0 + $core_w}]
  set core_y1 [expr {$core_y0 + $core_h}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
  source $platform_dir/openRoad/make_tracks.tcl

  # Bands west to east: west band, slices 0 and 1, corridor, slices 2 and 3,
  # east band. The corridor holds the link macros and is widened until the
  # hub fits from 20% to 80% of the height, leaving at least one channel
  # width east and two west. Past that the hub region grows taller instead.
  # What is left goes two thirds west, where the ingress, mapper, writer and
  # APB sit.
  set free_w [expr {$core_w - 4 * $group_w}]
  set corridor_max [expr {$free_w - 3 * $channel}]
  set corridor_w [expr {max($link_row_w, $hub_need / (0.6 * $core_h))}]
  set corridor_w [expr {min($corridor_w, $corridor_max)}]
  if {$corridor_w < $link_row_w} {
    error "core of $core_w um leaves no room for the corridor"
  }
  set hub_h [expr {min($core_h, max(0.6 * $core_h, $hub_need / $corridor_w))}]
  set west_w [expr {($free_w - $corridor_w) * 2.0 / 3.0}]

  # Columns are laid out west to east, each on the site grid and never closer
  # than planned to the one before it.
  set x [snap_up [expr {$core_x0 + $west_w}] $core_x0 $site_w]
  for {set slice 0} {$slice < 4} {incr slice} {
    if {$slice == 2} {
      # Link macros in two mirrored pairs whose pins face a channel each:
      # banks 0 and 1 share one, 2 and 3 the other. The row sits in the middle
      # of the corridor.
      set corridor_x1 [snap_up [expr {$corridor_x0 + $corridor_w}] $core_x0 $site_w]
      set x [snap_up [expr {$corridor_x0 + ($corridor_w - $link_row_w) / 2}] $core_x0 $site_w]
      for {set bank 0} {$bank < 4} {incr bank} {
        set link_x($bank) $x
        set gap [expr {$bank % 2 == 0 ? $channel : $back_gap}]
        set x [snap_up [expr {$x + $link_w + $gap}] $core_x0 $site_w]
      }
      set x [expr {max($x, $corridor_x1)}]
      set corridor_x1 $x
    }
    set left_x($slice) $x
    set right_x($slice) [snap_up [expr {$x + $data_w + $channel}] $core_x0 $site_w]
    set x [snap_up [expr {$right_x($slice) + $data_w + $back_gap}] $core_x0 $site_w]
    if {$slice == 1} {
      set corridor_x0 $x
    }
  }
  set east_w [expr {$core_x1 - $x}]
  if {$east_w < $channel - 0.5} {
    error "core of $core_w um leaves an east band of [format %.1f $east_w] um"
  }

  # Data macros: banks 0 and 1 at the bottom edge, 2 and 3 at the top edge.
  # The left column is mirrored so that the pins of both face the channel.
  for {set slice 0} {$slice < 4} {incr slice} {
    for {set bank 0} {$bank < 4} {incr bank} {
      if {$bank % 2 == 0} {
        set x $left_x($slice)
        set orient MY
      } else {
        set x $right_x($slice)
        set orient R0
      }
      if {$bank < 2} {
        set y $core_y0
      } else {
        set y [expr {$core_y1 - $data_h}]
      }
      place_macro -macro_name [$data_macro($bank,$slice) getName] -location [list $x $y] -orientation $orient -exact
    }
  }

  # Link macros at the centre of the core height.
  set link_y [snap_near [expr {$core_y0 + ($core_h - $link_h) / 2}] 0 0.048]
  for {set bank 0} {$bank < 4} {incr bank} {
    set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$link_macro($bank) getName] -location [list $link_x($bank) $link_y] -orientation $orient -exact
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }

  # Rows are cut one halo around each macro, and pieces under 14 um are
  # dropped, because the tap placer leaves them without taps.
  tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
  }
  puts [format "floorplan pass %d: core %.3f x %.3f um, corridor %.2f um, taps %.1f um2" \
    $pass $core_w $core_h [expr {$corridor_x1 - $corridor_x0}] $tap_area]
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLIP-FLOPS
# The swap makes new instances, so it comes before they join their regions.
scan_swap_flops

# PASS-THROUGH FENCES
# Each stage gets a band across the corridor at one and two thirds of the
# core height, filled to half by its cells.
proc make_region {name type boxes inst_names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst_name $inst_names {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "region $name: no instance $inst_name"
    }
    $group addInst $inst
  }
}

set fence_x0 [expr {$corridor_x0 + $halo}]
set fence_x1 [expr {$corridor_x1 - $halo}]
foreach stage {u_thru_lo u_thru_hi} share {1 2} {
  set height [expr {ceil($thru_area($stage) / $fence_fill / ($fence_x1 - $fence_x0) / $row_h) * $row_h}]
  set centre [expr {$core_y0 + $core_h * $share / 3.0}]
  set y0 [snap_near [expr {$centre - $height / 2}] $core_y0 $row_h]
  set fence($stage) [list $fence_x0 $y0 $fence_x1 [expr {$y0 + $height}]]
  make_region $stage EXCLUSIVE [list $fence($stage)] $thru_insts($stage)
  puts [format "fence %s: %.2f %.2f %.2f %.2f, %d cells" $stage {*}$fence($stage) [llength $thru_insts($stage)]]
}

# HUB REGION
# The queue manager, scheduler and shapers fill the corridor around the link
# macros, less the two fences.
set hub_y0 [snap_near [expr {$core_y0 + ($core_h - $hub_h) / 2}] $core_y0 $row_h]
set hub_y1 [snap_near [expr {$core_y0 + ($core_h + $hub_h) / 2}] $core_y0 $row_h]
set hub_boxes [list \
  [list $corridor_x0 $hub_y0 $corridor_x1 [lindex $fence(u_thru_lo) 1]] \
  [list $corridor_x0 [lindex $fence(u_thru_lo) 3] $corridor_x1 [lindex $fence(u_thru_hi) 1]] \
  [list $corridor_x0 [lindex $fence(u_thru_hi) 3] $corridor_x1 $hub_y1]]
make_region hub INCLUSIVE $hub_boxes $hub_insts

set hub_room [expr {-$link_room}]
foreach box $hub_boxes {
  lassign $box x0 y0 x1 y1
  set hub_room [expr {$hub_room + ($x1 - $x0) * ($y1 - $y0)}]
}
set hub_density [expr {$hub_area / $hub_room}]
puts [format "hub: %d cells, %.0f um2 in %.0f um2 of rows, density %.2f" [llength $hub_insts] $hub_area $hub_room $hub_density]
if {$hub_density > 0.85} {
  error "hub region too small for its cells"
}

# POWER GRID
source $flow_dir/pdn.tcl

# PINS
# The pass-through bus crosses the middle of the corridor. Bit i has its south
# and north pins on one M5 track, on every second track that keeps one pitch
# clear of the grid's M5 straps.
set m5 [[$db getTech] findLayer M5]
set m5_pitch 0.048
set m5_offset 0.012
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire getDY] > [$wire getDX]} {
        lappend strap_spans [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}]]
      }
    }
  }
}
set free_tracks {}
set track [expr {int(ceil(($corridor_x0 - $m5_offset) / $m5_pitch))}]
for {set x [expr {$m5_offset + $track * $m5_pitch}]} {$x <= $corridor_x1} {set x [expr {$m5_offset + $track * $m5_pitch}]} {
  set clear 1
  foreach span $strap_spans {
    if {$x > [lindex $span 0] - $m5_pitch && $x < [lindex $span 1] + $m5_pitch} {
      set clear 0
    }
  }
  if {$clear} {
    lappend free_tracks $x
    incr track 2
  } else {
    incr track
  }
}
set bus_width 576
set spare [expr {[llength $free_tracks] - $bus_width}]
if {$spare < 0} {
  error "corridor holds [llength $free_tracks] of $bus_width pass-through tracks"
}
set bus_x [lrange $free_tracks [expr {$spare / 2}] [expr {$spare / 2 + $bus_width - 1}]]
set die_y1 [expr {$core_y1 + $margin}]
suppress_message PPL 70
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set x [lindex $bus_x $bit]
  place_pin -pin_name "thru_in\[$bit\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "thru_out\[$bit\]" -layer M5 -location [list $x $die_y1] -force_to_die_boundary
}
puts [format "pass-through pins: x %.3f to %.3f um" [lindex $bus_x 0] [lindex $bus_x end]]

set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(in_|apb_|scan_|clk$|rst_n$|pclk$|presetn$|test_mode$)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^(eg_|fc_)} $name]} {
    lappend east_pins $name
  } elseif {![regexp {^thru_(in|out)\[} $name]} {
    error "port $name has no side"
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 5

# REPORT
set std_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set std_area [expr {$std_area + [master_area [$inst getMaster]]}]
  }
}
set util [expr {100.0 * ($std_area + $macro_area) / ($core_w * $core_h)}]
# Queue count: the per-queue register groups of the configuration registers.
set queue_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.g_queue\\?\[(\d+)\\?\]\.} [$inst getName] -> queue]} {
    dict set queue_groups $queue 1
  }
}
set report [open $results/floorplan.rpt w]
puts $report [format "queues %d" [dict size $queue_groups]]
puts $report [format "die_um %.3f %.3f" [expr {$core_w + 2 * $margin}] [expr {$core_h + 2 * $margin}]]
puts $report [format "core_um %.3f %.3f" $core_w $core_h]
puts $report [format "cell_area_um2 %.1f" [expr {$std_area - $tap_area}]]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $util]
puts $report [format "west_band_um %.2f" [expr {$left_x(0) - $core_x0}]]
puts $report [format "east_band_um %.2f" $east_w]
puts $report [format "corridor_um %.3f %.3f" $corridor_x0 $corridor_x1]
puts $report [format "central_band_um %.2f" [expr {$core_h - 2 * $data_h}]]
puts $report [format "hub_region_um %.2f %.2f %.2f %.2f" $corridor_x0 $hub_y0 $corridor_x1 $hub_y1]
puts $report [format "hub_cells %d" [llength $hub_insts]]
puts $report [format "hub_cell_area_um2 %.1f" $hub_area]
puts $report [format "hub_density %.2f" $hub_density]
foreach stage {u_thru_lo u_thru_hi} {
  puts $report [format "fence_%s_um %.2f %.2f %.2f %.2f" $stage {*}$fence($stage)]
}
puts $report [format "thru_pin_pitch_um %.3f" [expr {([lindex $bus_x end] - [lindex $bus_x 0]) / ($bus_width - 1)}]]
close $report
puts [format "utilization %.2f%%" $util]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
exit
