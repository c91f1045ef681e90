# ----------------------------------------------------------------------------
# extract_spef.tcl    Extracted parasitics of a stage at three corners
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_db $out/$::env(STAGE).odb

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rule} {ss max tt nom ff min} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rule.calibre
  write_spef $out/$::env(STAGE)_$corner.spef
}
