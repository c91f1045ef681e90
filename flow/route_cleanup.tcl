# ----------------------------------------------------------------------------
# route_cleanup.tcl    Detailed routing again where violations remain
# ----------------------------------------------------------------------------
#
# The repair round's second detailed route can end with shorts that its last
# iterations no longer move (run M: 486 on met1 to met4 after the antenna
# diodes). A new detailed_route on the routed block starts again from wide
# search windows around each violation and keeps every clean wire. Fillers
# are taken out first and put back last. With no violation left the stage
# only copies the database.

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_timing_views
read_db $out/5_4_antenna.odb
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

set count [string trim [exec sh -c "grep -c '^violation type' $reports/5_4_antenna_drc.rpt || true"]]
puts "route cleanup: $count violations in the antenna stage's report"

if {$count > 0} {
  remove_fillers
  detailed_route \
    -output_drc $reports/5_5_cleanup_drc.rpt \
    -droute_end_iter 30 \
    -verbose 1
  set antennas [check_antennas -report_file $reports/5_5_cleanup_antennas.rpt]
  puts "route cleanup: $antennas antenna nets"
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect
  check_supplies
}
write_stage 5_5_cleanup
