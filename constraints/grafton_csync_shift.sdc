# ----------------------------------------------------------------------------
# grafton_csync_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The four clock muxes select scan_clk, so every register shifts on it.
create_clock -name scan_clk -period 50.000 [get_ports scan_clk]

# Each domain's tree starts at its clock mux. A clock generated on each mux
# output, through the mux alone, keeps the domains apart, so that a port is
# budgeted from the registers of its own domain and the crossings between
# domains keep the bound of the functional mode (below).
create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -divide_by 1 -combinational \
  [get_pins u_clock_ctrl.u_mux_core.u_cell/X]
# The converter domain's tree, behind its own mux
create_generated_clock -name scan_clk_adc -source [get_ports scan_clk] -divide_by 1 -combinational \
  [get_pins u_clock_ctrl.u_mux_adc.u_cell/X]
# The AHB domain's tree, behind its own mux
create_generated_clock -name scan_hclk -source [get_ports scan_clk] -divide_by 1 -combinational \
  [get_pins u_clock_ctrl.u_mux_hclk.u_cell/X]
# The chirp reference domain's tree, behind its own mux
create_generated_clock -name scan_clk_ref -source [get_ports scan_clk] -divide_by 1 -combinational \
  [get_pins u_clock_ctrl.u_mux_ref.u_cell/X]

set shift_clocks [get_clocks {scan_clk scan_clk_core scan_clk_adc scan_hclk scan_clk_ref}]

# Setup 3% of the period, hold 50 ps
set_clock_uncertainty -setup 1.500 $shift_clocks
set_clock_uncertainty -hold  0.050 $shift_clocks

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the clock muxes select scan_clk, the root gate is open, the reset
# synchronizers pass rst_n and the SRAM chip selects are held inactive.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every clock gate is open and the scan flops take scan data.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The stitch gives chains 0 to 10 to clk_core, 11 and 12 to clk_adc, 13 and
# 14 to hclk and 15 to clk_ref (the chain table of the stitch stage); each
# chain's ports count from the mean arrival of its own domain.
foreach {clock first last} {scan_clk_core 0 10 scan_clk_adc 11 12 scan_hclk 13 14 scan_clk_ref 15 15} {
  set outside [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$outside -max 20.000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min  0.000 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 20.000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min  0.000 [get_ports "scan_out\[$chain\]"]
  }
}

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The tester drives and strobes the functional pins on the scan clock with the
# same 40% budget as the chains, each from the registers of its domain.
set outside [at_mean_arrival scan_clk_adc]
set converter_inputs [get_ports {adc_valid adc_i0[*] adc_q0[*] adc_i1[*] adc_q1[*]}]
set_input_delay {*}$outside -max 20.000 $converter_inputs
set_input_delay {*}$outside -min  0.000 $converter_inputs

set outside [at_mean_arrival scan_hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$outside -max 20.000 $ahb_inputs
set_input_delay {*}$outside -min  0.000 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$outside -max 20.000 $ahb_outputs
set_output_delay {*}$outside -min  0.000 $ahb_outputs

set outside [at_mean_arrival scan_clk_ref]
set chirp_outputs [get_ports {chirp_start chirp_fine[*] chirp_freq[*] chirp_phase[*]}]
set_output_delay {*}$outside -max 20.000 $chirp_outputs
set_output_delay {*}$outside -min  0.000 $chirp_outputs

# ----------------------------------------------------------------------------
# Clock and power control
# ----------------------------------------------------------------------------

# rst_n drives every register's reset directly through the synchronizer
# bypass; the tester holds it through the shift, so bound only its spread.
set_max_delay -ignore_clock_latency 13.333 -from [get_ports rst_n]
# The reset has no phase relation to scan_clk, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# The stop request enters a two-flop synchronizer, here clocked by scan_clk.
set_max_delay -ignore_clock_latency 13.333 -from [get_ports pm_stop_req]
# Asynchronous to every clock, so no hold check applies.
set_false_path -hold -from [get_ports pm_stop_req]

# The power manager synchronizes the stop acknowledge on its own clock.
set_max_delay -ignore_clock_latency 13.333 -to [get_ports pm_stop_ack]
# The power manager's clock is unrelated, so no hold check applies.
set_false_path -hold -to [get_ports pm_stop_ack]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In shift every domain runs on scan_clk, but each scan flop takes its scan
# input, so the functional paths between domains carry no shift data. They
# keep the functional mode's bound, as the crossings they are.
foreach {from to} {scan_clk_adc scan_clk_core  scan_clk_core scan_clk_adc
                   scan_clk_ref scan_clk_core  scan_clk_core scan_clk_ref
                   scan_hclk scan_clk_core     scan_clk_core scan_hclk
                   scan_hclk scan_clk_adc} {
  set_max_delay -ignore_clock_latency 13.333 -from [get_clocks $from] -to [get_clocks $to]
  # Asynchronous in function; the synchronizers and handshakes make hold meaningless.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# ----------------------------------------------------------------------------
# Variation and electrical limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The SRAM's own 40 ps input limit is beyond any kit cell; its address and
# mask pins are held to this design limit instead.
set_max_transition 1.000 [current_design]
