# ----------------------------------------------------------------------------
# cts.tcl    Planned core clock trunk, leaf trees and repair
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

read_physical_views
read_corner_views
read_db $out/3_4_detail_place.odb
read_constraints $::env(SDC_FUNC)
set_parasitics_model
restrict_cells
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# The kit's weakest gate and the wrapper's mux start every core path with
# 0.3 ns more insertion delay than their larger sizes, so both are resized
# before the trees are built.
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {$master eq "sky130_fd_sc_hd__sdlclkp_1"} {
    replace_cell $inst sky130_fd_sc_hd__sdlclkp_4
  } elseif {$master eq "sky130_fd_sc_hd__mux2_2" && [string match *u_mux_*.u_cell [get_full_name $inst]]} {
    replace_cell $inst sky130_fd_sc_hd__mux2_8
  }
}

# The clock muxes and the root gate stay where placement put them, at their
# pins; in a trial on run M the tree step moved the core mux 500 um and the
# root gate 850 um towards the centre.
set clock_roots {u_clock_ctrl.u_mux_core.u_cell u_clock_ctrl.u_mux_adc.u_cell u_clock_ctrl.u_mux_hclk.u_cell
                 u_clock_ctrl.u_mux_ref.u_cell u_clock_ctrl.u_root_gate.u_cell u_clock_ctrl.u_event_gate.u_cell}
detailed_placement
foreach name $clock_roots {
  [$block findInst $name] setPlacementStatus FIRM
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters

# ----------------------------------------------------------------------------
# Core trunk
# ----------------------------------------------------------------------------

set core_mux   [$block findInst u_clock_ctrl.u_mux_core.u_cell]
set root_gate  [$block findInst u_clock_ctrl.u_root_gate.u_cell]
set event_gate [$block findInst u_clock_ctrl.u_event_gate.u_cell]
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set leaf_cell  sky130_fd_sc_hd__clkbuf_8
set tap_count  12
set head_count 4
set macro_halo 12.0

proc trunk_xy {inst} {
  global micron
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc trunk_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trunk_mean {points} {
  set sx 0.0
  set sy 0.0
  set sw 0.0
  foreach point $points {
    lassign $point x y w
    set sx [expr {$sx + $w * $x}]
    set sy [expr {$sy + $w * $y}]
    set sw [expr {$sw + $w}]
  }
  list [expr {$sx / $sw}] [expr {$sy / $sw}]
}

# A point inside a macro or its halo moves to the nearest edge outside it,
# and every point stays inside the core.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($micron) - $macro_halo}] \
                              [expr {[$box yMin] / double($micron) - $macro_halo}] \
                              [expr {[$box xMax] / double($micron) + $macro_halo}] \
                              [expr {[$box yMax] / double($micron) + $macro_halo}]]
  }
}

proc trunk_clear {x y} {
  global block micron macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($micron) + 5), [$core xMax] / double($micron) - 5)}]
  set y [expr {min(max($y, [$core yMin] / double($micron) + 5), [$core yMax] / double($micron) - 5)}]
  list $x $y
}

# Weighted k-means; returns the centres and each point's centre index
proc trunk_clusters {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {int(($k + 0.5) * [llength $sorted] / $count)}]
    lappend centres [lrange [lindex $sorted $index] 0 1]
  }
  for {set round 0} {$round < 40} {incr round} {
    set members [lrepeat $count {}]
    set owner {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e18
      set k 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] [list $point]]
      lappend owner $best
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      if {[llength [lindex $members $k]] == 0} {
        lappend moved [lindex $centres $k]
      } else {
        lappend moved [trunk_mean [lindex $members $k]]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  list $centres $owner
}

proc trunk_place {inst x y} {
  global micron
  lassign [trunk_clear $x $y] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int($x * $micron) - $width / 2}] [expr {int($y * $micron) - $height / 2}]
  $inst setPlacementStatus PLACED
}

proc trunk_buffer {name master x y input_net} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  trunk_place $inst $x $y
  return $inst
}

# Loads of the root gate: unit gates, and registers and SRAM clock pins that
# no unit gate drives
set gated_net [[trunk_output $root_gate] getNet]
set unit_gates {}
set direct_pins {}
foreach iterm [$gated_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend unit_gates $inst
  } else {
    lappend direct_pins $iterm
  }
}

