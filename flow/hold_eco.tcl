# ----------------------------------------------------------------------------
# hold_eco.tcl    Hold repair on the routed block, at the fast corner alone
# ----------------------------------------------------------------------------
#
# The earlier repairs judge hold with the three corners loaded in one
# session. On the routes of run U that session gave a worst hold slack of
# -0.014 ns, while the fast corner's own report on the same block gave
# -0.036 ns, on the paths from hwdata into the configuration registers; the
# cause of the difference was not found. This stage loads the fast corner
# alone, in both modes, and repairs hold with delay cells and buffers. As in
# the timing ECO stage, the changed cells are legalized with every other
# cell locked, and only their nets are routed again. Before the repair the
# stage splits two leaf clock nets and moves one cell off an NPC spacing
# (below).

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_timing_views ff_n40C_1v95
read_db $out/5_6_timing.odb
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

# ----------------------------------------------------------------------------
# Extracted routes
# ----------------------------------------------------------------------------

# The extraction runs in a session of its own: it reorders the wires that it
# reads, and the detailed router then refused some of them as non-orthogonal
# (DRT-1010 on SRAM input and clock nets, in a trial on run T).
exec env STAGE=5_6_timing openroad -exit -no_init $::env(FLOW_SCRIPTS)/extract_spef.tcl \
  > $out/logs/5_7_extract.log 2>@1
read_spef $out/5_6_timing_ff.spef
puts "hold eco: before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_violation_counts
proc pin_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend names [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $names
}

remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}
# Edits outside an incremental global route crash the router's net
# callbacks (a pin swap, in a trial on run T)
global_route -start_incremental

# Leaf clock nets whose register clock pins passed the 150 ps slew limit at
# tt in the sign-off run of run U (clknet_2_1__leaf_hclk_m_regs, 18 pins up
# to 160.03 ps, and clknet_1_0__leaf_clk_ref_m_regs, up to 156.01 ps). Each
# gets a second clkbuf_16, fed from the net of its driver's input, at the
# centroid of the half of its sinks that lies away from the driver along the
# sinks' wider spread. A net that is not there stops the stage.
set split_nets {clknet_2_1__leaf_hclk_m_regs clknet_1_0__leaf_clk_ref_m_regs}

proc split_leaf {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hold eco: no leaf clock net $name to split"
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "hold eco: no location for a sink of $name"
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} {
    error "hold eco: $name has no driver or fewer than four sinks"
  }
  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_c [expr {$axis == 1 ? $driver_x : $driver_y}]
  set median [lindex [lindex $sorted $half] $axis]
  set far [expr {$driver_c < $median ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set inst [odb::dbInst_create $block $master ${name}_split]
  set output_net [odb::dbNet_create $block ${name}_split_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [expr {$sum_x / [llength $far] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $far] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $output_net
  }
  puts "hold eco: $name split, [llength $far] of [llength $sinks] sinks to ${name}_split"
}

foreach name $split_nets {
  split_leaf $name
}

# The sign-off deck found npc.2 (NPC spacing under 0.27 um) on run U where
# and2_0 _098620_ abuts o21ai_0 _098618_ on its left. The and2_0 moves one
# site to the right, into the filler gap there; anything else there stops
# the stage.
proc move_right {name left_name} {
  global block
  set inst [$block findInst $name]
  set left [$block findInst $left_name]
  if {$inst eq "NULL" || $left eq "NULL"} {
    error "hold eco: no $name or $left_name for the NPC move"
  }
  set box [$inst getBBox]
  if {[[$left getBBox] xMax] != [$box xMin] || [[$left getBBox] yMin] != [$box yMin]} {
    error "hold eco: $name does not abut $left_name"
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set x1 [expr {[$box xMax] + $site}]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]
        && [$obox xMin] < $x1 && [$obox xMax] > [$box xMax]} {
      error "hold eco: no free site right of $name ([$other getName])"
    }
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site}] $y
  puts "hold eco: $name moved one site right, off $left_name"
}

move_right _098620_ _098618_

unset_dont_use {*dlygate* *clkdlybuf*}
repair_timing -hold -hold_margin 0.04 -setup_margin 0.0 -max_passes 10
puts "hold eco: after the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_violation_counts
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 1] eq [$inst getLocation] && [lindex $before($name) 2] eq [pin_nets $inst]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "hold eco: [llength $changed] cells changed on [dict size $nets] nets"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of a net that it did not touch
# (in the first trial of this stage, on run U). As in the clean-up stage,
# the cells of the pins that the attempt's part of the log names lose the
# wires of their nets, and the route starts again, up to four times.
proc hold_route {drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set mark [file size $::env(STAGE_LOG)]
    if {![catch {detailed_route -output_drc $drc -droute_end_iter 30 -verbose 1} message]} {
      return
    }
    if {$attempt == 4 || ![string match *DRT-1231* $message]} {
      error "hold eco: detailed_route stopped: $message"
    }
    set file [open $::env(STAGE_LOG)]
    seek $file $mark
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set cells {}
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "hold eco: DRT-1231 on a pin that the log does not name ($pin)"
      }
      puts "hold eco: DRT-1231 on $pin, its cell's nets lose their wires"
      lappend cells $inst
    }
    if {![llength $cells]} {
      error "hold eco: DRT-1231 without a pin in the stage's log"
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

set start [clock seconds]
hold_route $reports/5_7_hold_drc.rpt
puts "hold eco: detailed_route [expr {[clock seconds] - $start}] s"

set antennas [check_antennas -report_file $reports/5_7_hold_antennas.rpt]
puts "hold eco: $antennas antenna nets"

# When the route above stopped on DRT-1231, its retry routed the whole block
# again, and the antenna stage's diodes no longer fit (run U: 62 nets over
# the rule, against 4 before). Diodes then go in, in rounds in this session,
# where the router routes only the nets that gained one.
source $::env(FLOW_SCRIPTS)/diode_rounds.tcl
if {$antennas > 0} {
  set antennas [diode_rounds 5_7_hold 4]
  puts "hold eco: $antennas antenna nets after the diode rounds"
}
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
      && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "hold eco: [llength $open_nets] nets without wires, the first [lindex $open_nets 0]"
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
write_stage 5_7_hold
