# ----------------------------------------------------------------------------
# report_timing.tcl    Stage timing at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl

# One corner for each session, so that latencies are not mixed
set stage  $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set tag    $stage
if {$corner ne "ss_100C_1v60"} {
  set tag ${stage}_$corner
}

read_physical_views
read_timing_views $corner
read_db $out/$stage.odb
set_parasitics_model

# Before the tree the clocks are ideal; after it they are propagated, and
# the wires come from the placement, the global routes or the extraction.
if {[string match 3_* $stage]} {
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement
} else {
  read_built_constraints
  if {[string match 4_* $stage]} {
    estimate_parasitics -placement
  } elseif {[string match 5_1* $stage]} {
    estimate_parasitics -global_routing
  } else {
    # Extraction alone leaves the timer on pin loads only: in run P the final
    # report read 8 fF on a net where sign-off read 31 fF, and a setup slack
    # of 2.680 ns where sign-off read -0.143 ns. The extracted wires are
    # written out and read back, with the corner's rule set as in the
    # repair round.
    set rule [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file \
      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rule.calibre
    file mkdir $out/reports
    write_spef $out/reports/$tag.spef
    read_spef $out/reports/$tag.spef
  }
}

set reports $out/reports
file mkdir $reports

check_constrained

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set summary [open $reports/$tag.summary w]
foreach {label value} [list \
    "setup WNS (ns)" [format %.3f [sta::time_sta_ui $worst]] \
    "setup TNS (ns)" [format %.3f [sta::time_sta_ui $total]] \
    "hold WNS (ns)"  [format %.3f [sta::time_sta_ui $hold]] \
    "setup endpoints failing" [sta::endpoint_violation_count max] \
    "hold endpoints failing"  [sta::endpoint_violation_count min]] {
  puts $summary [format "%-26s %s" $label $value]
}
close $summary
puts [exec cat $reports/$tag.summary]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/$tag.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/$tag.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/$tag.electrical.rpt
report_clock_min_period > $reports/$tag.clocks.rpt
report_design_area > $reports/$tag.area.rpt
