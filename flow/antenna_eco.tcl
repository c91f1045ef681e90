# ----------------------------------------------------------------------------
# antenna_eco.tcl    Diodes in filler slots for the last antenna nets
# ----------------------------------------------------------------------------
#
# repair_antennas legalizes its diodes by moving their neighbours, so a second
# round after the repair round's detailed route broke the kept wires (run N:
# 122 router violations after 20 iterations) or, routed from nothing, did not
# converge either (163 after 15). Here each gate pin that breaks the rule gets
# one diode in the nearest filler slot, no other cell moves, and only the
# nets that gained a diode lose their wires and are routed again.

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_db $out/5_4_eco.odb
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_width  [$diode_master getWidth]
set reach        [expr {40 * $micron}]

proc stage_time {label start} {
  puts [format "%s: %d s" $label [expr {[clock seconds] - $start}]]
}

# ----------------------------------------------------------------------------
# Pins over the rule
# ----------------------------------------------------------------------------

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
        error "antenna eco: VIOLATED line outside a net and pin in $report"
      }
      dict set pins [list $net $pin] 1
    }
  }
  close $file
  return [dict keys $pins]
}

set before [check_antennas -report_file $reports/5_4_antenna_before.rpt]
set targets [violating_pins $reports/5_4_antenna_before.rpt]
puts "antenna eco: $before nets, [llength $targets] pins over the rule"

# ----------------------------------------------------------------------------
# Filler slots
# ----------------------------------------------------------------------------

# A diode that abuts a cell can take the access point of its pin (DRT-1231
# on a flop's RESET_B in the first trial on run P), so a slot is a filler of
# four sites or more, and the diode stands one site in from its left edge.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" || [$master getWidth] < $diode_width + 2 * $site_width} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend rows $y [list [expr {$x + $site_width}] [$inst getName] [$inst getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

array set used {}
set placements {}
set missed 0
foreach target $targets {
  lassign $target net_name pin_name
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "antenna eco: $pin_name or $net_name not in the database"
  }
  set box [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getBBox]
  set slot [nearest_slot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$slot eq ""} {
    puts "antenna eco: no filler slot within 40 um of $pin_name"
    incr missed
    continue
  }
  set used([lindex $slot 2]) 1
  lappend placements [concat $slot [list $net]]
}

remove_fillers
set nets [dict create]
set index 0
foreach placement $placements {
  lassign $placement x y filler orient net
  set diode [odb::dbInst_create $block $diode_master antenna_eco_$index]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  [$diode findITerm DIODE] connect $net
  dict set nets [$net getName] $net
  incr index
}
puts "antenna eco: $index diodes placed, $missed pins without a slot, on [dict size $nets] nets"
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set start [clock seconds]
global_route -start_incremental
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# The router can stop with DRT-1231 on a pin of a net that was not touched
# (a flop's RESET_B in the trial on run P). That pin's cell then loses the
# wires of its nets too, and the route starts again. The pin is read from
# the stage's log, which the router writes before it stops.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/5_4_antenna_drc.rpt -droute_end_iter 24 -verbose 1} message]} {
    break
  }
  if {$attempt == 4 || ![string match *DRT-1231* $message]} {
    error "antenna eco: detailed_route stopped: $message"
  }
  set file [open $::env(STAGE_LOG)]
  set pin ""
  foreach line [split [read $file] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $file
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna eco: DRT-1231 on a pin that the log does not name ($pin)"
  }
  puts "antenna eco: DRT-1231 on $pin, its cell's nets lose their wires"
  global_route -start_incremental
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
}
stage_time "antenna eco routing" $start

set after [check_antennas -report_file $reports/5_4_antenna_after.rpt]
puts "antenna eco: $after nets over the rule after the diodes"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
write_stage 5_4_antenna
