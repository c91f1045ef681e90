include = "signoff/grafton_csync.limits.toml"
design = "design.json"

# A flat block of 52,000 cells on 3.3 mm2: every tool gets four times its time-out
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grafton_csync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grafton_csync_shift.sdc"]

# The flow's run-time LEF adds an antenna gate area to every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Shift mode: a clock generated at each domain's clock mux, as scan_clk
[[timing.clock]]
name = ["scan_clk_core", "scan_clk_adc", "scan_hclk", "scan_clk_ref"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.macro_pin]]
name = ["u_frame_buffer.g_ram*.u_ram.u_macro/addr0*", "u_frame_buffer.g_ram*.u_ram.u_macro/addr1*", "u_frame_buffer.g_ram*.u_ram.u_macro/wmask0*"]
reason = "the SRAM's 40 ps input slew limit is beyond any sky130hd driver; the SDC's 1 ns limit holds instead, and the setup and hold tables are flat in slew"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before placement and are stitched into sixteen chains after it"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "registers are word-aligned, a transfer is taken on htrans[1] alone (NONSEQ or SEQ), and the burst, protection and lock signals are accepted and have no effect (interface, section 3)"

[[crossing]]
scheme = "synchroniser"
from = ["pm_stop_req"]
reason = "the power manager's stop request, an outside pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
gated_by = ["u_clock_ctrl.core_reset_request", "u_clock_ctrl.rx_reset_request"]
reason = "asserted at once in every domain, released through a synchronizer in each; the core and receive synchronizers also take the software reset requests, already synchronized into their own domains, as a clear"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan bypasses the reset synchronizers, and the tester holds rst_n through the shift"

# Synthesis merges the registered core-enable levels of the capture side, the
# estimator and the tracker into one flop, u_estimator.enable_previous, which
# also feeds the receive-enable synchronizer in place of u_rx_capture.core_rx_enable
[[crossing]]
scheme = "synchroniser"
from = ["chirp_toggle", "core_active", "core_enable", "enable_to_core", "result_ack", "result_req", "soft_core_reset", "soft_rx_reset", "u_chirp_ctrl.u_words_req_sync.d", "u_chirp_ctrl.words_ack", "u_estimator.enable_previous", "u_rx_capture.u_fifo0.g_read_pointer_sync[*].u_sync.d", "u_rx_capture.u_fifo0.g_write_pointer_sync[*].u_sync.d", "u_rx_capture.u_fifo1.g_read_pointer_sync[*].u_sync.d", "u_rx_capture.u_fifo1.g_write_pointer_sync[*].u_sync.d", "u_rx_capture.u_sync_run_state0.d", "u_rx_capture.u_sync_run_state1.d", "u_rx_capture.u_sync_run_state2.d", "u_rx_capture.u_sync_run_state3.d"]
reason = "single levels, toggles, handshake requests and acknowledges, and Gray-coded FIFO pointers, each into a two-flop csync_sync_bit"

[[crossing]]
scheme = "qualified"
from = ["chirp_words"]
to = ["u_chirp_ctrl.pending"]
reason = "held words of the four-phase handshake, loaded on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["result_bundle"]
to = ["u_ahb_regs.result"]
reason = "held result bundle of the four-phase handshake, loaded on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_rx_capture.u_fifo0.g_entry[*].entry_data", "u_rx_capture.u_fifo1.g_entry[*].entry_data"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["chirp_applied_id"]
to = ["event_id"]
reason = "changes only with the chirp-start toggle and is sampled once the toggle is synchronized"

[[crossing]]
scheme = "static"
from = ["cfg", "coefficients", "u_ahb_regs.track_channel", "u_ahb_regs.track_enable"]
reason = "static registers, written only while the core is disabled and idle (the lock of the interface, section 5)"

