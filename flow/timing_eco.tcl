# ----------------------------------------------------------------------------
# timing_eco.tcl    Setup repair on the routed block, in a session of its own
# ----------------------------------------------------------------------------
#
# The antenna stage repairs setup on its routes by resizing and pin swaps
# only, since its later routes leave new nets unrouted. In run T that left
# one endpoint at -0.070 ns. Here, in a new session whose first route knows
# every net, the repair may also buffer and clone. The changed cells are
# legalized with every other cell locked, and only their nets are routed
# again. With setup met on the extracted routes the stage only copies the
# database.

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_corner_views
read_db $out/5_5_cleanup.odb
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
exec env STAGE=5_5_cleanup openroad -exit -no_init $::env(FLOW_SCRIPTS)/extract_spef.tcl \
  > $out/logs/5_6_extract.log 2>@1
foreach corner {ss tt ff} {
  read_spef -corner $corner $out/5_5_cleanup_$corner.spef
}
puts "timing eco: before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_violation_counts

if {[sta::worst_slack -max] >= 0.0} {
  puts "timing eco: setup passes on the routes, no repair"
  write_stage 5_6_timing
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A cell counts as changed when its master, its place or the net on any of
# its pins changed, and a new cell always.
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
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
puts "timing eco: after the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_violation_counts

# Only the changed and new cells move in legalization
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
puts "timing eco: [llength $changed] cells changed on [dict size $nets] nets"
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

set start [clock seconds]
detailed_route -output_drc $reports/5_6_timing_drc.rpt -droute_end_iter 30 -verbose 1
puts "timing eco: detailed_route [expr {[clock seconds] - $start}] s"

set antennas [check_antennas -report_file $reports/5_6_timing_antennas.rpt]
puts "timing eco: $antennas antenna nets"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
write_stage 5_6_timing