# Every unit gate moves to the centroid of its own sinks.
set moved 0
foreach gate $unit_gates {
  set points {}
  foreach iterm [[[trunk_output $gate] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [concat [trunk_xy [$iterm getInst]] 1]
    }
  }
  lassign [trunk_mean $points] x y
  lassign [trunk_xy $gate] gx gy
  if {abs($x - $gx) + abs($y - $gy) > 20} {
    trunk_place $gate $x $y
    incr moved
  }
}
puts "core trunk: [llength $unit_gates] unit gates, $moved moved to their sinks' centroid"

# Taps: clusters of the unit gates and of the direct sinks, a direct sink
# weighing as a sixteenth of a gate (one leaf buffer in sixteen sinks)
set points {}
foreach gate $unit_gates {
  lappend points [concat [trunk_xy $gate] 1.0]
}
foreach iterm $direct_pins {
  lappend points [concat [trunk_xy [$iterm getInst]] 0.0625]
}
lassign [trunk_clusters $points $tap_count] tap_centres owner

# At ss a clkbuf_16 stage costs about 0.3 ns plus 1.6 ns per pF that it
# drives, so the trunk has two stages only: heads beside the root gate, one
# for each group of taps, and the taps among their unit gates.
lassign [trunk_xy $root_gate] rx ry
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set heads {}
for {set k 0} {$k < $head_count} {incr k} {
  lappend heads [trunk_buffer clktrunk_head_$k $trunk_cell [expr {$rx + 12 * ($k - 1)}] [expr {$ry - 8}] $gated_net]
}

# Taps go to the heads in equal shares, in order of their bearing from the
# root gate, so that each head drives one sector of the core.
set bearings {}
for {set k 0} {$k < $tap_count} {incr k} {
  lassign [lindex $tap_centres $k] x y
  lappend bearings [list $k [expr {atan2($y - $ry, $x - $rx)}]]
}
set head_owner [lrepeat $tap_count 0]
set rank 0
foreach item [lsort -real -index 1 $bearings] {
  lset head_owner [lindex $item 0] [expr {$rank * $head_count / $tap_count}]
  incr rank
}
set taps {}
for {set k 0} {$k < $tap_count} {incr k} {
  lassign [lindex $tap_centres $k] x y
  set head [lindex $heads [lindex $head_owner $k]]
  lappend taps [trunk_buffer clktrunk_tap_$k $trunk_cell $x $y [[$head findITerm X] getNet]]
}

# Unit gates and SRAM clock pins on their taps; registers through one leaf
# driver per tap, whose net gets a tree of its own
set leaf_nets {}
set regional [dict create]
set index 0
foreach gate $unit_gates {
  [$gate findITerm CLK] connect [[[lindex $taps [lindex $owner $index]] findITerm X] getNet]
  incr index
}
foreach iterm $direct_pins {
  set tap [lindex $owner $index]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect [[[lindex $taps $tap] findITerm X] getNet]
  } else {
    dict lappend regional $tap $iterm
  }
  incr index
}
dict for {tap pins} $regional {
  lassign [trunk_mean [lmap iterm $pins {concat [trunk_xy [$iterm getInst]] 1}]] x y
  set driver [trunk_buffer clktrunk_leaf_$tap $leaf_cell $x $y [[[lindex $taps $tap] findITerm X] getNet]]
  foreach iterm $pins {
    $iterm connect [[$driver findITerm X] getNet]
  }
  lappend leaf_nets [[[$driver findITerm X] getNet] getName]
}

# The registers on the ungated clock in the root box get a leaf driver too.
set free_net [[trunk_output $core_mux] getNet]
set free_pins {}
foreach iterm [$free_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root_gate && [$iterm getInst] ne $event_gate} {
    lappend free_pins $iterm
  }
}
lassign [trunk_mean [lmap iterm $free_pins {concat [trunk_xy [$iterm getInst]] 1}]] x y
foreach iterm $free_pins {
  $iterm disconnect
}
set free_driver [trunk_buffer clktrunk_free $leaf_cell $x $y $free_net]
foreach iterm $free_pins {
  $iterm connect [[$free_driver findITerm X] getNet]
}
lappend leaf_nets [[[$free_driver findITerm X] getNet] getName]

# The event gate stays in the root box, and the builder puts its tree's root
# buffer among the sinks, so in run R the gate drove 1.3 mm of wire (420 fF
# against its 334 fF limit, 1.9 ns of slew at ss). A large buffer beside the
# gate now drives that wire. It is not named clktrunk_, so the balancing
# below still finds the event branch's entry at the gate's clock pin.
set event_net [[trunk_output $event_gate] getNet]
set event_pins {}
foreach iterm [$event_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend event_pins $iterm
  }
}
foreach iterm $event_pins {
  $iterm disconnect
}
lassign [trunk_xy $event_gate] x y
set event_driver [trunk_buffer clkroot_event $trunk_cell $x [expr {$y - 8}] $event_net]
foreach iterm $event_pins {
  $iterm connect [[$event_driver findITerm X] getNet]
}
lappend leaf_nets [[[$event_driver findITerm X] getNet] getName]
foreach gate $unit_gates {
  lappend leaf_nets [[[trunk_output $gate] getNet] getName]
}

