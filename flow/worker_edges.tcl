# ----------------------------------------------------------------------------
# worker_edges.tcl    Cells off the detailed router's first worker edges
# ----------------------------------------------------------------------------
#
# The detailed router's first iteration splits the block into workers of
# seven global-route cells. A pin that reaches a few nanometres across a
# worker's edge, with every access point on the far side, stops the router
# with DRT-1231 (run S: u_tracker.phase[11] and [12], 0.055 um into the box).
# Such cells move by one to six sites along their row into free space, and
# their nets lose their wires, so that the next detailed_route routes them
# again. A horizontal edge cannot be left by a move along the row, so only
# the vertical edges are cleared. Fillers must be out of the rows beforehand.

set worker_gcells 7
set worker_sliver 0.1

# Vertical edges of the first iteration's workers
proc worker_edges {} {
  global worker_gcells
  set grid [[ord::get_db_block] getGCellGrid]
  set edges {}
  set index 0
  foreach value [$grid getGridX] {
    if {$index % $worker_gcells == 0} {
      lappend edges $value
    }
    incr index
  }
  return $edges
}

# Pins of a cell at a given origin that a worker edge cuts with every access
# point on one side and less than the sliver limit of pin on the other
proc cut_pins {inst origin_x edges} {
  global worker_sliver
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {round($worker_sliver * $micron)}]
  set box [$inst getBBox]
  set shift [expr {$origin_x - [$box xMin]}]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    set points [$iterm getPrefAccessPoints]
    if {![llength $points]} {
      continue
    }
    set pin [$iterm getBBox]
    set low  [expr {[$pin xMin] + $shift}]
    set high [expr {[$pin xMax] + $shift}]
    set xs {}
    foreach point $points {
      lassign [$point getPoint] px py
      lappend xs [expr {$origin_x + $px}]
    }
    foreach edge $edges {
      if {$edge <= $low || $edge >= $high} {
        continue
      }
      set below [expr {[tcl::mathfunc::max {*}$xs] < $edge}]
      set above [expr {[tcl::mathfunc::min {*}$xs] > $edge}]
      if {($above && $edge - $low < $limit) || ($below && $high - $edge < $limit)} {
        lappend pins [$iterm getName]
      }
    }
  }
  return $pins
}

# Row occupancy, as sorted spans of each row's lower edge
proc row_spans {} {
  set spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $spans
}

proc span_free {spans y x0 x1 name} {
  if {![dict exists $spans $y]} {
    return 1
  }
  foreach span [dict get $spans $y] {
    lassign $span low high other
    if {$other ne $name && $low < $x1 && $high > $x0} {
      return 0
    }
  }
  return 1
}

proc row_at {y x0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return 1
    }
  }
  return 0
}

# Moves the cells and destroys their nets' wires inside an incremental
# global route. Returns the nets as a dict of name and net.
proc clear_worker_edges {label} {
  global min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  pin_access
  set edges [worker_edges]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set spans [row_spans]
  set cells {}
  set stuck {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    if {![llength [cut_pins $inst [$box xMin] $edges]]} {
      continue
    }
    set moved 0
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set x0 [expr {[$box xMin] + $step * $site_width}]
      set x1 [expr {[$box xMax] + $step * $site_width}]
      if {![row_at [$box yMin] $x0 $x1] || ![span_free $spans [$box yMin] $x0 $x1 [$inst getName]]} {
        continue
      }
      if {[llength [cut_pins $inst $x0 $edges]]} {
        continue
      }
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $step * $site_width}] $y
      $inst setPlacementStatus $status
      set kept {}
      foreach span [dict get $spans [$box yMin]] {
        if {[lindex $span 2] ne [$inst getName]} {
          lappend kept $span
        }
      }
      lappend kept [list $x0 $x1 [$inst getName]]
      dict set spans [$box yMin] $kept
      lappend cells $inst
      set moved 1
      break
    }
    if {!$moved} {
      lappend stuck [$inst getName]
    }
  }
  set nets [dict create]
  global_route -start_incremental
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
        dict set nets [$net getName] $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  puts "$label: [llength $cells] cells moved off worker edges, [llength $stuck] without room, [dict size $nets] nets to route"
  foreach name [lrange $stuck 0 19] {
    puts "$label: no room beside $name"
  }
  return $nets
}
