// ----------------------------------------------------------------------------
// csync_reset_sync.sv    Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module csync_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic released;

  // The stages hold 1 while in reset. A simulation that starts with them at 0
  // then still sees the output fall when rst_n is first asserted, so flops on
  // a stopped or gated clock take their reset values too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= clear;
      stage2 <= stage1 | clear;
    end
  end

  assign released = ~stage2;

  // Scan controls every reset directly from the pin
  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
