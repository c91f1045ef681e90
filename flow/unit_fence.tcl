# ----------------------------------------------------------------------------
# unit_fence.tcl    West column fence for global placement
# ----------------------------------------------------------------------------
#
# The plan puts the receive chain, estimator, tracker, register file, chirp
# control and clock control in the west column, and the butterfly engine and
# the frame buffer's bank logic in the ring. Without a guide the placer drew
# the decimator's transposed chain from the west column across the west macro
# column into the centre slot (run I: 9,847 um2 of its flops in the centre and
# 8,641 um2 in the channels), and its operand and accumulator buses then had
# to cross the macro column through the 60 um channels.
#
# The netlist is flat, so only the flops keep their unit's name. Each other
# cell takes the unit of the nearest named cell across nets of at most
# fence_fanout pins, in a breadth-first search from all named cells at once;
# the macros count as ring cells. A port buffer takes the side of its port.
# The west cells then form a group in an exclusive region over the west
# column, so that ring cells stay out of it too. The region serves global
# placement only: remove_unit_fence takes it off again before any repair,
# so that buffers added later are legalized where they are made.

set fence_fanout 32
set ring_units {u_fft_engine u_frame_buffer}

# The fence ends this far west of the west macro column (ring.py's
# WEST_CHANNEL), so that the column's write ports keep a channel of ring cells.
set west_channel 70.0

# The core clock's mux, its root gate and the clock controller's flops on the
# ungated clock sit in a box under the clk_core pin in the north channel, so
# that the tree starts at the port. An exclusive region for them made global
# placement diverge (GPL-0304), so they are packed and fixed instead. Flops of
# other units on the ungated clock are left to the placer: packed in the box
# too (runs P and Q), the capture unit's run-state registers stood 2.5 mm from
# the sample counter that they feed, which gave sign-off's worst setup path
# (run Q: -0.389 ns into sample_index, through three wire buffers), and the
# cycle counter and the top's status flops 0.6 to 2 mm from their loads.
set clock_root_width  210.0
set clock_root_height 100.0
set clock_root_mux    u_clock_ctrl.u_mux_core.u_cell

proc fence_unit_of {name} {
  global ring_units
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return [expr {$unit in $ring_units ? "ring" : "west"}]
  }
  # A synthesized or added cell: _123_, place12, input5 and the like
  if {[regexp {^(_[0-9]+_|[a-z]+[0-9]+)$} $name]} {
    return ""
  }
  # Output registers of a unit take the name of the top-level net that they
  # drive. Those of the engine and the frame buffer are ring cells; the
  # rest (configuration, coefficients, samples, estimates, results) are west.
  if {[regexp {^(engine_|peak_bin|buffer_miss|capture_busy|window_complete|frame_ready)} $name]} {
    return ring
  }
  return west
}

# The cells of the clock root: the core clock mux and the loads of its output
# in its own unit (u_clock_ctrl.)
proc clock_root_cells {} {
  global clock_root_mux
  set block [ord::get_db_block]
  set mux [$block findInst $clock_root_mux]
  if {$mux eq "NULL"} {
    error "clock root: no cell $clock_root_mux"
  }
  set unit [string range $clock_root_mux 0 [string first . $clock_root_mux]]
  set cells [list $mux]
  foreach iterm [$mux getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $mux && [string first $unit [$inst getName]] == 0} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc make_unit_fence {} {
  global fence_fanout west_channel clock_root_width clock_root_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  set west_edge [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    }
  }
  set micron [$block getDbUnitsPerMicron]
  set halo [expr {int(5.0 * $micron)}]
  set fence_x1 [expr {$west_edge - int($west_channel * $micron)}]

  # Clock root box under the clk_core pin, on the north edge
  set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_x0 [expr {$pin_x - int($clock_root_width * $micron / 2)}]
  set root_x1 [expr {$pin_x + int($clock_root_width * $micron / 2)}]
  set root_y1 [$core yMax]
  set root_y0 [expr {$root_y1 - int($clock_root_height * $micron)}]

  # Sources: named cells and macros
  array set side {}
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set side($inst) ring
      lappend queue $inst
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set unit [fence_unit_of [$inst getName]]
    if {$unit ne ""} {
      set side($inst) $unit
      lappend queue $inst
    }
  }

  # Port buffers follow their port
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set inside 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMax] <= $fence_x1} {
          set inside 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![info exists side($inst)] && [[$inst getMaster] getType] eq "CORE"} {
        set side($inst) [expr {$inside ? "west" : "ring"}]
        lappend queue $inst
      }
    }
  }

  # Breadth-first search over nets of at most fence_fanout pins
  set head 0
  while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] > $fence_fanout} {
        continue
      }
      foreach other $iterms {
        set next [$other getInst]
        if {![info exists side($next)] && [[$next getMaster] getType] eq "CORE"} {
          set side($next) $side($inst)
          lappend queue $next
        }
      }
    }
  }

  # The clock root's cells are packed into the rows of the box and fixed for
  # global placement, which then draws their logic towards them. Tap cells
  # and every other fixed cell keep their sites.
  set site [expr {int(0.46 * $micron)}]
  set row_height [expr {int(2.72 * $micron)}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      if {[$box xMax] > $root_x0 && [$box xMin] < $root_x1 && [$box yMax] > $root_y0 && [$box yMin] < $root_y1} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $root_y0 && [$box yMax] <= $root_y1 && [$box xMin] < $root_x1 && [$box xMax] > $root_x0} {
      lappend rows [list [$box yMin] [expr {max([$box xMin], $root_x0)}] [expr {min([$box xMax], $root_x1)}] \
                      [$row getOrient]]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set root_cells 0
  set cells [clock_root_cells]
  set next 0
  foreach row $rows {
    lassign $row y x0 x1 orient
    set x [expr {$x0 + ($site - ($x0 - [$core xMin]) % $site) % $site}]
    while {$next < [llength $cells]} {
      set inst [lindex $cells $next]
      set width [[$inst getMaster] getWidth]
      set blocked 0
      foreach box $fixed {
        lassign $box bx0 by0 bx1 by1
        if {$by0 <= $y && $by1 > $y && $bx1 > $x && $bx0 < $x + $width + 2 * $site} {
          set blocked $bx1
        }
      }
      if {$blocked} {
        set x [expr {$blocked + ($site - ($blocked - [$core xMin]) % $site) % $site}]
        continue
      }
      if {$x + $width > $x1} {
        break
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set in_root($inst) 1
      incr root_cells
      incr next
      set x [expr {$x + $width + 2 * $site}]
    }
  }
  if {$next < [llength $cells]} {
    error "clock root: [expr {[llength $cells] - $next}] cells do not fit the box"
  }

  set region [odb::dbRegion_create $block west_units]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] $fence_x1 [$core yMax]
  set group [odb::dbGroup_create $region west_units]

  set counts(west) 0
  set counts(ring) 0
  set counts(free) 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed] || [info exists in_root($inst)]} {
      continue
    }
    if {![info exists side($inst)]} {
      incr counts(free)
    } elseif {$side($inst) eq "west"} {
      $group addInst $inst
      incr counts(west)
    } else {
      incr counts(ring)
    }
  }
  puts [format "unit fence: x up to %.2f um, %d west cells, %d ring cells, %d not reached, %d in the clock root" \
          [expr {double($fence_x1) / $micron}] $counts(west) $counts(ring) $counts(free) $root_cells]
  if {$counts(west) == 0 || $counts(ring) == 0} {
    error "unit fence: a side has no cells"
  }
}

