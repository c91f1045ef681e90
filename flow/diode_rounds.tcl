# ----------------------------------------------------------------------------
# diode_rounds.tcl    Diodes for the nets over the antenna rule, in rounds
# ----------------------------------------------------------------------------
#
# Each pin over the rule gets one diode in the nearest free slot of its
# rows, no other cell moves, and only the nets that gained a diode are routed
# again, up to max_rounds rounds in the caller's session, where the router
# keeps its state and routes the changed nets only. The procedures for the
# pins, the slots and the route are those of flow/antenna_eco.tcl, copied
# here since a change to that file would redo the antenna stage and every
# stage after it. The caller has taken the fillers out and set reports and
# STAGE_LOG.

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_width  [$diode_master getWidth]
set reach        [expr {40 * $micron}]

proc violating_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "diode rounds: VIOLATED line outside a net and pin in $report"
      }
      dict set pins [list $net $pin] 1
    }
  }
  close $file
  return [dict keys $pins]
}

# A diode that abuts a cell can take the access point of its pin (DRT-1231
# on a flop's RESET_B in the first trial on run P), so a slot leaves one site
# free on each side: a gap of four sites or more in a row holds a diode one
# site in from its left end, and every further three sites another.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc free_slots {} {
  global block site_width row_height diode_width
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set slots [dict create]
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set edges {}
    if {[dict exists $taken $y]} {
      set edges [lsort -integer -index 0 [dict get $taken $y]]
    }
    set x [$box xMin]
    foreach edge [concat $edges [list [list [$box xMax] [$box xMax]]]] {
      lassign $edge x0 x1
      set x0 [expr {min($x0, [$box xMax])}]
      for {set slot [expr {$x + $site_width}]} {$slot + $diode_width + $site_width <= $x0} \
          {incr slot [expr {$diode_width + $site_width}]} {
        dict lappend slots $y [list $slot "${y}_$slot" [$row getOrient]]
        incr count
      }
      set x [expr {max($x, $x1)}]
    }
  }
  puts "diode rounds: $count free slots"
  return $slots
}

proc nearest_slot {px py} {
  global rows row_height reach used
  set best ""
  set best_distance $reach
  dict for {y slots} $rows {
    if {abs($y - $py) > 6 * $row_height} {
      continue
    }
    foreach slot $slots {
      lassign $slot x name orient
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance && ![info exists used($name)]} {
        set best [list $x $y $name $orient]
        set best_distance $distance
      }
    }
  }
  return $best
}

# The router can stop with DRT-1231 on a pin of a net that was not touched
# (a flop's RESET_B, twice on run P's database). That pin's cell then loses
# the wires of its nets too, and the route starts again. The pins are read
# from the part of the stage's log that the attempt wrote before it stopped.
proc route_changed {nets drc} {
  global block
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  for {set attempt 1} {1} {incr attempt} {
    set mark [file size $::env(STAGE_LOG)]
    if {![catch {detailed_route -output_drc $drc -droute_end_iter 24 -verbose 1} message]} {
      return
    }
    if {$attempt == 4 || ![string match *DRT-1231* $message]} {
      error "diode rounds: detailed_route stopped: $message"
    }
    set file [open $::env(STAGE_LOG)]
    seek $file $mark
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set cells {}
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "diode rounds: DRT-1231 on a pin that the log does not name ($pin)"
      }
      puts "diode rounds: DRT-1231 on $pin, its cell's nets lose their wires"
      lappend cells $inst
    }
    if {![llength $cells]} {
      error "diode rounds: DRT-1231 without a pin in the stage's log"
    }
    global_route -start_incremental
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
  }
}

proc diode_rounds {prefix max_rounds} {
  global block reports diode_master rows used
  array set used {}
  set index 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set count [check_antennas -report_file $reports/${prefix}_diodes_round$round.rpt]
    set targets [violating_pins $reports/${prefix}_diodes_round$round.rpt]
    puts "diode rounds: round $round, $count nets, [llength $targets] pins over the rule"
    if {![llength $targets]} {
      break
    }
    set rows [free_slots]
    array unset used
    set nets [dict create]
    set missed 0
    set placed 0
    foreach target $targets {
      lassign $target net_name pin_name
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "diode rounds: $pin_name not in the database"
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set slot [nearest_slot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$slot eq ""} {
        puts "diode rounds: no free slot within 40 um of $pin_name"
        incr missed
        continue
      }
      lassign $slot x y name orient
      set used($name) 1
      set diode [odb::dbInst_create $block $diode_master diode_${prefix}_$index]
      if {$diode eq "NULL"} {
        error "diode rounds: no new diode diode_${prefix}_$index (the name is taken)"
      }
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      [$diode findITerm DIODE] connect $net
      dict set nets [$net getName] $net
      incr index
      incr placed
    }
    puts "diode rounds: round $round, $placed diodes placed, $missed pins without a slot, [dict size $nets] nets to route"
    global_connect
    check_placement -verbose
    set start [clock seconds]
    route_changed $nets $reports/${prefix}_diodes_drc.rpt
    puts "diode rounds: round $round routed in [expr {[clock seconds] - $start}] s"
  }
  return [check_antennas -report_file $reports/${prefix}_diodes_after.rpt]
}
