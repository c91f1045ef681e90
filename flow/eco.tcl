# ----------------------------------------------------------------------------
# eco.tcl    Timing and electrical repair on the routed database
# ----------------------------------------------------------------------------
#
# One round of repair on extracted parasitics: antenna diodes on the
# detailed routes, slew and load, setup at ss and hold at both corners. The
# cells that the round adds or resizes are legalized with every other cell
# held in place. Every signal wire is then cleared, the block is routed
# globally again, layer jumps go in on the new global routes, and
# the detailed router routes the block once more. Fillers are taken out
# first and put back last.

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_corner_views
read_db $out/5_3_fill.odb
read_built_constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
set_parasitics_model
restrict_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

proc stage_time {label start} {
  puts [format "%s: %d s" $label [expr {[clock seconds] - $start}]]
}

# ----------------------------------------------------------------------------
# Extracted parasitics, one rule set for each corner
# ----------------------------------------------------------------------------

# The slow corner takes the maximum RC, the typical the nominal and the fast
# corner the minimum, as the project's clock skew check does.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set start [clock seconds]
define_process_corner -ext_model_index 0 X
foreach {corner rule} {ss rules.openrcx.sky130A.max.calibre tt rules.openrcx.sky130A.nom.calibre
                       ff rules.openrcx.sky130A.min.calibre} {
  extract_parasitics -ext_model_file $rules/$rule
  write_spef $out/5_4_eco_$corner.spef
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $out/5_4_eco_$corner.spef
}
stage_time "extraction" $start

puts "before the round:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# What each cell was before the round
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# Diodes for the nets that break the antenna rule on the detailed routes: in
# run K the global routes showed 9 such nets after their repair and the
# detailed routes 186, since the router's layer changes differ from the
# global router's.
set start [clock seconds]
repair_antennas -iterations 1 -ratio_margin 30
stage_time "repair_antennas on the detailed routes" $start

global_route -start_incremental

# The smallest buffers are kept out of this round's repair: in run N a
# clkbuf_1 that repair_design put in front of two write-data muxes 330 um
# away gave them 2.154 ns of slew at ss on the new routes, and a 10% margin
# left 140 pins over the 1 ns limit and 6 over their capacitance limit
# (SRAM read-data pins up to 23% over), so the margins are 30%.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
set start [clock seconds]
repair_design -slew_margin 30 -cap_margin 30
stage_time "repair_design" $start

set start [clock seconds]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10
unset_dont_use {*dlygate* *clkdlybuf*}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
set_dont_use {*dlygate* *clkdlybuf*}
stage_time "repair_timing" $start

# Only new and resized cells move: the others are locked while the rows are
# legalized, and placed again afterwards.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets on new, resized or moved cells are counted. Every signal net then
# loses its wires, and the detailed router routes the block again from the
# global routes: kept wires on a changed block stopped the router with
# DRT-1010 (a non-orthogonal wire) in a trial on run I, and a second
# detailed_route re-routes every net in any case.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] 1
    }
  }
}
puts [format "eco: %d cells added or resized, %d nets on changed cells" [llength $changed] [dict size $nets]]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires cleared on $cleared nets"

global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $reports/5_4_eco_congestion.rpt

# The block is routed again from these global routes, so the layer jumps
# that they need go in here. Diodes here added 49 mm of congested wire in
# run P and no antenna gain, so they wait for the antenna stage. In run O the round's detailed route left 92 nets
# over the antenna rule with the diodes from the detailed routes alone. The
# repair's own incremental route is let through with congestion, as the one
# above is: without that, run P stopped here with GRT-0232 after 675 diodes.
set start [clock seconds]
repair_antennas -jumper_only -iterations 3 -ratio_margin 30 -allow_congestion
stage_time "repair_antennas on the new global routes" $start
check_placement -verbose

set start [clock seconds]
detailed_route \
  -output_drc $reports/5_4_eco_drc.rpt \
  -droute_end_iter 24 \
  -verbose 1
stage_time "detailed_route" $start

# The nets that the new routes leave over the antenna rule are only reported.
# A second round of diodes needs a second detailed route, and in run N that
# route still had 122 violations after 20 iterations with the other wires
# kept, and 163 after 15 with the block routed again.
check_antennas -report_file $reports/5_4_eco_antennas.rpt

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
write_stage 5_4_eco
