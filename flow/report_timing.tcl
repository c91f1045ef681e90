# ----------------------------------------------------------------------------
# report_timing.tcl    Placed timing at the slow corner
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_timing_views
read_db $out/$::env(STAGE).odb
read_constraints $::env(SDC_FUNC)
set_parasitics_model
estimate_parasitics -placement

set reports $out/reports
file mkdir $reports

check_constrained

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set summary [open $reports/$::env(STAGE).summary w]
foreach {label value} [list \
    "setup WNS (ns)" [format %.3f [sta::time_sta_ui $worst]] \
    "setup TNS (ns)" [format %.3f [sta::time_sta_ui $total]] \
    "hold WNS (ns)"  [format %.3f [sta::time_sta_ui $hold]] \
    "setup endpoints failing" [sta::endpoint_violation_count max] \
    "hold endpoints failing"  [sta::endpoint_violation_count min]] {
  puts $summary [format "%-26s %s" $label $value]
}
close $summary
puts [exec cat $reports/$::env(STAGE).summary]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/$::env(STAGE).setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/$::env(STAGE).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/$::env(STAGE).electrical.rpt
report_clock_min_period > $reports/$::env(STAGE).clocks.rpt
report_design_area > $reports/$::env(STAGE).area.rpt
