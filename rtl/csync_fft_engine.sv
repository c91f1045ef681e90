// ----------------------------------------------------------------------------
// csync_fft_engine.sv    Radix-2 transform engine and peak search
// ----------------------------------------------------------------------------

module csync_fft_engine
  import csync_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [8:0]  bin_low,
  input  logic [8:0]  bin_high,

  // Operand reads, one word from each bank
  output logic        read_enable,
  output logic        read_channel,
  output logic [7:0]  read_address0,
  output logic [7:0]  read_address1,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,

  // Result writes, one word to each bank
  output logic        write_enable,
  output logic        write_channel,
  output logic [7:0]  write_address0,
  output logic [7:0]  write_address1,
  output logic [31:0] write_data0,
  output logic [31:0] write_data1,

  output logic        done,
  output logic        busy,
  output logic [8:0]  peak_bin0,
  output logic [8:0]  peak_bin1
);

  localparam logic [3:0] LAST_STAGE = 4'd8;
  localparam logic [4:0] LAST_PASS = 5'd17;

  // Butterfly tag carried down the pipeline
  typedef struct packed {
    logic       channel;
    logic [3:0] stage;
    logic [7:0] butterfly;
  } tag_t;

  // Sample index of operands a and b
  function automatic logic [8:0] lower_index(input logic [3:0] stage, input logic [7:0] butterfly);
    logic [7:0] low_mask;
    low_mask = 8'hFF >> stage;
    return {butterfly & ~low_mask, 1'b0} | {1'b0, butterfly & low_mask};
  endfunction

  function automatic logic [8:0] upper_index(input logic [3:0] stage, input logic [7:0] butterfly);
    return lower_index(stage, butterfly) | (9'h100 >> stage);
  endfunction

  // Lower output of the last stage, (d*32767 + 32768) >>> 16. The correction
  // reproduces that rounding for every 17-bit difference with one short adder.
  function automatic logic [15:0] last_stage_scale(input logic signed [16:0] delta);
    logic signed [17:0] correction;
    logic signed [17:0] adjusted;
    if (delta[0]) begin
      correction = (delta > 17'sd0) ? -18'sd1 : 18'sd1;
    end else if (delta <= -17'sd32768) begin
      correction = 18'sd3;
    end else if (delta > 17'sd32768) begin
      correction = -18'sd1;
    end else begin
      correction = 18'sd1;
    end
    adjusted = {delta[16], delta} + correction;
    return adjusted[16:1];
  endfunction

  // First quadrant of the cosine table, entry 128 is zero
  function automatic logic [14:0] quarter_cosine(input logic [7:0] index);
    return index[7] ? 15'd0 : TWIDDLE_COSINE[16 * index[6:0] +: 15];
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = value[7 - i];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Pass p covers channel p[0] at stage p[4:1]. A butterfly's results are
  // written seven cycles after its read is issued, far less than the 256-cycle
  // pass of the other channel, so a channel's next stage reads settled data.
  // A read and a write of one macro in the same cycle belong to different
  // butterflies of the pass and never share an address.
  logic       issue_active;
  logic [4:0] pass;
  logic [7:0] butterfly;
  logic       engine_start;

  assign engine_start = start & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      pass <= 5'd0;
      butterfly <= 8'd0;
    end else if (engine_start) begin
      issue_active <= 1'b1;
      pass <= 5'd0;
      butterfly <= 8'd0;
    end else if (issue_active) begin
      butterfly <= butterfly + 8'd1;
      if (butterfly == 8'hFF) begin
        pass <= pass + 5'd1;
        if (pass == LAST_PASS) begin
          issue_active <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue stage, drives the read ports
  // --------------------------------------------------------------------------

  tag_t issue_tag;
  tag_t read_tag;
  logic issue_clock;
  logic issue_swap;
  logic [8:0] issue_lower;
  logic [8:0] issue_upper;

  assign issue_tag.channel = pass[0];
  assign issue_tag.stage = pass[4:1];
  assign issue_tag.butterfly = butterfly;
  assign issue_lower = lower_index(issue_tag.stage, butterfly);
  assign issue_upper = upper_index(issue_tag.stage, butterfly);
  assign issue_swap = ^butterfly;

  csync_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_active),
    .test_enable (scan_en),
    .gclk        (issue_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue_active;
    end
  end

  always_ff @(posedge issue_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
      read_channel <= 1'b0;
      read_address0 <= 8'd0;
      read_address1 <= 8'd0;
    end else begin
      read_tag <= issue_tag;
      read_channel <= issue_tag.channel;
      read_address0 <= issue_swap ? issue_upper[8:1] : issue_lower[8:1];
      read_address1 <= issue_swap ? issue_lower[8:1] : issue_upper[8:1];
    end
  end

  // --------------------------------------------------------------------------
  // Tag delay over the macro read and the read register
  // --------------------------------------------------------------------------

  logic fetch_valid;
  logic return_valid;
  tag_t fetch_tag;
  tag_t return_tag;
  logic fetch_clock;
  logic return_clock;

  csync_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (fetch_clock)
  );

  csync_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gclk        (return_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      return_valid <= fetch_valid;
    end
  end

  always_ff @(posedge fetch_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_tag <= '0;
    end else begin
      fetch_tag <= read_tag;
    end
  end

  always_ff @(posedge return_clock or negedge rst_n) begin
    if (!rst_n) begin
      return_tag <= '0;
    end else begin
      return_tag <= fetch_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Operand stage, bank words back to a and b
  // --------------------------------------------------------------------------

  logic        operand_valid;
  tag_t        operand_tag;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_clock;

  csync_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gclk        (operand_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= return_valid;
    end
  end

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_tag <= '0;
      operand_a <= 32'd0;
      operand_b <= 32'd0;
    end else begin
      operand_tag <= return_tag;
      operand_a <= (^return_tag.butterfly) ? read_data1 : read_data0;
      operand_b <= (^return_tag.butterfly) ? read_data0 : read_data1;
    end
  end

  // --------------------------------------------------------------------------
  // Difference stage, half sum, difference and twiddle
  // --------------------------------------------------------------------------

  logic signed [16:0] a_real;
  logic signed [16:0] a_imag;
  logic signed [16:0] b_real;
  logic signed [16:0] b_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] delta_real;
  logic signed [16:0] delta_imag;
  logic               operand_last;
  logic [7:0]         twiddle_index;
  logic               cosine_negative;
  logic [7:0]         cosine_index;
  logic [7:0]         sine_index;
  logic [15:0]        cosine_magnitude;
  logic [15:0]        sine_magnitude;

  assign a_real = {operand_a[31], operand_a[31:16]};
  assign a_imag = {operand_a[15], operand_a[15:0]};
  assign b_real = {operand_b[31], operand_b[31:16]};
  assign b_imag = {operand_b[15], operand_b[15:0]};

  assign sum_real = a_real + b_real + 17'sd1;
  assign sum_imag = a_imag + b_imag + 17'sd1;
  assign delta_real = a_real - b_real;
  assign delta_imag = a_imag - b_imag;

  assign operand_last = (operand_tag.stage == LAST_STAGE);

  // Twiddle t from the quadrant, WC[t] = -WC[256-t] and WS[t] = WC[|t-128|]
  assign twiddle_index = operand_tag.butterfly << operand_tag.stage;
  assign cosine_negative = twiddle_index[7] & (twiddle_index[6:0] != 7'd0);
  assign cosine_index = cosine_negative ? (8'd0 - twiddle_index) : twiddle_index;
  assign sine_index = twiddle_index[7] ? {1'b0, twiddle_index[6:0]} : (8'd128 - twiddle_index);
  assign cosine_magnitude = {1'b0, quarter_cosine(cosine_index)};
  assign sine_magnitude = {1'b0, quarter_cosine(sine_index)};

  logic               difference_valid;
  tag_t               difference_tag;
  logic [31:0]        half_word;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [15:0] twiddle_cosine;
  logic signed [15:0] twiddle_sine;
  logic               difference_clock;

  csync_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gclk        (difference_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= operand_valid;
    end
  end

  always_ff @(posedge difference_clock or negedge rst_n) begin
    if (!rst_n) begin
      difference_tag <= '0;
      half_word <= 32'd0;
      difference_real <= 17'sd0;
      difference_imag <= 17'sd0;
      twiddle_cosine <= 16'sd0;
      twiddle_sine <= 16'sd0;
    end else begin
      difference_tag <= operand_tag;
      half_word <= {sum_real[16:1], sum_imag[16:1]};
      // The last stage's twiddle is WC = 32767, WS = 0, so its lower output is a
      // plain scaling done here. That frees the multipliers for the peak powers.
      if (operand_last) begin
        difference_real <= 17'(signed'(last_stage_scale(delta_real)));
        difference_imag <= 17'(signed'(last_stage_scale(delta_imag)));
      end else begin
        difference_real <= delta_real;
        difference_imag <= delta_imag;
      end
      twiddle_cosine <= cosine_negative ? (16'd0 - cosine_magnitude) : cosine_magnitude;
      twiddle_sine <= sine_magnitude;
    end
  end

  // --------------------------------------------------------------------------
  // Factor stage
  // --------------------------------------------------------------------------

  // In the last stage the multipliers square the components of both outputs,
  // and the rounding stage adds them into the two bin powers. The factors are
  // registered so the multipliers start from flops and have a whole cycle.
  // The sine is negated for the fourth product, so both rounding sums are
  // plain additions.
  logic               difference_last;
  logic signed [15:0] half_real;
  logic signed [15:0] half_imag;

  assign difference_last = (difference_tag.stage == LAST_STAGE);
  assign half_real = half_word[31:16];
  assign half_imag = half_word[15:0];

  logic               factor_valid;
  tag_t               factor_tag;
  logic               factor_last;
  logic [31:0]        factor_half;
  logic signed [16:0] factor_left1;
  logic signed [16:0] factor_left2;
  logic signed [16:0] factor_left3;
  logic signed [16:0] factor_left4;
  logic signed [15:0] factor_right1;
  logic signed [15:0] factor_right2;
  logic signed [15:0] factor_right3;
  logic signed [15:0] factor_right4;
  logic               factor_clock;

  csync_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gclk        (factor_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
    end else begin
      factor_valid <= difference_valid;
    end
  end

  always_ff @(posedge factor_clock or negedge rst_n) begin
    if (!rst_n) begin
      factor_tag <= '0;
      factor_last <= 1'b0;
      factor_half <= 32'd0;
      factor_left1 <= 17'sd0;
      factor_left2 <= 17'sd0;
      factor_left3 <= 17'sd0;
      factor_left4 <= 17'sd0;
      factor_right1 <= 16'sd0;
      factor_right2 <= 16'sd0;
      factor_right3 <= 16'sd0;
      factor_right4 <= 16'sd0;
    end else begin
      factor_tag <= difference_tag;
      factor_last <= difference_last;
      factor_half <= half_word;
      factor_left1 <= difference_last ? {half_real[15], half_real} : difference_real;
      factor_left2 <= difference_last ? {half_imag[15], half_imag} : difference_imag;
      factor_left3 <= difference_last ? difference_real : difference_imag;
      factor_left4 <= difference_last ? difference_imag : difference_real;
      factor_right1 <= difference_last ? half_real : twiddle_cosine;
      factor_right2 <= difference_last ? half_imag : twiddle_sine;
      factor_right3 <= difference_last ? difference_real[15:0] : twiddle_cosine;
      factor_right4 <= difference_last ? difference_imag[15:0] : (16'sd0 - twiddle_sine);
    end
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------

  logic signed [32:0] full_product1;
  logic signed [32:0] full_product2;
  logic signed [32:0] full_product3;
  logic signed [32:0] full_product4;

  assign full_product1 = factor_left1 * factor_right1;
  assign full_product2 = factor_left2 * factor_right2;
  assign full_product3 = factor_left3 * factor_right3;
  assign full_product4 = factor_left4 * factor_right4;

  // Every product fits 32 bits because |d| <= 65535 and |w| <= 32767
  logic        product_valid;
  tag_t        product_tag;
  logic        product_last;
  logic [31:0] product1;
  logic [31:0] product2;
  logic [31:0] product3;
  logic [31:0] product4;
  logic [31:0] product_half;
  logic [31:0] product_scaled;
  logic        product_clock;

  csync_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (factor_valid),
    .test_enable (scan_en),
    .gclk        (product_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= factor_valid;
    end
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_tag <= '0;
      product_last <= 1'b0;
      product1 <= 32'd0;
      product2 <= 32'd0;
      product3 <= 32'd0;
      product4 <= 32'd0;
      product_half <= 32'd0;
      product_scaled <= 32'd0;
    end else begin
      product_tag <= factor_tag;
      product_last <= factor_last;
      product1 <= full_product1[31:0];
      product2 <= full_product2[31:0];
      product3 <= full_product3[31:0];
      product4 <= full_product4[31:0];
      product_half <= factor_half;
      product_scaled <= {factor_right3, factor_right4};
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and write stage
  // --------------------------------------------------------------------------

  logic [32:0] rounding;
  logic [32:0] total_real;
  logic [32:0] total_imag;
  logic [31:0] lower_word;
  logic        product_swap;
  logic [8:0]  product_lower;
  logic [8:0]  product_upper;

  assign rounding = product_last ? 33'd0 : 33'd32768;

  assign total_real = {product1[31], product1} + {product2[31], product2} + rounding;
  assign total_imag = {product3[31], product3} + {product4[31], product4} + rounding;

  assign lower_word = product_last ? product_scaled : {total_real[31:16], total_imag[31:16]};
  assign product_swap = ^product_tag.butterfly;
  assign product_lower = lower_index(product_tag.stage, product_tag.butterfly);
  assign product_upper = upper_index(product_tag.stage, product_tag.butterfly);

  logic write_clock;

  csync_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= product_valid;
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_channel <= 1'b0;
      write_address0 <= 8'd0;
      write_address1 <= 8'd0;
      write_data0 <= 32'd0;
      write_data1 <= 32'd0;
    end else begin
      write_channel <= product_tag.channel;
      write_address0 <= product_swap ? product_upper[8:1] : product_lower[8:1];
      write_address1 <= product_swap ? product_lower[8:1] : product_upper[8:1];
      write_data0 <= product_swap ? lower_word : product_half;
      write_data1 <= product_swap ? product_half : lower_word;
    end
  end

  // --------------------------------------------------------------------------
  // Bin powers of the last stage
  // --------------------------------------------------------------------------

  // Upper output index 2j holds bin bitrev9(2j) = {0, bitrev8(j)}, the lower
  // output holds the same bin plus 256.
  logic        power_load;
  logic        power_valid;
  logic        power_channel;
  logic        power_end;
  logic [7:0]  power_bin;
  logic [31:0] power_upper;
  logic [31:0] power_lower;
  logic        power_clock;

  assign power_load = product_valid & product_last;

  csync_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (power_load),
    .test_enable (scan_en),
    .gclk        (power_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= power_load;
    end
  end

  always_ff @(posedge power_clock or negedge rst_n) begin
    if (!rst_n) begin
      power_channel <= 1'b0;
      power_end <= 1'b0;
      power_bin <= 8'd0;
      power_upper <= 32'd0;
      power_lower <= 32'd0;
    end else begin
      power_channel <= product_tag.channel;
      power_end <= (product_tag.butterfly == 8'hFF);
      power_bin <= reverse8(product_tag.butterfly);
      power_upper <= total_real[31:0];
      power_lower <= total_imag[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  logic [8:0] upper_bin;
  logic [8:0] lower_bin;
  logic       upper_candidate;
  logic       lower_candidate;
  logic       lower_wins;

  assign upper_bin = {1'b0, power_bin};
  assign lower_bin = {1'b1, power_bin};
  assign upper_candidate = (upper_bin >= bin_low) & (upper_bin <= bin_high);
  assign lower_candidate = (lower_bin >= bin_low) & (lower_bin <= bin_high);

  // The upper output has the lower bin, so it wins a tie
  assign lower_wins = lower_candidate & (~upper_candidate | (power_lower > power_upper));

  logic        pick_valid;
  logic        pick_end;
  logic        pick_channel;
  logic [8:0]  pick_bin;
  logic [31:0] pick_power;
  logic        pick_clock;

  csync_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gclk        (pick_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_end <= 1'b0;
      pick_channel <= 1'b0;
    end else begin
      pick_valid <= power_valid & (upper_candidate | lower_candidate);
      pick_end <= power_valid & power_end;
      pick_channel <= power_channel;
    end
  end

  always_ff @(posedge pick_clock or negedge rst_n) begin
    if (!rst_n) begin
      pick_bin <= 9'd0;
      pick_power <= 32'd0;
    end else begin
      pick_bin <= lower_wins ? lower_bin : upper_bin;
      pick_power <= lower_wins ? power_lower : power_upper;
    end
  end

  logic        best_valid;
  logic [8:0]  best_bin;
  logic [31:0] best_power;
  logic        best_update;
  logic [8:0]  channel_peak;
  logic        best_clock;

  assign best_update = pick_valid & (~best_valid
                                     | (pick_power > best_power)
                                     | ((pick_power == best_power) & (pick_bin < best_bin)));

  always_comb begin
    if (best_update) begin
      channel_peak = pick_bin;
    end else if (best_valid) begin
      channel_peak = best_bin;
    end else begin
      channel_peak = bin_low;
    end
  end

  csync_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_update),
    .test_enable (scan_en),
    .gclk        (best_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (engine_start || pick_end) begin
      best_valid <= 1'b0;
    end else if (best_update) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge best_clock or negedge rst_n) begin
    if (!rst_n) begin
      best_bin <= 9'd0;
      best_power <= 32'd0;
    end else begin
      best_bin <= pick_bin;
      best_power <= pick_power;
    end
  end

  // Channel results, held until the same channel ends in the next frame
  logic peak_clock0;
  logic peak_clock1;

  csync_clock_gate u_peak_gate0 (
    .clk         (clk),
    .enable      (pick_end & ~pick_channel),
    .test_enable (scan_en),
    .gclk        (peak_clock0)
  );

  csync_clock_gate u_peak_gate1 (
    .clk         (clk),
    .enable      (pick_end & pick_channel),
    .test_enable (scan_en),
    .gclk        (peak_clock1)
  );

  always_ff @(posedge peak_clock0 or negedge rst_n) begin
    if (!rst_n) begin
      peak_bin0 <= 9'd0;
    end else begin
      peak_bin0 <= channel_peak;
    end
  end

  always_ff @(posedge peak_clock1 or negedge rst_n) begin
    if (!rst_n) begin
      peak_bin1 <= 9'd0;
    end else begin
      peak_bin1 <= channel_peak;
    end
  end

  // --------------------------------------------------------------------------
  // Done and busy
  // --------------------------------------------------------------------------

  // Busy stays high through the done cycle so the pipeline never looks idle
  // between the engine and the estimator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= pick_end & pick_channel;
      if (engine_start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