# The tester drives and strobes the functional pins on scan_clk during shift,
# with the same budget as the chains
[[timing.port]]
name = ["adc_*", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready", "hwdata", "chirp_*", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Supplies enter at both ends of every met5 strap (make power-sources)
[power]
sources.VPWR = [
  ["met5", 1.00, 38.08],
  ["met5", 2616.40, 38.08],
  ["met5", 1.00, 65.28],
  ["met5", 2616.40, 65.28],
  ["met5", 1.00, 92.48],
  ["met5", 2616.40, 92.48],
  ["met5", 1.00, 119.68],
  ["met5", 2616.40, 119.68],
  ["met5", 1.00, 146.88],
  ["met5", 2616.40, 146.88],
  ["met5", 1.00, 174.08],
  ["met5", 2616.40, 174.08],
  ["met5", 1.00, 201.28],
  ["met5", 2616.40, 201.28],
  ["met5", 1.00, 228.48],
  ["met5", 2616.40, 228.48],
  ["met5", 1.00, 255.68],
  ["met5", 2616.40, 255.68],
  ["met5", 1.00, 282.88],
  ["met5", 2616.40, 282.88],
  ["met5", 1.00, 310.08],
  ["met5", 2616.40, 310.08],
  ["met5", 1.00, 337.28],
  ["met5", 2616.40, 337.28],
  ["met5", 1.00, 364.48],
  ["met5", 2616.40, 364.48],
  ["met5", 1.00, 391.68],
  ["met5", 2616.40, 391.68],
  ["met5", 1.00, 418.88],
  ["met5", 2616.40, 418.88],
  ["met5", 1.00, 446.08],
  ["met5", 2616.40, 446.08],
  ["met5", 1.00, 473.28],
  ["met5", 2616.40, 473.28],
  ["met5", 1.00, 500.48],
  ["met5", 2616.40, 500.48],
  ["met5", 1.00, 527.68],
  ["met5", 2616.40, 527.68],
  ["met5", 1.00, 554.88],
  ["met5", 2616.40, 554.88],
  ["met5", 1.00, 582.08],
  ["met5", 2616.40, 582.08],
  ["met5", 1.00, 609.28],
  ["met5", 2616.40, 609.28],
  ["met5", 1.00, 636.48],
  ["met5", 2616.40, 636.48],
  ["met5", 1.00, 663.68],
  ["met5", 2616.40, 663.68],
  ["met5", 1.00, 690.88],
  ["met5", 2616.40, 690.88],
  ["met5", 1.00, 718.08],
  ["met5", 2616.40, 718.08],
  ["met5", 1.00, 745.28],
  ["met5", 2616.40, 745.28],
  ["met5", 1.00, 772.48],
  ["met5", 2616.40, 772.48],
  ["met5", 1.00, 799.68],
  ["met5", 2616.40, 799.68],
  ["met5", 1.00, 826.88],
  ["met5", 2616.40, 826.88],
  ["met5", 1.00, 854.08],
  ["met5", 2616.40, 854.08],
  ["met5", 1.00, 881.28],
  ["met5", 2616.40, 881.28],
  ["met5", 1.00, 908.48],
  ["met5", 2616.40, 908.48],
  ["met5", 1.00, 935.68],
  ["met5", 2616.40, 935.68],
  ["met5", 1.00, 962.88],
  ["met5", 2616.40, 962.88],
  ["met5", 1.00, 990.08],
  ["met5", 2616.40, 990.08],
  ["met5", 1.00, 1017.28],
  ["met5", 2616.40, 1017.28],
  ["met5", 1.00, 1044.48],
  ["met5", 2616.40, 1044.48],
  ["met5", 1.00, 1071.68],
  ["met5", 2616.40, 1071.68],
  ["met5", 1.00, 1098.88],
  ["met5", 2616.40, 1098.88],
  ["met5", 1.00, 1126.08],
  ["met5", 2616.40, 1126.08],
  ["met5", 1.00, 1153.28],
  ["met5", 2616.40, 1153.28],
  ["met5", 1.00, 1180.48],
  ["met5", 2616.40, 1180.48],
  ["met5", 1.00, 1207.68],
  ["met5", 2616.40, 1207.68],
  ["met5", 1.00, 1234.88],
  ["met5", 2616.40, 1234.88],
  ["met5", 1.00, 1262.08],
  ["met5", 2616.40, 1262.08],
  ["met5", 1.00, 1289.28],
  ["met5", 2616.40, 1289.28],
  ["met5", 1.00, 1316.48],
  ["met5", 2616.40, 1316.48],
  ["met5", 1.00, 1343.68],
  ["met5", 2616.40, 1343.68],
  ["met5", 1.00, 1370.88],
  ["met5", 2616.40, 1370.88],
  ["met5", 1.00, 1398.08],
  ["met5", 2616.40, 1398.08],
  ["met5", 1.00, 1425.28],
  ["met5", 2616.40, 1425.28],
  ["met5", 1.00, 1452.48],
  ["met5", 2616.40, 1452.48],
  ["met5", 1.00, 1479.68],
  ["met5", 2616.40, 1479.68],
  ["met5", 1.00, 1506.88],
  ["met5", 2616.40, 1506.88],
  ["met5", 1.00, 1534.08],
  ["met5", 2616.40, 1534.08],
  ["met5", 1.00, 1561.28],
  ["met5", 2616.40, 1561.28],
  ["met5", 1.00, 1588.48],
  ["met5", 2616.40, 1588.48],
  ["met5", 1.00, 1615.68],
  ["met5", 2616.40, 1615.68],
  ["met5", 1.00, 1642.88],
  ["met5", 2616.40, 1642.88],
  ["met5", 1.00, 1670.08],
  ["met5", 2616.40, 1670.08],
  ["met5", 1.00, 1697.28],
  ["met5", 2616.40, 1697.28],
  ["met5", 1.00, 1724.48],
  ["met5", 2616.40, 1724.48],
]
sources.VGND = [
  ["met5", 1.00, 24.48],
  ["met5", 2616.40, 24.48],
  ["met5", 1.00, 51.68],
  ["met5", 2616.40, 51.68],
  ["met5", 1.00, 78.88],
  ["met5", 2616.40, 78.88],
  ["met5", 1.00, 106.08],
  ["met5", 2616.40, 106.08],
  ["met5", 1.00, 133.28],
  ["met5", 2616.40, 133.28],
  ["met5", 1.00, 160.48],
  ["met5", 2616.40, 160.48],
  ["met5", 1.00, 187.68],
  ["met5", 2616.40, 187.68],
  ["met5", 1.00, 214.88],
  ["met5", 2616.40, 214.88],
  ["met5", 1.00, 242.08],
  ["met5", 2616.40, 242.08],
  ["met5", 1.00, 269.28],
  ["met5", 2616.40, 269.28],
  ["met5", 1.00, 296.48],
  ["met5", 2616.40, 296.48],
  ["met5", 1.00, 323.68],
  ["met5", 2616.40, 323.68],
  ["met5", 1.00, 350.88],
  ["met5", 2616.40, 350.88],
  ["met5", 1.00, 378.08],
  ["met5", 2616.40, 378.08],
  ["met5", 1.00, 405.28],
  ["met5", 2616.40, 405.28],
  ["met5", 1.00, 432.48],
  ["met5", 2616.40, 432.48],
  ["met5", 1.00, 459.68],
  ["met5", 2616.40, 459.68],
  ["met5", 1.00, 486.88],
  ["met5", 2616.40, 486.88],
  ["met5", 1.00, 514.08],
  ["met5", 2616.40, 514.08],
  ["met5", 1.00, 541.28],
  ["met5", 2616.40, 541.28],
  ["met5", 1.00, 568.48],
  ["met5", 2616.40, 568.48],
  ["met5", 1.00, 595.68],
  ["met5", 2616.40, 595.68],
  ["met5", 1.00, 622.88],
  ["met5", 2616.40, 622.88],
  ["met5", 1.00, 650.08],
  ["met5", 2616.40, 650.08],
  ["met5", 1.00, 677.28],
  ["met5", 2616.40, 677.28],
  ["met5", 1.00, 704.48],
  ["met5", 2616.40, 704.48],
  ["met5", 1.00, 731.68],
  ["met5", 2616.40, 731.68],
  ["met5", 1.00, 758.88],
  ["met5", 2616.40, 758.88],
  ["met5", 1.00, 786.08],
  ["met5", 2616.40, 786.08],
  ["met5", 1.00, 813.28],
  ["met5", 2616.40, 813.28],
  ["met5", 1.00, 840.48],
  ["met5", 2616.40, 840.48],
  ["met5", 1.00, 867.68],
  ["met5", 2616.40, 867.68],
  ["met5", 1.00, 894.88],
  ["met5", 2616.40, 894.88],
  ["met5", 1.00, 922.08],
  ["met5", 2616.40, 922.08],
  ["met5", 1.00, 949.28],
  ["met5", 2616.40, 949.28],
  ["met5", 1.00, 976.48],
  ["met5", 2616.40, 976.48],
  ["met5", 1.00, 1003.68],
  ["met5", 2616.40, 1003.68],
  ["met5", 1.00, 1030.88],
  ["met5", 2616.40, 1030.88],
  ["met5", 1.00, 1058.08],
  ["met5", 2616.40, 1058.08],
  ["met5", 1.00, 1085.28],
  ["met5", 2616.40, 1085.28],
  ["met5", 1.00, 1112.48],
  ["met5", 2616.40, 1112.48],
  ["met5", 1.00, 1139.68],
  ["met5", 2616.40, 1139.68],
  ["met5", 1.00, 1166.88],
  ["met5", 2616.40, 1166.88],
  ["met5", 1.00, 1194.08],
  ["met5", 2616.40, 1194.08],
  ["met5", 1.00, 1221.28],
  ["met5", 2616.40, 1221.28],
  ["met5", 1.00, 1248.48],
  ["met5", 2616.40, 1248.48],
  ["met5", 1.00, 1275.68],
  ["met5", 2616.40, 1275.68],
  ["met5", 1.00, 1302.88],
  ["met5", 2616.40, 1302.88],
  ["met5", 1.00, 1330.08],
  ["met5", 2616.40, 1330.08],
  ["met5", 1.00, 1357.28],
  ["met5", 2616.40, 1357.28],
  ["met5", 1.00, 1384.48],
  ["met5", 2616.40, 1384.48],
  ["met5", 1.00, 1411.68],
  ["met5", 2616.40, 1411.68],
  ["met5", 1.00, 1438.88],
  ["met5", 2616.40, 1438.88],
  ["met5", 1.00, 1466.08],
  ["met5", 2616.40, 1466.08],
  ["met5", 1.00, 1493.28],
  ["met5", 2616.40, 1493.28],
  ["met5", 1.00, 1520.48],
  ["met5", 2616.40, 1520.48],
  ["met5", 1.00, 1547.68],
  ["met5", 2616.40, 1547.68],
  ["met5", 1.00, 1574.88],
  ["met5", 2616.40, 1574.88],
  ["met5", 1.00, 1602.08],
  ["met5", 2616.40, 1602.08],
  ["met5", 1.00, 1629.28],
  ["met5", 2616.40, 1629.28],
  ["met5", 1.00, 1656.48],
  ["met5", 2616.40, 1656.48],
  ["met5", 1.00, 1683.68],
  ["met5", 2616.40, 1683.68],
  ["met5", 1.00, 1710.88],
  ["met5", 2616.40, 1710.88],
  ["met5", 1.00, 1738.08],
  ["met5", 2616.40, 1738.08],
]
