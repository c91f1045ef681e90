# ----------------------------------------------------------------------------
# tapcell.tcl    Well taps and macro halos
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_db $out/2_3_macros.odb

# Rows are cut 5 um around each macro, which is the halo that the
# utilization counts; taps then stand every 28 um, staggered by row.
tapcell \
  -distance 14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 5 \
  -halo_width_y 5

write_stage 2_4_taps
