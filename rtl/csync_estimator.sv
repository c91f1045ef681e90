// ----------------------------------------------------------------------------
// csync_estimator.sv    Peak magnitude, fractional range, phase, Doppler
// ----------------------------------------------------------------------------

module csync_estimator
  import csync_pkg::*;
  import csync_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_enable,
  input  logic        start,
  input  logic [8:0]  peak_bin0,
  input  logic [8:0]  peak_bin1,
  output logic        read_enable,
  output logic        read_channel,
  output logic [7:0]  read_address0,
  output logic [7:0]  read_address1,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        done,
  output logic        busy,
  output estimate_t   estimate0,
  output estimate_t   estimate1
);

  typedef enum logic [3:0] {
    IDLE,
    ISSUE,
    WAIT,
    CAPTURE,
    SQUARE_I,
    SQUARE_Q,
    SUM,
    ROOT,
    DIVIDE_SETUP,
    DIVIDE,
    WRITE,
    FINISH
  } state_t;

  localparam logic [1:0] CENTER = 2'd0;
  localparam logic [1:0] BELOW  = 2'd1;
  localparam logic [1:0] ABOVE  = 2'd2;

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    logic [8:0] result;
    for (int b = 0; b < 9; b++) begin
      result[b] = value[8-b];
    end
    return result;
  endfunction

  state_t      state;
  logic        channel;
  logic [1:0]  neighbour;
  logic [3:0]  count;
  logic        bank;
  logic        prev_valid;
  logic        divide_positive;
  logic        divide_clamp;
  logic        divide_negative;

  logic [8:0]  bin0;
  logic [8:0]  bin1;
  logic [31:0] word;
  logic [31:0] product;
  logic [31:0] radicand;
  logic [19:0] remainder;
  logic [15:0] root;
  logic [15:0] magnitude_center;
  logic [15:0] magnitude_below;
  logic [15:0] magnitude_above;

  logic        cordic_active;
  logic [3:0]  cordic_step;
  logic [18:0] cordic_x;
  logic [18:0] cordic_y;
  logic [15:0] cordic_z;

  // --------------------------------------------------------------------------
  // Bin selection and read port
  // --------------------------------------------------------------------------

  logic [8:0] bin;
  logic [8:0] read_bin;
  logic [8:0] read_index;

  assign bin = channel ? bin1 : bin0;

  always_comb begin
    case (neighbour)
      BELOW:   read_bin = bin - 9'd1;
      ABOVE:   read_bin = bin + 9'd1;
      default: read_bin = bin;
    endcase
  end

  assign read_index    = bit_reverse(read_bin);
  assign read_enable   = (state == ISSUE);
  assign read_channel  = channel;
  assign read_address0 = read_index[8:1];
  assign read_address1 = read_index[8:1];

  // Peak bins of both channels
  logic start_accept;
  logic bin_clock;

  assign start_accept = start & (state == IDLE);

  csync_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gclk        (bin_clock)
  );

  always_ff @(posedge bin_clock or negedge rst_n) begin
    if (!rst_n) begin
      bin0 <= '0;
      bin1 <= '0;
    end else begin
      bin0 <= peak_bin0;
      bin1 <= peak_bin1;
    end
  end

  // Read word, from the bank of the index parity. Q moves into the upper
  // half after the I square, so the multiplier reads flops with no select.
  logic word_clock;

  csync_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((state == CAPTURE) | (state == SQUARE_I)),
    .test_enable (scan_en),
    .gclk        (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (state == SQUARE_I) begin
      word <= {word[15:0], word[15:0]};
    end else if (bank) begin
      word <= read_data1;
    end else begin
      word <= read_data0;
    end
  end

  // --------------------------------------------------------------------------
  // Squared magnitude
  // --------------------------------------------------------------------------

  logic signed [15:0] square_input;
  logic               product_load;
  logic               product_clock;
  logic               radicand_load;
  logic               radicand_clock;

  assign square_input  = word[31:16];
  assign product_load  = (state == SQUARE_I) | (state == SQUARE_Q);
  assign radicand_load = (state == SQUARE_Q) | (state == SUM) | (state == ROOT);

  // The square is registered before the sum so that the multiplier and the
  // 32-bit adder take a cycle each, which closes the root step at ss.
  csync_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gclk        (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 32'(square_input * square_input);
    end
  end

  csync_clock_gate u_radicand_gate (
    .clk         (clk),
    .enable      (radicand_load),
    .test_enable (scan_en),
    .gclk        (radicand_clock)
  );

  always_ff @(posedge radicand_clock or negedge rst_n) begin
    if (!rst_n) begin
      radicand <= '0;
    end else if (state == SQUARE_Q) begin
      radicand <= product;
    end else if (state == SUM) begin
      radicand <= radicand + product;
    end else begin
      radicand <= {radicand[29:0], 2'b00};
    end
  end

  // --------------------------------------------------------------------------
  // Shared restoring step for the square root and the division
  // --------------------------------------------------------------------------

  logic signed [16:0] numerator;
  logic        [15:0] numerator_magnitude;
  logic        [19:0] curvature;
  logic signed [19:0] denominator;
  logic        [19:0] step_shifted;
  logic        [19:0] step_subtrahend;
  logic        [20:0] step_difference;
  logic               step_fits;
  logic        [15:0] step_root;

  assign numerator           = 17'(magnitude_above) - 17'(magnitude_below);
  assign numerator_magnitude = numerator[16] ? 16'(-numerator) : numerator[15:0];
  assign curvature           = (20'(magnitude_center) << 1) - 20'(magnitude_below) - 20'(magnitude_above);
  assign denominator         = {curvature[18:0], 1'b0};

  always_comb begin
    if (state == ROOT) begin
      step_shifted    = {remainder[17:0], radicand[31:30]};
      step_subtrahend = {2'b00, root, 2'b01};
    end else begin
      step_shifted    = {remainder[18:0], 1'b0};
      step_subtrahend = denominator;
    end
  end

  assign step_difference = {1'b0, step_shifted} - {1'b0, step_subtrahend};
  assign step_fits       = ~step_difference[20];
  assign step_root       = {root[14:0], step_fits};

  logic remainder_load;
  logic remainder_clock;

  assign remainder_load = (state == SUM) | (state == ROOT) | (state == DIVIDE_SETUP) | (state == DIVIDE);

  csync_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (remainder_load),
    .test_enable (scan_en),
    .gclk        (remainder_clock)
  );

  always_ff @(posedge remainder_clock or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      root      <= '0;
    end else if (state == SUM) begin
      remainder <= '0;
      root      <= '0;
    end else if (state == DIVIDE_SETUP) begin
      remainder <= 20'({numerator_magnitude, 1'b0});
      root      <= '0;
    end else begin
      remainder <= step_fits ? step_difference[19:0] : step_shifted;
      root      <= step_root;
    end
  end

  // Magnitudes of the three bins, taken from the last root step
  logic root_last;
  logic center_clock;
  logic below_clock;
  logic above_clock;

  assign root_last = (state == ROOT) & (count == 4'd0);

  csync_clock_gate u_center_gate (
    .clk         (clk),
    .enable      (root_last & (neighbour == CENTER)),
    .test_enable (scan_en),
    .gclk        (center_clock)
  );

  csync_clock_gate u_below_gate (
    .clk         (clk),
    .enable      (root_last & (neighbour == BELOW)),
    .test_enable (scan_en),
    .gclk        (below_clock)
  );

  csync_clock_gate u_above_gate (
    .clk         (clk),
    .enable      (root_last & (neighbour == ABOVE)),
    .test_enable (scan_en),
    .gclk        (above_clock)
  );

  always_ff @(posedge center_clock or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_center <= '0;
    end else begin
      magnitude_center <= step_root;
    end
  end

  always_ff @(posedge below_clock or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_below <= '0;
    end else begin
      magnitude_below <= step_root;
    end
  end

  always_ff @(posedge above_clock or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_above <= '0;
    end else begin
      magnitude_above <= step_root;
    end
  end

  // --------------------------------------------------------------------------
  // Phase by CORDIC vectoring
  // --------------------------------------------------------------------------

  logic               cordic_load;
  logic               cordic_clock;
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;
  logic signed [18:0] cordic_x_shifted;
  logic signed [18:0] cordic_y_shifted;
  logic        [15:0] cordic_angle;

  assign cordic_load      = (state == SQUARE_I) & (neighbour == CENTER);
  assign word_i           = word[31:16];
  assign word_q           = word[15:0];
  assign cordic_x_shifted = $signed(cordic_x) >>> cordic_step;
  assign cordic_y_shifted = $signed(cordic_y) >>> cordic_step;
  assign cordic_angle     = CORDIC_ANGLES[16*cordic_step +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_active <= 1'b0;
      cordic_step   <= '0;
    end else if (cordic_load) begin
      cordic_active <= 1'b1;
      cordic_step   <= '0;
    end else if (cordic_active) begin
      cordic_active <= (cordic_step != 4'd13);
      cordic_step   <= cordic_step + 4'd1;
    end
  end

  csync_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (cordic_load | cordic_active),
    .test_enable (scan_en),
    .gclk        (cordic_clock)
  );

  always_ff @(posedge cordic_clock or negedge rst_n) begin
    if (!rst_n) begin
      cordic_x <= '0;
      cordic_y <= '0;
      cordic_z <= '0;
    end else if (cordic_load) begin
      if (word_i[15]) begin
        cordic_x <= -19'(word_i);
        cordic_y <= -19'(word_q);
        cordic_z <= 16'h8000;
      end else begin
        cordic_x <= 19'(word_i);
        cordic_y <= 19'(word_q);
        cordic_z <= 16'h0000;
      end
    end else if (cordic_y[18]) begin
      cordic_x <= cordic_x - cordic_y_shifted;
      cordic_y <= cordic_y + cordic_x_shifted;
      cordic_z <= cordic_z - cordic_angle;
    end else begin
      cordic_x <= cordic_x + cordic_y_shifted;
      cordic_y <= cordic_y - cordic_x_shifted;
      cordic_z <= cordic_z + cordic_angle;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic denominator_positive;
  logic numerator_clamps;

  assign denominator_positive = ~denominator[19] & (denominator != '0);
  assign numerator_clamps     = {3'b000, numerator_magnitude, 1'b0} >= denominator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      channel         <= 1'b0;
      neighbour       <= CENTER;
      count           <= '0;
      bank            <= 1'b0;
      divide_positive <= 1'b0;
      divide_clamp    <= 1'b0;
      divide_negative <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= ISSUE;
            channel   <= 1'b0;
            neighbour <= CENTER;
          end
        end

        ISSUE: begin
          bank  <= ^read_bin;
          state <= WAIT;
        end

        // Read data arrives two cycles after the address: one in the macro,
        // one in its read register
        WAIT: begin
          state <= CAPTURE;
        end

        CAPTURE: begin
          state <= SQUARE_I;
        end

        SQUARE_I: begin
          state <= SQUARE_Q;
        end

        SQUARE_Q: begin
          state <= SUM;
        end

        SUM: begin
          count <= 4'd15;
          state <= ROOT;
        end

        ROOT: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            if (neighbour == ABOVE) begin
              state <= DIVIDE_SETUP;
            end else begin
              neighbour <= neighbour + 2'd1;
              state     <= ISSUE;
            end
          end
        end

        DIVIDE_SETUP: begin
          divide_positive <= denominator_positive;
          divide_clamp    <= numerator_clamps;
          divide_negative <= numerator[16];
          count           <= 4'd13;
          if (denominator_positive & ~numerator_clamps) begin
            state <= DIVIDE;
          end else begin
            state <= WRITE;
          end
        end

        DIVIDE: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          if (channel) begin
            state <= FINISH;
          end else begin
            channel   <= 1'b1;
            neighbour <= CENTER;
            state     <= ISSUE;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = (state == FINISH);
  assign busy = (state != IDLE);

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [15:0] quotient;
  logic [15:0] fraction;
  logic [15:0] previous_phase;
  logic [15:0] doppler;
  estimate_t   estimate;

  always_comb begin
    if (!divide_positive) begin
      quotient = 16'd0;
    end else if (divide_clamp) begin
      quotient = 16'd16384;
    end else begin
      quotient = {2'b00, root[13:0]};
    end
  end

  assign fraction       = divide_negative ? -quotient : quotient;
  assign previous_phase = channel ? estimate1.phase : estimate0.phase;
  assign doppler        = prev_valid ? cordic_z - previous_phase : 16'd0;

  assign estimate.bin       = bin;
  assign estimate.fraction  = fraction;
  assign estimate.magnitude = magnitude_center;
  assign estimate.phase     = cordic_z;
  assign estimate.doppler   = doppler;

  // The first estimate begun after an enable rise or a reset carries no
  // Doppler. Frames that finish while the enable is low keep theirs.
  logic enable_previous;
  logic enable_rise;
  logic restart_pending;
  logic estimate_begin;

  assign enable_rise    = core_enable & ~enable_previous;
  assign estimate_begin = (state == IDLE) & start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      restart_pending <= 1'b0;
      prev_valid      <= 1'b0;
    end else begin
      enable_previous <= core_enable;
      if (estimate_begin) begin
        restart_pending <= 1'b0;
      end else if (enable_rise) begin
        restart_pending <= 1'b1;
      end
      if (estimate_begin & (restart_pending | enable_rise)) begin
        prev_valid <= 1'b0;
      end else if ((state == WRITE) & channel) begin
        prev_valid <= 1'b1;
      end
    end
  end

  logic estimate0_clock;
  logic estimate1_clock;

  csync_clock_gate u_estimate0_gate (
    .clk         (clk),
    .enable      ((state == WRITE) & ~channel),
    .test_enable (scan_en),
    .gclk        (estimate0_clock)
  );

  csync_clock_gate u_estimate1_gate (
    .clk         (clk),
    .enable      ((state == WRITE) & channel),
    .test_enable (scan_en),
    .gclk        (estimate1_clock)
  );

  always_ff @(posedge estimate0_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate0 <= '0;
    end else begin
      estimate0 <= estimate;
    end
  end

  always_ff @(posedge estimate1_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate1 <= '0;
    end else begin
      estimate1 <= estimate;
    end
  end

endmodule