proc remove_unit_fence {} {
  set block [ord::get_db_block]
  foreach inst [clock_root_cells] {
    $inst setPlacementStatus PLACED
  }
  foreach name {west_units} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      error "unit fence: no region $name to remove"
    }
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "unit fence removed"
}

# ----------------------------------------------------------------------------
# Channel density limits
# ----------------------------------------------------------------------------
#
# In run J the placer filled the channel between the two lower macros of the
# west column with the engine's tag, bin and read-address registers: 968
# cells at 50% cell density in a 60 um channel that also takes bank 0's read
# port and bank 1's write port, with only met4 and met5 free over the macros
# beside it. 734 of the 1,168 nets with global routes through that channel had
# all their pins inside it, and the channel ended global routing with most of
# the 1,575 overflow. Each channel between two macros of one column or one row
# therefore gets a partial placement blockage for global placement, which lets
# cells fill channel_max_density percent of its sites; the centre slot beside
# those channels was 35% full. The limits are taken off with the fence, since
# the detailed placer treats any blockage that is not soft as a full one.

set channel_max_density 30.0
set west_channel_max_density 30.0

proc macro_channels {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set micron [$block getDbUnitsPerMicron]
  set widest [expr {int(150.0 * $micron)}]
  set channels {}
  foreach a $macros {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $macros {
      lassign $b bx0 by0 bx1 by1
      # b above a, same column
      if {$ax0 == $bx0 && $ax1 == $bx1 && $by0 > $ay1 && $by0 - $ay1 <= $widest} {
        lappend channels [list $ax0 $ay1 $ax1 $by0]
      }
      # b east of a, same row
      if {$ay0 == $by0 && $ay1 == $by1 && $bx0 > $ax1 && $bx0 - $ax1 <= $widest} {
        lappend channels [list $ax1 $ay0 $bx0 $ay1]
      }
    }
  }
  return $channels
}

proc make_channel_limits {} {
  global channel_max_density
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  foreach box [macro_channels] {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $channel_max_density
    incr count
    puts [format "channel limit %.0f%%: (%.2f %.2f) (%.2f %.2f) um" $channel_max_density \
            [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
            [expr {double($x1) / $micron}] [expr {double($y1) / $micron}]]
  }
  if {$count != 8} {
    error "channel limits: $count channels between macros, the ring has 8"
  }

  # The west channel, between the fence and the west macro column
  global west_channel west_channel_max_density
  set core [$block getCoreArea]
  set west_edge [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    }
  }
  set blockage [odb::dbBlockage_create $block [expr {$west_edge - int($west_channel * $micron)}] [$core yMin] \
                  $west_edge [$core yMax]]
  $blockage setMaxDensity $west_channel_max_density
  puts [format "west channel limit %.0f%%" $west_channel_max_density]
}

proc remove_channel_limits {} {
  global channel_max_density
  set block [ord::get_db_block]
  set removed 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] in [list $channel_max_density $::west_channel_max_density]} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {$removed != 9} {
    error "channel limits: removed $removed blockages, expected 9"
  }
  puts "channel limits removed"
}
