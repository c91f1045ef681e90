# ----------------------------------------------------------------------------
# antenna_eco.tcl    Last repair on the routes, and diodes for antenna nets
# ----------------------------------------------------------------------------
#
# repair_antennas legalizes its diodes by moving their neighbours, so a second
# round after the repair round's detailed route broke the kept wires (run N:
# 122 router violations after 20 iterations) or, routed from nothing, did not
# converge either (163 after 15). Here each gate pin that breaks the rule gets
# one diode in the nearest free slot of its row, no other cell moves, and only
# the nets that gained a diode lose their wires and are routed again.
#
# The first detailed_route of a session routes every net again: in run P the
# stage's single round took 116 nets to 72, of which 40 were new, with ratios
# of 4 to 81% of the limit before it, so a margin cannot foresee them. The
# rounds therefore stay in one session, where the router keeps its state and
# a later round routes the changed nets only: up to four rounds, each on the
# pins that the previous one left over the rule (on run P's repair round, 6
# threads: 116 nets, then 85 after the first round's full route of 1,929 s,
# 33 after the second round's route of 317 s and 29 after the third's of 355
# s). Before the first round, SRAM inputs fed from afar get a buffer beside
# the pin, and cells whose pins a first-iteration worker edge cuts move off
# it (worker_edges.tcl); the second round also repairs slew, load and setup on the
# extracted routes, and a fifth round repairs setup once more where the
# routes of the second to fourth rounds broke it (run Q: +0.021 ns estimated
# after the second round's repair, -0.389 ns in sign-off); a sixth takes the
# last diodes.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/worker_edges.tcl

read_physical_views
read_corner_views
read_db $out/5_4_eco.odb
read_built_constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
set_parasitics_model
restrict_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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

# ----------------------------------------------------------------------------
# Free slots
# ----------------------------------------------------------------------------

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
  puts "antenna eco: $count free slots"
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

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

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
      error "antenna eco: detailed_route stopped: $message"
    }
    set file [open $::env(STAGE_LOG)]
    seek $file $mark
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set cells {}
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "antenna eco: DRT-1231 on a pin that the log does not name ($pin)"
      }
      puts "antenna eco: DRT-1231 on $pin, its cell's nets lose their wires"
      lappend cells $inst
    }
    if {![llength $cells]} {
      error "antenna eco: DRT-1231 without a pin in the stage's log"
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

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

# The repair round sizes and buffers on the routes before its own, and its
# route of the whole block moves every wire: in run P it met +0.036 ns on
# the old routes and sign-off read -0.143 ns, with 58 pins over the slew
# limit. After the first round here the routes stay, so slew, load and setup
# are repaired once more on their extraction, and only the nets on changed
# cells are routed again, with the next round's diodes.
#
# The repair only resizes cells. The router's later rounds route the nets
# that it knew at its first round: in run Q, whose repair here also buffered,
# the 16 nets of its new buffers and hold buffers were left without wires, and
# the views' SPEF check found them. A new net is therefore an error here, and
# hold is left to the repair round.

# The next drive strength of a cell's family, or "" at the largest
proc stronger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet */${base}_*] {
    if {[regexp {_([0-9]+)$} [$cell name] -> n] && [$cell name] eq "${base}_$n"
        && $n > $size && ($best eq "" || $n < $best_size)} {
      set best [$cell name]
      set best_size $n
    }
  }
  return $best
}

# Pins over the slew or load limit, by the timer's report
proc limit_violators {} {
  set pins {}
  set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators; sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Each net with a pin over the limit, less a margin of 30%, gets its driver
# one drive strength larger, for up to four passes.
proc upsize_drivers {} {
  global block
  set_max_transition 0.7 [current_design]
  set resized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers [dict create]
    foreach name [limit_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] 1
      }
    }
    set count 0
    foreach inst_name [dict keys $drivers] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst isFixed]} {
        continue
      }
      set cell [stronger_cell [[$inst getMaster] getName]]
      if {$cell ne ""} {
        replace_cell $inst_name $cell
        incr count
      }
    }
    puts "antenna eco: slew and load pass $pass, [dict size $drivers] drivers, $count resized"
    incr resized $count
    if {$count == 0} {
      break
    }
  }
  set_max_transition 1.0 [current_design]
  return $resized
}

# The net on each pin of a cell, in the master's pin order
proc pin_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend names [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $names
}

