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

proc make_unit_fence {} {
  global fence_fanout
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
  set fence_x1 [expr {$west_edge - $halo}]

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

  set region [odb::dbRegion_create $block west_units]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] $fence_x1 [$core yMax]
  set group [odb::dbGroup_create $region west_units]

  set counts(west) 0
  set counts(ring) 0
  set counts(free) 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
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
  puts [format "unit fence: x up to %.2f um, %d west cells, %d ring cells, %d not reached" \
          [expr {double($fence_x1) / $micron}] $counts(west) $counts(ring) $counts(free)]
  if {$counts(west) == 0 || $counts(ring) == 0} {
    error "unit fence: a side has no cells"
  }
}

proc remove_unit_fence {} {
  set block [ord::get_db_block]
  set region [$block findRegion west_units]
  if {$region eq "NULL"} {
    error "unit fence: no region to remove"
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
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

set channel_max_density 20.0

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
  set widest [expr {int(100.0 * $micron)}]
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
}

proc remove_channel_limits {} {
  global channel_max_density
  set block [ord::get_db_block]
  set removed 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == $channel_max_density} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {$removed != 8} {
    error "channel limits: removed $removed blockages, expected 8"
  }
  puts "channel limits removed"
}
