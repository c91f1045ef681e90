# ----------------------------------------------------------------------------
# final.tcl    Final database, DEF, netlists and parasitics
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_db $out/5_7_hold.odb

write_stage 6_final
write_def $out/6_final.def

# The netlist without supplies serves the scan and reset simulations; the one
# with them serves LVS-style reading by other tools.
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

# Extraction with the platform's rules, for the flow's own timing reports
read_timing_views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
