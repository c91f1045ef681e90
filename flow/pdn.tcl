# ----------------------------------------------------------------------------
# pdn.tcl    Power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_db $out/2_4_taps.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met1 rails on every row, met4 straps upright between the macros and met5
# straps across the whole die. The met5 straps run to the die edge, where the
# supplies enter at their west and east ends.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' vccd1 and vssd1 straps are on met4; the met5 straps above them
# take them to the core grid.
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
  -voltage_domains CORE -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_supplies

write_stage 2_5_pdn
