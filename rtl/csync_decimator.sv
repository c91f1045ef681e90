// ----------------------------------------------------------------------------
// csync_decimator.sv    Polyphase 4:1 decimation filter, four rails
// ----------------------------------------------------------------------------

module csync_decimator #(
  parameter int TAPS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [16*TAPS-1:0] coefficients,
  input  logic               mix_valid,
  input  logic               mix_first,
  input  logic               chirp_abort,
  input  logic [15:0]        mix_i0,
  input  logic [15:0]        mix_q0,
  input  logic [15:0]        mix_i1,
  input  logic [15:0]        mix_q1,
  output logic               dec_valid,
  output logic               dec_first,
  output logic               dec_abort,
  output logic [15:0]        dec_i0,
  output logic [15:0]        dec_q0,
  output logic [15:0]        dec_i1,
  output logic [15:0]        dec_q1
);

  // Slot m of the transposed structure accumulates the output that is m
  // outputs ahead, from taps 4m upward. SUM_WIDTH holds TAPS full-scale
  // products plus the rounding constant.
  localparam int SLOTS        = TAPS / 4;
  localparam int SUM_WIDTH    = 31 + $clog2(TAPS + 1);
  localparam int SCALED_WIDTH = SUM_WIDTH - 16;

  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = 32768;

  function automatic logic [15:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SCALED_WIDTH-1:0] scaled;
    scaled = value[SUM_WIDTH-1:16];
    if (scaled > 16383) begin
      return 16'sd16383;
    end else if (scaled < -16383) begin
      return -16'sd16383;
    end else begin
      return scaled[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  // An input is taken into the operand registers in its mix_valid cycle for
  // channel 0 and in the next cycle for channel 1, which relies on the mixer
  // holding mix_i1 and mix_q1 until then. Each channel is then multiplied one
  // cycle and accumulated the next, so the stages run one cycle apart.
  logic       clear;
  logic       clear_q;
  logic [1:0] input_phase;
  logic [1:0] phase;
  logic       input_shift;
  logic       shift;
  logic       second;
  logic       third;
  logic       fourth;
  logic       pending_first;

  // An abandon reaches the receive side's output at least one cycle after
  // that chirp's first sample and at least one cycle before the next chirp's
  // first sample. Delayed by the six cycles from a first sample to clear_q
  // (three in the replica, two in the mixer and one in clear_q), it falls
  // after the abandoned chirp's clear_q and before the next one's. It then
  // cancels a first output that is still to come, which would otherwise open
  // a window after the abandon with nothing to close it.
  logic [5:0] abort_line;
  logic       abort_aligned;

  assign abort_aligned = abort_line[5];
  assign clear       = mix_valid & mix_first;
  assign input_phase = mix_first ? 2'd0 : phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= '0;
      input_shift    <= 1'b0;
      shift          <= 1'b0;
      second         <= 1'b0;
      third          <= 1'b0;
      fourth         <= 1'b0;
      clear_q        <= 1'b0;
      pending_first  <= 1'b0;
      dec_valid      <= 1'b0;
      dec_first      <= 1'b0;
      dec_abort      <= 1'b0;
      abort_line     <= '0;
    end else begin
      abort_line <= {abort_line[4:0], chirp_abort};
      dec_abort  <= abort_aligned;
      second    <= mix_valid;
      third     <= second;
      fourth    <= third;
      clear_q   <= clear;
      dec_valid <= fourth & shift;
      dec_first <= fourth & shift & pending_first & ~abort_aligned;
      if (mix_valid) begin
        phase       <= input_phase + 2'd1;
        input_shift <= (input_phase == 2'd3);
      end
      if (second) begin
        shift <= input_shift;
      end
      if (clear_q) begin
        pending_first <= 1'b1;
      end else if ((fourth & shift) | abort_aligned) begin
        pending_first <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shared clock gates
  // --------------------------------------------------------------------------

  logic operand_clk;
  logic coefficient_clk;
  logic product_clk;
  logic accumulator_clk;
  logic output0_clk;
  logic output1_clk;

  csync_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (mix_valid | second),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  csync_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (mix_valid),
    .test_enable (scan_en),
    .gclk        (coefficient_clk)
  );

  csync_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (second | third),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  csync_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (third | fourth | clear_q),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  csync_clock_gate u_output0_gate (
    .clk         (clk),
    .enable      (third & shift),
    .test_enable (scan_en),
    .gclk        (output0_clk)
  );

  csync_clock_gate u_output1_gate (
    .clk         (clk),
    .enable      (fourth & shift),
    .test_enable (scan_en),
    .gclk        (output1_clk)
  );

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic [1:0]         tap;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;

  assign tap = 2'd3 - input_phase;

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
    end else if (second) begin
      operand_i <= mix_i1;
      operand_q <= mix_q1;
    end else begin
      operand_i <= mix_i0;
      operand_q <= mix_q0;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply and accumulate slots
  // --------------------------------------------------------------------------

  // Each slot keeps both channels of a rail in a front and a back register
  // and rotates them through one adder, channel 0 and channel 1 in turn, so
  // the adder input needs no channel select.
  logic signed [SUM_WIDTH-1:0] sum_i [SLOTS+1];
  logic signed [SUM_WIDTH-1:0] sum_q [SLOTS+1];

  assign sum_i[SLOTS] = ROUNDING;
  assign sum_q[SLOTS] = ROUNDING;

  for (genvar m = 0; m < SLOTS; m++) begin : g_slot
    localparam int WIDTH = 31 + $clog2(TAPS - 4*m + 1);

    logic [63:0]             group;
    logic signed [15:0]      coefficient;
    logic signed [31:0]      product_i;
    logic signed [31:0]      product_q;
    logic signed [WIDTH-1:0] front_i;
    logic signed [WIDTH-1:0] front_q;
    logic signed [WIDTH-1:0] back_i;
    logic signed [WIDTH-1:0] back_q;
    logic signed [WIDTH-1:0] total_i;
    logic signed [WIDTH-1:0] total_q;

    // Coefficient of this slot's tap for the input phase
    assign group = coefficients[64*m +: 64];

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= group[16*tap +: 16];
      end
    end

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_i <= '0;
        product_q <= '0;
      end else begin
        product_i <= coefficient * operand_i;
        product_q <= coefficient * operand_q;
      end
    end

    // Add, then move one slot down at the block's last input
    assign total_i = front_i + WIDTH'(product_i);
    assign total_q = front_q + WIDTH'(product_q);

    assign sum_i[m] = SUM_WIDTH'(total_i);
    assign sum_q[m] = SUM_WIDTH'(total_q);

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        front_i <= '0;
        front_q <= '0;
        back_i  <= '0;
        back_q  <= '0;
      end else if (clear_q) begin
        front_i <= WIDTH'(ROUNDING);
        front_q <= WIDTH'(ROUNDING);
        back_i  <= WIDTH'(ROUNDING);
        back_q  <= WIDTH'(ROUNDING);
      end else begin
        front_i <= back_i;
        front_q <= back_q;
        back_i  <= shift ? WIDTH'(sum_i[m+1]) : total_i;
        back_q  <= shift ? WIDTH'(sum_q[m+1]) : total_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rounding, limiting and output registers
  // --------------------------------------------------------------------------

  // The accumulators start from the rounding constant, so slot 0 already
  // holds acc + 32768 when the output is taken.
  always_ff @(posedge output0_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_i0 <= '0;
      dec_q0 <= '0;
    end else begin
      dec_i0 <= saturate(sum_i[0]);
      dec_q0 <= saturate(sum_q[0]);
    end
  end

  always_ff @(posedge output1_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_i1 <= '0;
      dec_q1 <= '0;
    end else begin
      dec_i1 <= saturate(sum_i[0]);
      dec_q1 <= saturate(sum_q[0]);
    end
  end

endmodule
