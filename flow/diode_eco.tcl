# ----------------------------------------------------------------------------
# diode_eco.tcl    Diodes for the nets that the hold ECO's route left over the
#                  antenna rule
# ----------------------------------------------------------------------------
#
# When the hold ECO's route stops on DRT-1231, its retry routes the whole
# block again, and the diodes of the antenna stage no longer fit the new
# wires: run U's hold ECO left 62 nets over the rule, where the antenna stage
# had left 4. This stage takes the antenna stage's diode rounds: each pin
# over the rule gets one diode in the nearest free slot of its rows, no
# other cell moves, and only the nets that gained a diode are routed again,
# up to four rounds in one session. The procedures for the pins, the slots
# and the route are those of flow/antenna_eco.tcl, copied here since a
# change to that file would redo the antenna stage and every stage after it.
#
# A trial, not in the Makefile or CI: it ran once by hand on a copy of run
# U's hold ECO database (runs/routing.rst), with OUT, STAGE_LOG and the
# flow's other variables set as the Makefile sets them.

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_corner_views
read_db $out/5_7_hold.odb
read_built_constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
set_parasitics_model
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

set block        [ord::get_db_block]
set micron       [$block getDbUnitsPerMicron]
source $::env(FLOW_SCRIPTS)/diode_rounds.tcl

remove_fillers
set after [diode_rounds 5_8 4]
puts "diode eco: $after nets over the rule after the rounds"

set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
      && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "diode eco: [llength $open_nets] nets without wires, the first [lindex $open_nets 0]"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
write_stage 5_8_diodes
