// ----------------------------------------------------------------------------
// csync_dechirp_mixer.sv    Complex dechirp of both channels
// ----------------------------------------------------------------------------

module csync_dechirp_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        nco_valid,
  input  logic        nco_first,
  input  logic [11:0] nco_cos,
  input  logic [11:0] nco_sin,
  input  logic [11:0] nco_i0,
  input  logic [11:0] nco_q0,
  input  logic [11:0] nco_i1,
  input  logic [11:0] nco_q1,
  output logic        mix_valid,
  output logic        mix_first,
  output logic [15:0] mix_i0,
  output logic [15:0] mix_q0,
  output logic [15:0] mix_i1,
  output logic [15:0] mix_q1
);

  // --------------------------------------------------------------------------
  // Channel sequencing
  // --------------------------------------------------------------------------

  // Channel 0 is mixed in the nco_valid cycle and channel 1 in the next one.
  // The replica holds its outputs from one sample to the next, two cycles
  // apart at least, so nothing is held here.
  logic second;
  logic first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second    <= 1'b0;
      first_q   <= 1'b0;
      mix_valid <= 1'b0;
      mix_first <= 1'b0;
    end else begin
      second    <= nco_valid;
      mix_valid <= second;
      mix_first <= second & first_q;
      if (nco_valid) begin
        first_q <= nco_first;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Complex multiplier
  // --------------------------------------------------------------------------

  logic signed [11:0] in_phase;
  logic signed [11:0] quadrature;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [23:0] in_phase_cosine;
  logic signed [23:0] in_phase_sine;
  logic signed [23:0] quadrature_cosine;
  logic signed [23:0] quadrature_sine;
  logic signed [23:0] real_part;
  logic signed [23:0] imaginary_part;

  assign in_phase   = second ? nco_i1 : nco_i0;
  assign quadrature = second ? nco_q1 : nco_q0;
  assign cosine     = nco_cos;
  assign sine       = nco_sin;

  assign in_phase_cosine   = in_phase * cosine;
  assign in_phase_sine     = in_phase * sine;
  assign quadrature_cosine = quadrature * cosine;
  assign quadrature_sine   = quadrature * sine;

  assign real_part      = in_phase_cosine + quadrature_sine + 24'sd128;
  assign imaginary_part = quadrature_cosine - in_phase_sine + 24'sd128;

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic channel0_clk;
  logic channel1_clk;

  csync_clock_gate u_channel0_gate (
    .clk         (clk),
    .enable      (nco_valid),
    .test_enable (scan_en),
    .gclk        (channel0_clk)
  );

  csync_clock_gate u_channel1_gate (
    .clk         (clk),
    .enable      (second),
    .test_enable (scan_en),
    .gclk        (channel1_clk)
  );

  always_ff @(posedge channel0_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i0 <= '0;
      mix_q0 <= '0;
    end else begin
      mix_i0 <= real_part[23:8];
      mix_q0 <= imaginary_part[23:8];
    end
  end

  always_ff @(posedge channel1_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i1 <= '0;
      mix_q1 <= '0;
    end else begin
      mix_i1 <= real_part[23:8];
      mix_q1 <= imaginary_part[23:8];
    end
  end

endmodule
