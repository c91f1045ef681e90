# ----------------------------------------------------------------------------
# grafton_csync_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The four clock muxes select scan_clk, so every register shifts on it.
create_clock -name scan_clk -period 50.000 [get_ports scan_clk]

# Setup 3% of the period, hold 50 ps
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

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

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 20.000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min  0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min  0.000 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The tester drives and strobes the functional pins on the scan clock with the
# same 40% budget as the chains.
set functional_inputs [get_ports {adc_valid adc_i0[*] adc_q0[*] adc_i1[*] adc_q1[*] hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$outside -max 20.000 $functional_inputs
set_input_delay {*}$outside -min  0.000 $functional_inputs

set functional_outputs [get_ports {chirp_start chirp_fine[*] chirp_freq[*] chirp_phase[*] hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$outside -max 20.000 $functional_outputs
set_output_delay {*}$outside -min  0.000 $functional_outputs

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
