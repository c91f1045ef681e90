// ----------------------------------------------------------------------------
// csync_tracker.sv    Timing and phase loops, word and result posting
// ----------------------------------------------------------------------------

module csync_tracker
  import csync_pkg::*;
(
  input  logic           clk,
  input  logic           rst_free_n,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           core_enable,
  input  config_t        cfg,
  input  logic           window_complete,
  input  logic           estimator_done,
  input  estimate_t      estimate0,
  input  estimate_t      estimate1,
  input  logic           event_missed,
  input  logic           chirp_late,
  input  logic           chirp_abort,
  input  logic           buffer_miss,
  input  logic           replica_miss,
  input  logic [1:0]     event_id,
  input  logic [3:0]     first_offset,
  input  logic [31:0]    first_sample_index,
  input  logic [15:0]    dropped_count,
  output replica_set_t   replica_set,
  output logic           replica_clear,
  output logic           replica_load_next,
  output logic           words_req,
  output chirp_words_t   chirp_words,
  input  logic           words_ack,
  output logic           result_req,
  output result_bundle_t result_bundle,
  input  logic           result_ack,
  output logic           busy
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    PRODUCT,
    LOAD_NEXT,
    POST_WORDS,
    POST_RESULT
  } state_t;

  typedef enum logic [2:0] {
    TIMING_PRODUCT,
    INTEGRAL_PRODUCT,
    PROPORTIONAL_PRODUCT,
    FREQUENCY_PRODUCT,
    PHASE_RATE_PRODUCT,
    RATE_PRODUCT,
    FINE_PHASE_PRODUCT,
    FINE_RATE_PRODUCT
  } operation_t;

  localparam logic [15:0] FREQUENCY_GAIN = 16'd1678;
  localparam logic [15:0] ONE_THIRD      = 16'd21845;

  state_t      state;
  operation_t  operation;
  logic        init_mode;
  logic        init_pending;
  logic        update_pending;
  logic        enable_previous;
  logic        enable_rise;

  // Loop state
  logic [23:0] timing;
  logic [8:0]  step;
  logic [31:0] integral;
  logic [31:0] phase;
  logic [31:0] frequency_word;
  logic [1:0]  identifier;
  logic [1:0]  identifier_next;
  logic [1:0]  posted_id;
  logic [1:0]  posted_id_previous;

  // Replica set
  logic [1:0]  replica_id;
  logic [15:0] replica_phase;
  logic [31:0] replica_frequency;
  logic [7:0]  replica_fine;
  logic [31:0] replica_phase_per_cycle;
  logic [31:0] replica_rate_per_cycle;
  logic [31:0] replica_fine_phase;
  logic [31:0] replica_fine_frequency;

  // Serial multiplier
  logic [32:0] product_high;
  logic [15:0] product_low;
  logic [3:0]  count;
  logic [48:0] product;

  assign product = {product_high, product_low};

  // --------------------------------------------------------------------------
  // Crossing acknowledges
  // --------------------------------------------------------------------------

  // Both acknowledges read high after reset, so a post waits until the far
  // side has dropped a request that the reset may have cut short. The words
  // handshake is reset by rst_n only, as chirp control is: a core reset does
  // not cut a words post, so every post that starts reaches chirp control.
  logic words_ack_sync;
  logic result_ack_sync;

  csync_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_words_ack_sync (
    .clk   (clk),
    .rst_n (rst_free_n),
    .d     (words_ack),
    .q     (words_ack_sync)
  );

  csync_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_result_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (result_ack),
    .q     (result_ack_sync)
  );

  logic words_free;
  logic result_free;
  logic words_post;
  logic result_post;

  assign words_free  = ~words_req & ~words_ack_sync;
  assign result_free = ~result_req & ~result_ack_sync;
  assign words_post  = (state == POST_WORDS) & words_free;
  assign result_post = (state == POST_RESULT) & result_free;

  // --------------------------------------------------------------------------
  // Loop errors
  // --------------------------------------------------------------------------

  estimate_t          tracked;
  logic signed [25:0] range_difference;
  logic signed [15:0] phase_difference;
  logic signed [25:0] range_error;
  logic signed [15:0] phase_error;
  logic               error_clock;
  logic [11:0]        fine_scaled;

  assign tracked          = cfg.track_channel ? estimate1 : estimate0;
  assign range_difference = 26'({tracked.bin, 15'd0}) + 26'($signed(tracked.fraction)) - 26'(cfg.target_range);
  assign phase_difference = tracked.phase - cfg.target_phase;
  assign fine_scaled      = 12'({timing[7:0], 4'd0}) - 12'(timing[7:0]);

  // The errors are registered when the estimates land so that the static
  // hclk settings reach only these flops and not the multiplier behind them.
  csync_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (estimator_done),
    .test_enable (scan_en),
    .gclk        (error_clock)
  );

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      range_error <= '0;
      phase_error <= '0;
    end else begin
      range_error <= range_difference;
      phase_error <= phase_difference;
    end
  end

  // --------------------------------------------------------------------------
  // Serial multiplier, signed 32-bit by unsigned 16-bit
  // --------------------------------------------------------------------------

  logic signed [31:0] multiplicand;
  logic        [15:0] multiplier;
  operation_t         next_operation;
  logic        [33:0] partial_sum;

  always_comb begin
    case (operation)
      TIMING_PRODUCT:       multiplicand = 32'(range_error);
      INTEGRAL_PRODUCT:     multiplicand = 32'(phase_error);
      PROPORTIONAL_PRODUCT: multiplicand = 32'(phase_error);
      FREQUENCY_PRODUCT:    multiplicand = integral;
      PHASE_RATE_PRODUCT:   multiplicand = replica_frequency;
      RATE_PRODUCT:         multiplicand = cfg.rate;
      FINE_PHASE_PRODUCT:   multiplicand = replica_phase_per_cycle;
      default:              multiplicand = replica_rate_per_cycle;
    endcase
  end

  // Sequence of operations
  always_comb begin
    case (operation)
      TIMING_PRODUCT:       next_operation = INTEGRAL_PRODUCT;
      INTEGRAL_PRODUCT:     next_operation = PROPORTIONAL_PRODUCT;
      PROPORTIONAL_PRODUCT: next_operation = FREQUENCY_PRODUCT;
      FREQUENCY_PRODUCT:    next_operation = PHASE_RATE_PRODUCT;
      default:              next_operation = FINE_RATE_PRODUCT;
    endcase
    if (operation == PHASE_RATE_PRODUCT) begin
      if (init_mode) begin
        next_operation = RATE_PRODUCT;
      end else begin
        next_operation = FINE_PHASE_PRODUCT;
      end
    end
  end

  operation_t load_operation;

  always_comb begin
    if ((state == IDLE) & init_pending) begin
      load_operation = PHASE_RATE_PRODUCT;
    end else if (state == IDLE) begin
      load_operation = TIMING_PRODUCT;
    end else begin
      load_operation = next_operation;
    end
  end

  always_comb begin
    case (load_operation)
      TIMING_PRODUCT:       multiplier = cfg.gain_timing;
      INTEGRAL_PRODUCT:     multiplier = cfg.gain_integral;
      PROPORTIONAL_PRODUCT: multiplier = cfg.gain_phase;
      FREQUENCY_PRODUCT:    multiplier = FREQUENCY_GAIN;
      PHASE_RATE_PRODUCT:   multiplier = ONE_THIRD;
      RATE_PRODUCT:         multiplier = ONE_THIRD;
      default:              multiplier = 16'(fine_scaled);
    endcase
  end

  assign partial_sum = {product_high[32], product_high} + (product_low[0] ? 34'(multiplicand) : 34'd0);

  logic start_idle;
  logic start_next;
  logic product_load;
  logic product_clock;

  assign start_idle   = (state == IDLE) & (init_pending | (update_pending & cfg.track_enable));
  assign start_next   = (state == PRODUCT) & ~(operation == FINE_RATE_PRODUCT) & ~(operation == RATE_PRODUCT);
  assign product_load = start_idle | start_next | (state == MULTIPLY);

  csync_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gclk        (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low  <= '0;
    end else if (state == MULTIPLY) begin
      product_high <= partial_sum[33:1];
      product_low  <= {partial_sum[0], product_low[15:1]};
    end else begin
      product_high <= '0;
      product_low  <= multiplier;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign enable_rise = core_enable & ~enable_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      init_pending    <= 1'b0;
      update_pending  <= 1'b0;
    end else begin
      enable_previous <= core_enable;
      if (enable_rise) begin
        init_pending <= 1'b1;
      end else if ((state == IDLE) & init_pending) begin
        init_pending <= 1'b0;
      end
      if (estimator_done) begin
        update_pending <= 1'b1;
      end else if ((state == IDLE) & ~init_pending) begin
        update_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      operation <= TIMING_PRODUCT;
      init_mode <= 1'b0;
      count     <= '0;
    end else begin
      case (state)
        IDLE: begin
          count <= '0;
          if (init_pending) begin
            init_mode <= 1'b1;
            operation <= PHASE_RATE_PRODUCT;
            state     <= MULTIPLY;
          end else if (update_pending) begin
            init_mode <= 1'b0;
            operation <= TIMING_PRODUCT;
            if (cfg.track_enable) begin
              state <= MULTIPLY;
            end else begin
              state <= POST_RESULT;
            end
          end
        end

        MULTIPLY: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            state <= PRODUCT;
          end
        end

        PRODUCT: begin
          operation <= next_operation;
          if ((operation == RATE_PRODUCT) | (operation == FINE_RATE_PRODUCT)) begin
            state <= LOAD_NEXT;
          end else begin
            state <= MULTIPLY;
          end
        end

        LOAD_NEXT: begin
          state <= POST_WORDS;
        end

        POST_WORDS: begin
          if (words_free & init_mode) begin
            state <= IDLE;
          end else if (words_free) begin
            state <= POST_RESULT;
          end
        end

        POST_RESULT: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign replica_load_next = (state == LOAD_NEXT);

  // The post of words waits only on clk_ref, which never stops
  assign busy = ((state == IDLE) & (init_pending | update_pending)) | (state != IDLE);

  // --------------------------------------------------------------------------
  // Loop state updates
  // --------------------------------------------------------------------------

  logic               init_start;
  logic               product_done;
  logic signed [32:0] timing_scaled;
  logic signed [15:0] timing_correction;
  logic        [23:0] timing_next;
  logic        [15:0] step_wide;
  logic        [31:0] frequency_next;

  assign init_start    = (state == IDLE) & init_pending;
  assign product_done  = (state == PRODUCT);
  assign timing_scaled = product[48:16];

  always_comb begin
    if (timing_scaled > 33'sd32767) begin
      timing_correction = 16'sd32767;
    end else if (timing_scaled < -33'sd32767) begin
      timing_correction = -16'sd32767;
    end else begin
      timing_correction = timing_scaled[15:0];
    end
  end

  assign timing_next    = timing + 24'(timing_correction);
  assign step_wide      = timing_next[23:8] - timing[23:8];
  assign frequency_next = 32'($signed(product[48:22]));

  logic timing_load;
  logic timing_clock;

  assign timing_load = init_start | (product_done & (operation == TIMING_PRODUCT));

  csync_clock_gate u_timing_gate (
    .clk         (clk),
    .enable      (timing_load),
    .test_enable (scan_en),
    .gclk        (timing_clock)
  );

  always_ff @(posedge timing_clock or negedge rst_n) begin
    if (!rst_n) begin
      timing <= '0;
      step   <= '0;
    end else if (init_start) begin
      timing <= '0;
      step   <= '0;
    end else begin
      timing <= timing_next;
      step   <= step_wide[8:0];
    end
  end

  logic integral_load;
  logic integral_clock;

  assign integral_load = init_start | (product_done & (operation == INTEGRAL_PRODUCT));

  csync_clock_gate u_integral_gate (
    .clk         (clk),
    .enable      (integral_load),
    .test_enable (scan_en),
    .gclk        (integral_clock)
  );

  always_ff @(posedge integral_clock or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (init_start) begin
      integral <= '0;
    end else begin
      integral <= integral + product[31:0];
    end
  end

  logic phase_load;
  logic phase_clock;

  assign phase_load = init_start | (product_done & (operation == PROPORTIONAL_PRODUCT));

  csync_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_load),
    .test_enable (scan_en),
    .gclk        (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (init_start) begin
      phase <= '0;
    end else begin
      phase <= phase + integral + {product[30:0], 1'b0};
    end
  end

  logic frequency_load;
  logic frequency_clock;

  assign frequency_load = init_start | (product_done & (operation == FREQUENCY_PRODUCT));

  csync_clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (frequency_load),
    .test_enable (scan_en),
    .gclk        (frequency_clock)
  );

  always_ff @(posedge frequency_clock or negedge rst_n) begin
    if (!rst_n) begin
      frequency_word <= '0;
    end else if (init_start) begin
      frequency_word <= '0;
    end else begin
      frequency_word <= frequency_next;
    end
  end

  // --------------------------------------------------------------------------
  // Replica set for the NCO
  // --------------------------------------------------------------------------

  assign replica_set.id              = replica_id;
  assign replica_set.phase           = replica_phase;
  assign replica_set.frequency       = replica_frequency;
  assign replica_set.fine            = replica_fine;
  assign replica_set.phase_per_cycle = replica_phase_per_cycle;
  assign replica_set.rate_per_cycle  = replica_rate_per_cycle;
  assign replica_set.fine_phase      = replica_fine_phase;
  assign replica_set.fine_frequency  = replica_fine_frequency;

  logic last_product;
  logic set_done;

  assign last_product = product_done & (operation == FINE_RATE_PRODUCT);
  assign set_done     = last_product | (product_done & (operation == RATE_PRODUCT));

  // An enable rise and the start of the loops empty the NCO's sets. The
  // zero words then go to chirp control under a new identifier, so no chirp
  // that still carries earlier words finds a set.
  assign replica_clear = enable_rise | init_start;

  // Chirp control applies the identifier of the last event that the core
  // has seen, or that of a post which it took after that event; it may hold
  // the last post as its pending words, and the last post may still be in
  // flight. Posts are serial and never cut, so only the identifiers of the
  // last event and of the last two posts can reach the NCO before the words
  // of a new set do. A new set takes the first identifier after the current
  // one that is none of these three; of four values one is always free.
  function automatic logic held_identifier(input logic [1:0] candidate);
    return (candidate == event_id) | (candidate == posted_id) | (candidate == posted_id_previous);
  endfunction

  always_comb begin
    identifier_next = identifier;
    for (int k = 3; k >= 1; k--) begin
      if (!held_identifier(identifier + 2'(k))) begin
        identifier_next = identifier + 2'(k);
      end
    end
  end

  // The identifier and the posted identifiers survive a core reset, as
  // chirp control's words do.
  always_ff @(posedge clk or negedge rst_free_n) begin
    if (!rst_free_n) begin
      identifier <= '0;
    end else if (set_done) begin
      identifier <= identifier_next;
    end
  end

  always_ff @(posedge clk or negedge rst_free_n) begin
    if (!rst_free_n) begin
      posted_id          <= '0;
      posted_id_previous <= '0;
    end else if (words_post) begin
      posted_id          <= identifier;
      posted_id_previous <= posted_id;
    end
  end

  assign replica_id = identifier;

  logic words_clock;

  csync_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (init_start | last_product),
    .test_enable (scan_en),
    .gclk        (words_clock)
  );

  always_ff @(posedge words_clock or negedge rst_n) begin
    if (!rst_n) begin
      replica_phase          <= '0;
      replica_fine           <= '0;
      replica_fine_frequency <= '0;
    end else if (init_start) begin
      replica_phase          <= '0;
      replica_fine           <= '0;
      replica_fine_frequency <= '0;
    end else begin
      replica_phase          <= phase[31:16];
      replica_fine           <= timing[7:0];
      replica_fine_frequency <= product[42:11];
    end
  end

  logic replica_frequency_load;
  logic replica_frequency_clock;

  assign replica_frequency_load = init_start | (product_done & (operation == FREQUENCY_PRODUCT));

  csync_clock_gate u_replica_frequency_gate (
    .clk         (clk),
    .enable      (replica_frequency_load),
    .test_enable (scan_en),
    .gclk        (replica_frequency_clock)
  );

  always_ff @(posedge replica_frequency_clock or negedge rst_n) begin
    if (!rst_n) begin
      replica_frequency <= '0;
    end else if (init_start) begin
      replica_frequency <= cfg.start_frequency;
    end else begin
      replica_frequency <= cfg.start_frequency + frequency_next;
    end
  end

  logic phase_rate_clock;

  csync_clock_gate u_phase_rate_gate (
    .clk         (clk),
    .enable      (product_done & (operation == PHASE_RATE_PRODUCT)),
    .test_enable (scan_en),
    .gclk        (phase_rate_clock)
  );

  always_ff @(posedge phase_rate_clock or negedge rst_n) begin
    if (!rst_n) begin
      replica_phase_per_cycle <= '0;
    end else begin
      replica_phase_per_cycle <= product[47:16];
    end
  end

  logic rate_clock;

  csync_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (product_done & (operation == RATE_PRODUCT)),
    .test_enable (scan_en),
    .gclk        (rate_clock)
  );

  always_ff @(posedge rate_clock or negedge rst_n) begin
    if (!rst_n) begin
      replica_rate_per_cycle <= '0;
    end else begin
      replica_rate_per_cycle <= product[47:16];
    end
  end

  logic fine_phase_load;
  logic fine_phase_clock;

  assign fine_phase_load = init_start | (product_done & (operation == FINE_PHASE_PRODUCT));

  csync_clock_gate u_fine_phase_gate (
    .clk         (clk),
    .enable      (fine_phase_load),
    .test_enable (scan_en),
    .gclk        (fine_phase_clock)
  );

  always_ff @(posedge fine_phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      replica_fine_phase <= '0;
    end else if (init_start) begin
      replica_fine_phase <= '0;
    end else begin
      replica_fine_phase <= product[42:11];
    end
  end

  // --------------------------------------------------------------------------
  // Update latency and counts
  // --------------------------------------------------------------------------

  // Two frames can be in flight when the chirp interval is shorter than the
  // processing, one in the estimator and one captured behind it. Each
  // completed window takes the next free entry with its offset, first sample
  // and latency count, and every result is posted from entry 0.
  logic        frame_valid  [2];
  logic [3:0]  frame_offset [2];
  logic [31:0] frame_index  [2];
  logic [15:0] frame_count  [2];
  logic        frame_pop;
  logic        frame_first;
  logic [15:0] latency_now;
  logic [15:0] latency;
  logic [3:0]  chirp_offset;
  logic [31:0] chirp_sample_index;

  function automatic logic [15:0] count_up(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  assign frame_pop   = (state == POST_RESULT);
  assign frame_first = ~frame_valid[0] | (frame_pop & ~frame_valid[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 2; entry++) begin
        frame_valid[entry]  <= 1'b0;
        frame_offset[entry] <= '0;
        frame_index[entry]  <= '0;
        frame_count[entry]  <= '0;
      end
    end else begin
      if (frame_pop) begin
        frame_valid[0]  <= frame_valid[1];
        frame_offset[0] <= frame_offset[1];
        frame_index[0]  <= frame_index[1];
        frame_count[0]  <= count_up(frame_count[1]);
        frame_valid[1]  <= 1'b0;
      end else begin
        frame_count[0] <= count_up(frame_count[0]);
        frame_count[1] <= count_up(frame_count[1]);
      end

      if (window_complete & frame_first) begin
        frame_valid[0]  <= 1'b1;
        frame_offset[0] <= first_offset;
        frame_index[0]  <= first_sample_index;
        frame_count[0]  <= 16'd1;
      end else if (window_complete) begin
        frame_valid[1]  <= 1'b1;
        frame_offset[1] <= first_offset;
        frame_index[1]  <= first_sample_index;
        frame_count[1]  <= 16'd1;
      end
    end
  end

  // latency_now is the count in the cycle the request is high
  assign latency_now        = count_up(frame_count[0]);
  assign chirp_offset       = frame_offset[0];
  assign chirp_sample_index = frame_index[0];

  logic latency_clock;

  csync_clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (words_post),
    .test_enable (scan_en),
    .gclk        (latency_clock)
  );

  always_ff @(posedge latency_clock or negedge rst_n) begin
    if (!rst_n) begin
      latency <= '0;
    end else begin
      latency <= latency_now;
    end
  end

  // Missed chirps, each reason counted on its own
  logic [2:0]  missed_events;
  logic [16:0] missed_sum;
  logic [15:0] missed;

  assign missed_events = 3'(event_missed) + 3'(chirp_late) + 3'(chirp_abort) + 3'(buffer_miss) + 3'(replica_miss);
  assign missed_sum    = 17'(missed) + 17'(missed_events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed <= '0;
    end else if (missed_sum[16]) begin
      missed <= 16'hFFFF;
    end else begin
      missed <= missed_sum[15:0];
    end
  end

  logic [15:0] sequence_number;
  logic [15:0] overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
      overrun         <= '0;
    end else if (state == POST_RESULT) begin
      sequence_number <= sequence_number + 16'd1;
      if (~result_free & (overrun != 16'hFFFF)) begin
        overrun <= overrun + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Handshake to chirp control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_free_n) begin
    if (!rst_free_n) begin
      words_req <= 1'b0;
    end else if (words_post) begin
      words_req <= 1'b1;
    end else if (words_ack_sync) begin
      words_req <= 1'b0;
    end
  end

  // Held data of the crossing, no reset
  logic chirp_words_clock;

  csync_clock_gate u_chirp_words_gate (
    .clk         (clk),
    .enable      (words_post),
    .test_enable (scan_en),
    .gclk        (chirp_words_clock)
  );

  always_ff @(posedge chirp_words_clock) begin
    chirp_words.id        <= identifier;
    chirp_words.step      <= step;
    chirp_words.fine      <= timing[7:0];
    chirp_words.frequency <= frequency_word;
    chirp_words.phase     <= phase[31:16];
  end

  // --------------------------------------------------------------------------
  // Handshake to the register file
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_req <= 1'b0;
    end else if (result_post) begin
      result_req <= 1'b1;
    end else if (result_ack_sync) begin
      result_req <= 1'b0;
    end
  end

  // Held data of the crossing, no reset
  logic bundle_clock;

  csync_clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (result_post),
    .test_enable (scan_en),
    .gclk        (bundle_clock)
  );

  always_ff @(posedge bundle_clock) begin
    result_bundle.sequence_number <= sequence_number + 16'd1;
    result_bundle.missed          <= missed;
    result_bundle.latency         <= cfg.track_enable ? latency : latency_now;
    result_bundle.offset          <= chirp_offset;
    result_bundle.sample_index    <= chirp_sample_index;
    result_bundle.dropped         <= dropped_count;
    result_bundle.overrun         <= overrun;
    result_bundle.channel0        <= estimate0;
    result_bundle.channel1        <= estimate1;
    result_bundle.timing          <= timing;
    result_bundle.step            <= step;
    result_bundle.fine            <= timing[7:0];
    result_bundle.frequency       <= frequency_word;
    result_bundle.phase           <= phase;
  end

endmodule
