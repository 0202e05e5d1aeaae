# KIT AND DESIGN
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
set top eqs_top

# LEVEL SETTINGS
# What differs between the levels of the block is set in a file for each.
if {![info exists ::env(PNR_LEVEL)]} {
  error "PNR_LEVEL names no level"
}
source [file dirname [info script]]/levels/$::env(PNR_LEVEL).tcl
set corners [expr {[info exists ::env(PNR_CORNERS)] ? $::env(PNR_CORNERS) : "ss"}]
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# MACRO LIST
# The kit ships fakeram7_256x256 beside the macros that we use. That shape was
# withdrawn by the memory release, so it is taken off the list here and its LEF
# and Liberty are never read; a netlist that still names it fails to link.
set kit_macros {}
foreach lef [glob $platform_dir/lef/fakeram*.lef] {
  lappend kit_macros [file rootname [file tail $lef]]
}
set kit_macros [lsearch -all -inline -not -exact $kit_macros fakeram7_256x256]
set design_macros {fakeram_256x128 fakeram7_256x32}
foreach macro $design_macros {
  if {[lsearch -exact $kit_macros $macro] < 0} {
    error "macro $macro is not in the kit's macro list"
  }
}
puts "macros read: $design_macros (fakeram7_256x256 withdrawn, not read)"

# LIBERTY BY CORNER
# LVT first, since the first library read names the flip-flops, then SLVT.
# The SRAM views are typical only and are read at every corner.
foreach corner {ss ff} {
  set corner_files($corner) {}
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend corner_files($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend corner_files($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_files($corner) {
      read_liberty -corner $corner $lib
    }
    foreach macro $design_macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
} else {
  foreach lib $corner_files($corners) {
    read_liberty $lib
  }
  foreach macro $design_macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# MACRO VIEWS
# In the kit's views of both memories, the M4 supply bars start 48 nm from the
# pin edge, so every pin that shares a track with a bar (67 of the 256x128's,
# 19 of the 256x32's) ends 24 nm short of it. The deck asks 40 nm between M4
# line ends, and sign-off counts the pins as metal. The flow reads copies in
# which the bars start at 72 nm, and the GDS is streamed from the same copies.
proc macro_view {macro folder} {
  set channel [open $::platform_dir/lef/$macro.lef]
  set lines [split [read $channel] \n]
  close $channel
  set supply 0
  set moved 0
  set view {}
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
      set supply 0
    } elseif {$supply && [regsub {^(\s*RECT) 0\.048 } $line {\1 0.072 } line]} {
      incr moved
    }
    lappend view $line
  }
  if {$moved == 0} {
    error "no M4 supply bar of $macro starts at 0.048"
  }
  set path $folder/$macro.lef
  set channel [open $path w]
  puts -nonewline $channel [join $view \n]
  close $channel
  puts "$macro: $moved supply bars start at 0.072 in $path"
  return $path
}

# LAYOUT VIEWS
# A later stage starts from the database of the stage before it.
if {[info exists ::env(PNR_DB)]} {
  read_db $::env(PNR_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $design_macros {
    read_lef [macro_view $macro $::env(RESULTS)]
  }
  read_verilog $netlist
  link_design $top
}

# CONSTRAINTS
# A name in the constraints that matches nothing, or an exception with an
# empty list, stops the flow: such a line would silently time less.
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::sdc_file }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing).*$} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
}
read_constraints

# Once the tree is built, the constraints are read again so that the port
# delays count from the registers' mean clock arrival at each corner.
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# MODE PORTS
# The constraints hold scan_en and test_mode at their functional values, which
# leaves their trees without slew in the timer. They still switch when the mode
# changes, so electrical repair and its reports free them for the call.
set mode_ports {scan_en 0 test_mode 0}
proc with_mode_ports_free {script} {
  foreach {port value} $::mode_ports {
    unset_case_analysis [get_ports $port]
  }
  set code [catch {uplevel 1 $script} result options]
  foreach {port value} $::mode_ports {
    set_case_analysis $value [get_ports $port]
  }
  return -options $options $result
}

# PARASITICS
# The kit gives M8 and M9 no resistance, which stops the drop analysis of a grid
# that reaches them. The values are those of the extraction rules.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# ROUTER HOOKS
# Settings and steps that only the installed router has are kept apart, so
# that the flow still runs without them. The hooks also load the extraction
# rules, so that wire estimates foretell the extracted wires. Without them the
# clock tree was balanced on wire values that global routing then raised by up
# to 55 ps on the long branches.
set cts_extra_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# ROUTING LAYERS
# Signals stay on M7 and below, so M8 and M9 carry only the grid. The floorplan
# sets these once its tracks exist.
set signal_layers M2-M7
set clock_layers M4-M7
if {[info exists ::env(PNR_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICG*}

# REGIONS
# Buffers that placement's repair adds belong to no group, and legalization
# moves such cells out of every region. Before each legalization in placement,
# every new cell joins the group of the region in which it stands.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM FIXED COVER LOCKED}} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_regions: $joined cells joined the group of their region"
  return $joined
}

# After placement the regions are removed, and their boxes are kept as
# properties of the block for the reports.
proc release_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    odb::dbStringProperty_create $block "region_[$region getName]" $boxes
  }
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