foreach inst [concat $heads $taps] {
  lassign [trunk_xy $inst] x y
  set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
  puts [format "core trunk: %-20s at %7.1f %7.1f, %3d loads" [$inst getName] $x $y $loads]
}

# The trunk and the unit gates are legalized once and then held, so that the
# tree builder neither clones the gates nor moves the planned points.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]] || $inst eq $event_driver || $inst in $unit_gates} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Converter, AHB and reference trees as before, from their ports; the core's
# port net is skipped, so its trunk is not buffered again.
cts::set_skip_clock_nets [[$block findBTerm clk_core] getNet]
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 50 \
  -repair_clock_nets
cts::reset_skip_nets

# The first call leaves its wire unit in DBU, which the second would take for
# microns and scale again (CTS-0065), so the unit is reset between them.
cts::reset_wire_segment_distance_unit

# Core leaves: one tree below each unit gate and each leaf driver. Leaf
# clusters of 30 sinks within 100 um left 306 clock pins over the 150 ps
# slew limit at tt in run L, so the leaves are made smaller. With a list of
# nets the builder crashed while placing its dummy loads (signal 11 in
# placeDummyCell), so it places none; the balancing below evens the leaves.
clock_tree_synthesis \
  -clk_nets [join $leaf_nets " "] \
  -dont_use_dummy_load \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 50 \
  -repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# On a net of few sinks spread over a unit, the builder stops at a leaf whose
# sinks lie far apart: in run R, 123 register clock pins had more than the
# 150 ps slew limit at tt, at a median of 497 um (up to 1,206 um) from their
# clkbuf_16 leaf. Sinks more than far_reach from their leaf driver therefore
# go, in groups within far_radius of the group's farthest sink, to a copy of
# that driver placed among them and fed from the driver's own input, so that
# the number of stages from the root does not change.
set far_reach  150.0
set far_radius 60.0

proc far_groups {points} {
  global far_radius
  set groups {}
  while {[llength $points]} {
    set seed [lindex [lsort -real -decreasing -index 3 $points] 0]
    lassign $seed -> sx sy
    set group {}
    set rest {}
    foreach point $points {
      lassign $point -> x y
      if {abs($x - $sx) + abs($y - $sy) <= $far_radius} {
        lappend group $point
      } else {
        lappend rest $point
      }
    }
    lappend groups $group
    set points $rest
  }
  return $groups
}

set far_nets 0
set far_copies 0
set far_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      set master [[$inst getMaster] getName]
      if {[string match *clkbuf* $master] || [string match *sdlclkp* $master] || [string match *mux2* $master]} {
        set leaf 0
      }
      lappend sinks $iterm
    }
  }
  if {!$leaf || $driver eq "" || [llength [$net getBTerms]]
      || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]
      || [string match clktrunk_* [$driver getName]] || [string match clkroot_* [$driver getName]]} {
    continue
  }
  lassign [trunk_xy $driver] dx dy
  set far {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_reach} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  if {![llength $far]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  set group_index 0
  foreach group [far_groups $far] {
    lassign [trunk_mean [lmap point $group {list [lindex $point 1] [lindex $point 2] 1}]] x y
    set copy [trunk_buffer clkfar_${far_copies} [[$driver getMaster] getName] $x $y $input_net]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect [[$copy findITerm X] getNet]
      incr far_sinks
    }
    incr far_copies
  }
  incr far_nets
}
puts "far sinks: $far_sinks sinks on $far_nets leaf nets moved to $far_copies copies of their drivers"
detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The branches below the trunk are not balanced by the tree builder. Each
# entry (a unit gate, a leaf driver, an SRAM pin) first gets a chain of
# buffers in front of it for its mean shortfall, then clock_balance.tcl
# evens out the leaf groups. The chains are named clkbalance_ so that the
# group balancing may shorten them.
proc trunk_input {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
    if {[get_property $candidate lib_pin_name] in {A CLK}} {
      return $candidate
    }
  }
  return ""
}

