# ----------------------------------------------------------------------------
# detail_route.tcl    Detailed routing and antenna clean-up
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_timing_views
read_db $out/5_1_global_route.odb

set reports $out/reports
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# The router's own limit of rounds is kept below its default of 64: a run
# from clean global routes settles well within 24, and one that has not by
# then will not, and shows its violations in the report.
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 24 \
  -verbose 1

# Antennas are checked, not repaired: a round of diodes needs the detailed
# router again, and a second detailed_route on a routed block re-routes every
# net (about ten minutes for its first round alone at 6 threads), which this
# pass leaves to the repair stage's single route (eco.tcl).
check_antennas -report_file $reports/5_2_antennas.rpt

write_stage 5_2_route