# mode "full": slew and load, then setup with a margin of 0.1 ns; mode
# "setup": only where setup fails, with a margin of 0.05 ns, and nothing when
# it passes.
proc repair_on_routes {mode} {
  global block out
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  define_process_corner -ext_model_index 0 X
  foreach {corner rule} {ss max tt nom ff min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rule.calibre
    write_spef $out/5_4_antenna_$corner.spef
  }
  foreach corner {ss tt ff} {
    read_spef -corner $corner $out/5_4_antenna_$corner.spef
  }
  puts "antenna eco: before the repair on the routes"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_violation_counts
  if {$mode eq "setup" && [sta::worst_slack -max] >= 0.0} {
    puts "antenna eco: setup passes on the routes, no repair"
    return [dict create]
  }

  # A cell counts as changed when its master, its place or the net on any of
  # its pins changed: repair_timing's pin swap changes only the last, and its
  # wires would then join the wrong pins.
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
  }
  set net_count [llength [$block getNets]]
  set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
  if {$mode eq "full"} {
    upsize_drivers
    set margin 0.1
  } else {
    set margin 0.05
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes 10 -sequence sizeup,swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  puts "antenna eco: after the repair on the routes"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_violation_counts
  if {[llength [$block getNets]] != $net_count} {
    error "antenna eco: the repair on the routes made [expr {[llength [$block getNets]] - $net_count}] new nets"
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [lindex $before($name) 1] eq [$inst getLocation] && [lindex $before($name) 2] eq [pin_nets $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "antenna eco: repair on the routes changed $changed cells on [dict size $nets] nets"
  return $nets
}

# ----------------------------------------------------------------------------
# Buffers at the SRAM inputs
# ----------------------------------------------------------------------------

# The SRAM input pins stand on the macro's edges, with an antenna gate area
# of 0.06 um2 in the run-time view. A diode adds only about
# 174 to a pin's allowed ratio, so run Q's stage left 11 of them over the rule
# after four rounds (up to 20,256 against 3,440 to 9,572 with their diodes),
# all on long runs from drivers 240 to 820 um away. Each SRAM input whose
# driver stands more than sram_buffer_reach from it therefore gets a buffer
# beside the pin before the session's first route, which routes every net,
# new ones included: the pin's own wire is then a short stub, and the long run
# ends at the buffer's input, whose gate area (0.2475 um2) is four times the
# pin's and which a diode can serve. On run Q's repair-round database this
# took the stage from 20 nets over the rule to 14 (runs/routing.rst). On run Q's routes every SRAM input had 2.7 ns of
# setup slack or more at ss, so a buffer's delay does not bind.
#
# The read data outputs get the same buffer where a load stands more than
# sram_output_reach away. In run R five dout1 pins drove 28.89 to 32.31 fF
# against the macro's 27.56 fF limit, with their farthest loads 103 to 116 um
# away on the repair round's database; the reach leaves room for detours.
set sram_buffer_cell  sky130_fd_sc_hd__buf_4
set sram_buffer_reach 200.0
set sram_output_reach 80.0
set sram_buffer_gap   6.0

proc buffer_sram_inputs {} {
  global block micron sram_buffer_cell sram_buffer_reach sram_output_reach sram_buffer_gap
  # The router learns of the new nets only from edits made in an incremental
  # global route.
  global_route -start_incremental
  set nets [dict create]
  set buffers {}
  set index 0
  set outputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      if {[llength $drivers] != 1} {
        error "antenna eco: [$inst getName]/[[$iterm getMTerm] getName] has [llength $drivers] cell drivers"
      }
      set dbox [[[lindex $drivers 0] getInst] getBBox]
      set pbox [$iterm getBBox]
      set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
      set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
      set distance [expr {abs($px - ([$dbox xMin] + [$dbox xMax]) / 2) + abs($py - ([$dbox yMin] + [$dbox yMax]) / 2)}]
      if {$distance < $sram_buffer_reach * $micron} {
        continue
      }
      # Outside the nearest edge of the macro
      set gap [expr {int($sram_buffer_gap * $micron)}]
      set edges [list \
        [list [expr {[$pbox xMin] - [$ibox xMin]}] [expr {[$ibox xMin] - $gap}] $py] \
        [list [expr {[$ibox xMax] - [$pbox xMax]}] [expr {[$ibox xMax] + $gap}] $py] \
        [list [expr {[$pbox yMin] - [$ibox yMin]}] $px [expr {[$ibox yMin] - $gap}]] \
        [list [expr {[$ibox yMax] - [$pbox yMax]}] $px [expr {[$ibox yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "antenna eco: the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      dict set nets [$net getName] $net
      insert_buffer -buffer_cell $sram_buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name sram_input_buffer_$index -net_name sram_input_net_$index
      # insert_buffer appends a number to the names that it is given, so the
      # buffer is found as the new driver of the pin's net.
      set new_net [$iterm getNet]
      set buffer NULL
      foreach other [$new_net getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
      if {$new_net eq $net || $buffer eq "NULL" || [[$buffer getMaster] getName] ne $sram_buffer_cell} {
        error "antenna eco: insert_buffer left [$inst getName]/[[$iterm getMTerm] getName] unbuffered"
      }
      lappend buffers $buffer
      set is_new($buffer) 1
      dict set nets [$new_net getName] $new_net
      incr index
    }
  }

  # Read data outputs: the buffer takes every load of the pin's net.
  set driven 0
  foreach iterm $outputs {
    set inst [$iterm getInst]
    set ibox [$inst getBBox]
    set net [$iterm getNet]
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set loads {}
    set distance 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {![$other isInputSignal]} {
        error "antenna eco: [$inst getName]/[[$iterm getMTerm] getName] shares its net with another driver"
      }
      set lbox [[$other getInst] getBBox]
      set distance [expr {max($distance, abs($px - ([$lbox xMin] + [$lbox xMax]) / 2) + abs($py - ([$lbox yMin] + [$lbox yMax]) / 2))}]
      set load [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      if {[llength $load] != 1} {
        error "antenna eco: the timer has no pin [[$other getInst] getName]/[[$other getMTerm] getName]"
      }
      lappend loads $load
    }
    if {![llength $loads] || [llength [$net getBTerms]] || $distance < $sram_output_reach * $micron} {
      continue
    }
    set gap [expr {int($sram_buffer_gap * $micron)}]
    set edges [list \
      [list [expr {[$pbox xMin] - [$ibox xMin]}] [expr {[$ibox xMin] - $gap}] $py] \
      [list [expr {[$ibox xMax] - [$pbox xMax]}] [expr {[$ibox xMax] + $gap}] $py] \
      [list [expr {[$pbox yMin] - [$ibox yMin]}] $px [expr {[$ibox yMin] - $gap}]] \
      [list [expr {[$ibox yMax] - [$pbox yMax]}] $px [expr {[$ibox yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      error "antenna eco: the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] $net
    insert_buffer -buffer_cell $sram_buffer_cell -net [get_nets -of_objects $pin] -load_pins $loads \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name sram_output_buffer_$index -net_name sram_output_net_$index
    set buffer NULL
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {[llength [$net getITerms]] != 2 || $buffer eq "NULL" || [[$buffer getMaster] getName] ne $sram_buffer_cell} {
      error "antenna eco: insert_buffer left [$inst getName]/[[$iterm getMTerm] getName] unbuffered"
    }
    lappend buffers $buffer
    set is_new($buffer) 1
    set new_net [[$buffer findITerm X] getNet]
    dict set nets [$new_net getName] $new_net
    incr index
    incr driven
  }

  # Only the new buffers move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set far 0
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        set pbox [$iterm getBBox]
        set bbox [$buffer getBBox]
        if {abs([$pbox xMin] - [$bbox xMin]) + abs([$pbox yMin] - [$bbox yMin]) > 40 * $micron} {
          incr far
        }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  puts "antenna eco: [expr {[llength $buffers] - $driven}] SRAM inputs and $driven outputs buffered ($far more than 40 um from their pin), [dict size $nets] nets to route"
  return $nets
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

remove_fillers
array set used {}
set index 0
set routed 0
for {set round 1} {$round <= 6} {incr round} {
  set repaired [dict create]
  if {$round == 1} {
    set repaired [buffer_sram_inputs]
    set repaired [dict merge $repaired [clear_worker_edges "antenna eco"]]
  }
  if {$round == 2} {
    set repaired [repair_on_routes full]
  }
  if {$round == 5} {
    set repaired [repair_on_routes setup]
  }
  set nets $repaired
  set count [check_antennas -report_file $reports/5_4_antenna_round$round.rpt]
  set targets [violating_pins $reports/5_4_antenna_round$round.rpt]
  puts "antenna eco: round $round, $count nets, [llength $targets] pins over the rule"
  if {![llength $targets] && ![dict size $nets]} {
    if {$round >= 5} {
      break
    }
    # On to the setup round
    set round 4
    continue
  }
  set rows [free_slots]
  array unset used
  set missed 0
  set placed 0
  foreach target $targets {
    lassign $target net_name pin_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna eco: $pin_name not in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    # A net that the repair changed is routed again in any case, and is
    # judged in the next round.
    if {$net eq "NULL" || [dict exists $repaired [$net getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set slot [nearest_slot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$slot eq ""} {
      puts "antenna eco: no free slot within 40 um of $pin_name"
      incr missed
      continue
    }
    lassign $slot x y name orient
    set used($name) 1
    set diode [odb::dbInst_create $block $diode_master antenna_eco_$index]
    if {$diode eq "NULL"} {
      error "antenna eco: no new diode antenna_eco_$index (the name is taken)"
    }
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    [$diode findITerm DIODE] connect $net
    dict set nets [$net getName] $net
    incr index
    incr placed
  }
  puts "antenna eco: round $round, $placed diodes placed, $missed pins without a slot, [dict size $nets] nets to route"
  global_connect
  check_placement -verbose
  set start [clock seconds]
  route_changed $nets $reports/5_4_antenna_drc.rpt
  incr routed
  stage_time "antenna eco round $round routing" $start
}

# With nothing to route here, the clean-up stage reads the repair round's
# router report.
if {$routed == 0} {
  file copy -force $reports/5_4_eco_drc.rpt $reports/5_4_antenna_drc.rpt
}
set after [check_antennas -report_file $reports/5_4_antenna_after.rpt]
puts "antenna eco: $after nets over the rule after $index diodes"

# A net of two pins or more without wires is an open that the router's report
# does not show: run Q's first antenna stage left 12, which the views' SPEF
# check found. The stage stops on one.
proc unrouted_nets {} {
  global block
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set open_nets [unrouted_nets]
if {[llength $open_nets]} {
  error "antenna eco: [llength $open_nets] nets without wires, the first [lindex $open_nets 0]"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
write_stage 5_4_antenna