proc trunk_entries {} {
  set entries [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[lmap clock [get_property $pin clocks] {get_property $clock full_name}] ne {clk_core}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set entry $pin
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $entry] -filter "direction==output"]
      if {$driver eq ""} {
        set entry ""
        break
      }
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[string match clktrunk_* $name] || $name in {u_clock_ctrl.u_mux_core.u_cell u_clock_ctrl.u_root_gate.u_cell}} {
        break
      }
      set entry [trunk_input $driver]
      if {$entry eq ""} {
        break
      }
    }
    if {$entry ne ""} {
      dict lappend entries $entry $arrival
    }
  }
  return $entries
}

# The balancing keeps the functional mode's case analysis. With scan_mode
# free, the unclocked path through the scan clock mux's select adds about
# 0.5 ns to arrival_max_rise at every pin of the tree.
read_built_constraints
estimate_parasitics -placement

# The entry whose sinks come last is taken off its tap and put on the head
# that drives the tap, one at a time, so that the widest gates (1.7 ns from
# gate pin to register at ss) skip the tap stage. A move that leaves the
# latest entry later than before is undone, since every move loads its head.
# Heads of their own beside the root gate were tried first: ten of them
# slowed the root gate by 0.33 ns.
proc trunk_latest {} {
  set latest ""
  set latest_mean -1e9
  dict for {pin arrivals} [trunk_entries] {
    set mean [balance_mean $arrivals]
    if {$mean > $latest_mean} {
      set latest $pin
      set latest_mean $mean
    }
  }
  list $latest $latest_mean
}

lassign [trunk_latest] latest latest_mean
set moves 0
while {1} {
  set driver [get_pins -of_objects [get_nets -of_objects $latest] -filter "direction==output"]
  set tap [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {![string match clktrunk_tap_* [$tap getName]]} {
    break
  }
  set iterm [sta::sta_to_db_pin $latest]
  $iterm disconnect
  $iterm connect [[$tap findITerm A] getNet]
  estimate_parasitics -placement
  lassign [trunk_latest] next next_mean
  if {$next_mean > $latest_mean + 0.005} {
    $iterm disconnect
    $iterm connect [[$tap findITerm X] getNet]
    estimate_parasitics -placement
    puts [format "core trunk: moving %s would make the latest entry %.3f ns, so it stays" \
            [get_full_name $latest] $next_mean]
    break
  }
  puts [format "core trunk: %s (%.3f ns) moved from %s to its head" [get_full_name $latest] $latest_mean [$tap getName]]
  incr moves
  set latest $next
  set latest_mean $next_mean
}
puts "core trunk: $moves entries moved to their heads, latest entry at [format %.3f $latest_mean] ns"

# Taps left without loads are removed.
foreach tap $taps {
  set net [[$tap findITerm X] getNet]
  if {[llength [$net getITerms]] == 1} {
    puts "core trunk: [$tap getName] removed"
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# Chains in front of the early entries
set chain_cell sky130_fd_sc_hd__clkbuf_2
set chain_step_ns 0.16
set chained 0
for {set round 1} {$round <= 4} {incr round} {
  set entries [trunk_entries]
  set target -1e9
  set low 1e9
  dict for {pin arrivals} $entries {
    set mean [balance_mean $arrivals]
    set target [expr {max($target, $mean)}]
    set low [expr {min($low, $mean)}]
  }
  puts [format "trunk balance round %d: %d entries, means %.3f to %.3f ns" $round [dict size $entries] $low $target]
  set changes 0
  dict for {pin arrivals} $entries {
    set steps [expr {int(floor(0.7 * ($target - [balance_mean $arrivals]) / $chain_step_ns))}]
    if {$steps <= 0} {
      continue
    }
    # A chain stands at the pin itself, not at the cell's origin, which for
    # an SRAM can lie far from its clock pin.
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set k 0} {$k < $steps} {incr k} {
      insert_buffer -buffer_cell $chain_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name clkbalance_trunk_$chained -net_name clkbalance_trunk_${chained}_net \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
      incr chained
    }
    incr changes
  }
  estimate_parasitics -placement
  if {$changes == 0} {
    break
  }
}
puts "trunk balance: $chained chain buffers"
detailed_placement

read_built_constraints
estimate_parasitics -placement
balance_clock_groups clk_core {u_clock_ctrl.u_root_gate.u_cell}
# hclk has no root gate: its register file's gates hang on the mux's tree
# (run K: 0.691 ns of skew at ss after the tree).
balance_clock_groups hclk {}
detailed_placement

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

read_built_constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_clock_skew -digits 3

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Delay cells are for hold only, so they are released here.
unset_dont_use {*dlygate* *clkdlybuf*}
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
set_dont_use {*dlygate* *clkdlybuf*}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

global_connect
check_supplies
write_stage 4_1_cts
