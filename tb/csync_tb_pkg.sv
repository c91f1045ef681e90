// ----------------------------------------------------------------------------
// csync_tb_pkg.sv    Register map and records of the testbench
// ----------------------------------------------------------------------------

package csync_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_WINDOW       = 12'h020;
  localparam logic [11:0] REG_BINS         = 12'h024;
  localparam logic [11:0] REG_F_START      = 12'h028;
  localparam logic [11:0] REG_RATE         = 12'h02C;
  localparam logic [11:0] REG_TRACK_CFG    = 12'h030;
  localparam logic [11:0] REG_TRACK_KT     = 12'h034;
  localparam logic [11:0] REG_TRACK_KPI    = 12'h038;
  localparam logic [11:0] REG_TARGET_RANGE = 12'h03C;
  localparam logic [11:0] REG_TARGET_PHASE = 12'h040;
  localparam logic [11:0] REG_COEF         = 12'h080;
  localparam logic [11:0] REG_RES_SEQ      = 12'h100;
  localparam logic [11:0] REG_RES_LATENCY  = 12'h104;
  localparam logic [11:0] REG_RES_SAMPLE   = 12'h108;
  localparam logic [11:0] REG_RES_DROPPED  = 12'h10C;
  localparam logic [11:0] REG_CH0_RANGE    = 12'h110;
  localparam logic [11:0] REG_CH0_PHASE    = 12'h114;
  localparam logic [11:0] REG_CH0_DOPPLER  = 12'h118;
  localparam logic [11:0] REG_CH1_RANGE    = 12'h120;
  localparam logic [11:0] REG_CH1_PHASE    = 12'h124;
  localparam logic [11:0] REG_CH1_DOPPLER  = 12'h128;
  localparam logic [11:0] REG_TRK_TIMING   = 12'h130;
  localparam logic [11:0] REG_TRK_STEP     = 12'h134;
  localparam logic [11:0] REG_TRK_FREQ     = 12'h138;
  localparam logic [11:0] REG_TRK_PHASE    = 12'h13C;

  localparam logic [31:0] ID_VALUE = 32'h4353_0100;

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_RX_RESET   = 32'h2;
  localparam logic [31:0] CTRL_CORE_RESET = 32'h4;

  localparam int STATUS_ACTIVE         = 0;
  localparam int STATUS_PENDING        = 1;
  localparam int STATUS_ENABLE_TO_CORE = 2;
  localparam int STATUS_RESULT_VALID   = 8;

  // Static registers below COEF and their writable fields
  localparam int STATIC_COUNT = 9;

  function automatic logic [11:0] static_address(input int index);
    case (index)
      0:       return REG_WINDOW;
      1:       return REG_BINS;
      2:       return REG_F_START;
      3:       return REG_RATE;
      4:       return REG_TRACK_CFG;
      5:       return REG_TRACK_KT;
      6:       return REG_TRACK_KPI;
      7:       return REG_TARGET_RANGE;
      default: return REG_TARGET_PHASE;
    endcase
  endfunction

  function automatic logic [31:0] static_mask(input int index);
    case (index)
      0:       return 32'h0000_007F;
      1:       return 32'h01FF_01FF;
      2:       return 32'hFFFF_FFFF;
      3:       return 32'hFFFF_FFFF;
      4:       return 32'h0000_0003;
      5:       return 32'h0000_FFFF;
      6:       return 32'hFFFF_FFFF;
      7:       return 32'h00FF_FFFF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] static_default(input int index);
    case (index)
      0:       return 32'd16;
      1:       return 32'h00FF_0001;
      default: return 32'h0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Timing of the chirp schedule
  // --------------------------------------------------------------------------

  localparam int CHIRP_REF_CYCLES  = 4000;
  localparam int WINDOW_LENGTH     = 512;
  localparam int LATENCY_LIMIT     = 6000;
  localparam int TRANSFORM_CYCLES  = 4608;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [8:0]  bin;
    logic [15:0] fraction;
    logic [15:0] magnitude;
    logic [15:0] phase;
    logic [15:0] doppler;
  } channel_result_t;

  typedef struct packed {
    logic [15:0]     sequence_number;
    logic [15:0]     missed;
    logic [15:0]     latency;
    logic [3:0]      offset;
    logic [31:0]     sample_index;
    logic [15:0]     dropped;
    logic [15:0]     overrun;
    channel_result_t channel0;
    channel_result_t channel1;
    logic [23:0]     timing;
    logic [8:0]      step;
    logic [7:0]      fine;
    logic [31:0]     frequency;
    logic [31:0]     phase;
    logic [31:0]     status;
    longint          arrival_cycle;
    longint          post_low;
    longint          post_high;
    logic            post_known;
  } result_t;

  // A captured chirp always uses the replica of its own chirp words. A chirp
  // that starts after an enable rise and before the zero words posted for
  // that rise are applied finds no replica set and is refused.
  typedef struct packed {
    longint      core_cycle;
    longint      ref_cycle;
    longint      ref_core_cycle;
    longint      position;
    logic [7:0]  fine;
    logic [31:0] frequency;
    logic [15:0] phase;
    logic        matched;
    logic        refused;
    logic        refused_maybe;
    logic        replica_known;
    logic [7:0]  replica_fine;
    logic [31:0] replica_frequency;
    logic [15:0] replica_phase;
  } chirp_t;

  typedef struct packed {
    logic [31:0] sample_index;
    logic [7:0]  offset;
    logic [15:0] bin0;
    logic [15:0] fraction0;
    logic [15:0] magnitude0;
    logic [15:0] phase0;
    logic [15:0] bin1;
    logic [15:0] fraction1;
    logic [15:0] magnitude1;
    logic [15:0] phase1;
  } expected_t;

  // Tracker state and configuration as software sees them
  typedef struct packed {
    logic        enable;
    logic        channel;
    logic [15:0] gain_timing;
    logic [15:0] gain_phase;
    logic [15:0] gain_integral;
    logic [23:0] target_range;
    logic [15:0] target_phase;
  } tracker_config_t;

  typedef struct packed {
    logic [23:0] timing;
    logic [31:0] integral;
    logic [31:0] phase;
    logic        integral_known;
  } tracker_state_t;

  typedef struct packed {
    logic [23:0] timing;
    logic [8:0]  step;
    logic [7:0]  fine;
    logic [31:0] frequency;
    logic [31:0] integral;
    logic [31:0] phase;
  } tracker_update_t;

  // --------------------------------------------------------------------------
  // Tracker arithmetic
  // --------------------------------------------------------------------------

  function automatic tracker_update_t tracker_step(input tracker_config_t config_value,
                                                   input tracker_state_t state,
                                                   input logic [8:0] bin,
                                                   input logic [15:0] fraction,
                                                   input logic [15:0] phase);
    tracker_update_t update;
    longint range_error;
    longint correction;
    longint timing_old;
    longint timing_new;
    longint phase_error;
    longint integral_new;
    longint phase_new;
    longint frequency_word;

    range_error = longint'({bin, 15'b0}) + longint'($signed(fraction)) - longint'(config_value.target_range);
    correction = (range_error * longint'(config_value.gain_timing)) >>> 16;
    if (correction > 32767) begin
      correction = 32767;
    end
    if (correction < -32767) begin
      correction = -32767;
    end

    timing_old = longint'($signed(state.timing));
    update.timing = 24'(timing_old + correction);
    timing_new = longint'($signed(update.timing));
    update.step = 9'((timing_new >>> 8) - (timing_old >>> 8));
    update.fine = update.timing[7:0];

    phase_error = longint'($signed(16'(phase - config_value.target_phase)));
    integral_new = longint'($signed(32'(longint'($signed(state.integral)) + phase_error * longint'(config_value.gain_integral))));
    phase_new = longint'(state.phase) + integral_new + ((phase_error * longint'(config_value.gain_phase)) <<< 1);
    update.integral = 32'(integral_new);
    update.phase = 32'(phase_new);
    frequency_word = (integral_new * 1678) >>> 22;
    update.frequency = 32'(frequency_word);
    return update;
  endfunction

  // --------------------------------------------------------------------------
  // Reference chain
  // --------------------------------------------------------------------------

  // Replica as the NCO holds it: start phase and frequency with the fine
  // corrections taken off, and the advances per sample of offset
  typedef struct packed {
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [31:0] phase_per_sample;
    logic [31:0] rate_per_sample;
  } replica_t;

  typedef struct packed {
    logic [8:0]  bin;
    logic [15:0] fraction;
    logic [15:0] magnitude;
    logic [15:0] phase;
  } estimate_t;

  typedef struct {
    int          window;
    int          taps;
    logic [15:0] coefficients [32];
    logic [8:0]  bin_low;
    logic [8:0]  bin_high;
    logic [31:0] rate;
  } chain_config_t;

  localparam int FRAME_POINTS       = 512;
  localparam int DECIMATOR_LIMIT    = 16383;
  localparam int CHAIN_LENGTH_LIMIT = 4 * (110 + FRAME_POINTS - 1) + 4;

  // Converter samples a chirp uses, from its first
  function automatic int chain_length(input int window);
    return 4 * (window + FRAME_POINTS - 1) + 4;
  endfunction

  function automatic longint limit(input longint value, input longint bound);
    if (value > bound) begin
      return bound;
    end
    if (value < -bound) begin
      return -bound;
    end
    return value;
  endfunction

  function automatic replica_t replica_from_words(input logic [15:0] phase, input logic [31:0] frequency_word,
                                                  input logic [7:0] fine, input logic [31:0] start_frequency,
                                                  input logic [31:0] rate);
    replica_t    replica;
    logic [31:0] frequency;
    logic [31:0] fine_phase;
    logic [31:0] fine_frequency;
    longint      fine_scaled;

    frequency = start_frequency + frequency_word;
    replica.phase_per_sample = 32'((longint'($signed(frequency)) * 21845) >>> 16);
    replica.rate_per_sample = 32'((longint'($signed(rate)) * 21845) >>> 16);
    fine_scaled = longint'(fine) * 15;
    fine_phase = 32'((longint'($signed(replica.phase_per_sample)) * fine_scaled) >>> 11);
    fine_frequency = 32'((longint'($signed(replica.rate_per_sample)) * fine_scaled) >>> 11);
    replica.phase = {phase, 16'h0000} - fine_phase;
    replica.frequency = frequency - fine_frequency;
    return replica;
  endfunction

  function automatic int sine_value(input int index);
    return int'($signed(csync_tables_pkg::SINE_TABLE[12 * index +: 12]));
  endfunction

  function automatic int bit_reverse(input int value);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      result = (result << 1) | ((value >> bit_index) & 1);
    end
    return result;
  endfunction

  function automatic longint square_root(input longint value);
    longint root;
    longint remainder;
    longint trial;
    root = 0;
    remainder = 0;
    for (int step = 15; step >= 0; step--) begin
      remainder = (remainder << 2) | ((value >> (2 * step)) & 3);
      trial = (root << 2) | 1;
      root = root << 1;
      if (remainder >= trial) begin
        remainder = remainder - trial;
        root = root | 1;
      end
    end
    return root;
  endfunction

  function automatic logic [15:0] cordic_phase(input longint real_part, input longint imaginary_part);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint angle;
    if (real_part < 0) begin
      x = -real_part;
      y = -imaginary_part;
      z = 32768;
    end else begin
      x = real_part;
      y = imaginary_part;
      z = 0;
    end
    for (int step = 0; step < 14; step++) begin
      angle = longint'(csync_tables_pkg::CORDIC_ANGLES[16 * step +: 16]);
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
        z = z + angle;
      end else begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
        z = z - angle;
      end
      x = x_next;
    end
    return 16'(z);
  endfunction

  // Estimates of both channels for a chirp whose samples, from its first,
  // are given; offset is the chirp's d
  function automatic void run_chain(input logic [47:0] samples [], input int offset, input replica_t replica,
                                    input chain_config_t config_value, output estimate_t estimates [2]);
    int          length;
    logic [31:0] phase;
    logic [31:0] frequency;
    int          index;
    int          sine;
    int          cosine;
    int          table_low;
    int          table_high;
    int          mixed_i [2][CHAIN_LENGTH_LIMIT];
    int          mixed_q [2][CHAIN_LENGTH_LIMIT];
    longint      frame_i [FRAME_POINTS];
    longint      frame_q [FRAME_POINTS];
    longint      accumulator_i;
    longint      accumulator_q;
    longint      coefficient;
    int          newest;
    int          span;
    int          a;
    int          b;
    int          twiddle;
    longint      difference_i;
    longint      difference_q;
    longint      cosine_twiddle;
    longint      sine_twiddle;
    longint      power;
    longint      best_power;
    int          peak;
    longint      magnitudes [3];
    longint      numerator;
    longint      denominator;
    longint      fraction;
    int          sample_i;
    int          sample_q;

    length = chain_length(config_value.window);

    // Replica and mixer
    phase = replica.phase + 32'(offset) * replica.phase_per_sample;
    frequency = replica.frequency + 32'(offset) * replica.rate_per_sample;
    for (int n = 0; n < length; n++) begin
      index = int'(phase[29:22]);
      table_low = sine_value(index);
      table_high = sine_value(255 - index);
      case (phase[31:30])
        2'd0: begin
          sine = table_low;
          cosine = table_high;
        end
        2'd1: begin
          sine = table_high;
          cosine = -table_low;
        end
        2'd2: begin
          sine = -table_low;
          cosine = -table_high;
        end
        default: begin
          sine = -table_high;
          cosine = table_low;
        end
      endcase
      for (int channel = 0; channel < 2; channel++) begin
        sample_i = int'($signed(samples[n][47 - 24 * channel -: 12]));
        sample_q = int'($signed(samples[n][35 - 24 * channel -: 12]));
        mixed_i[channel][n] = (sample_i * cosine + sample_q * sine + 128) >>> 8;
        mixed_q[channel][n] = (sample_q * cosine - sample_i * sine + 128) >>> 8;
      end
      phase = phase + frequency;
      frequency = frequency + config_value.rate;
    end

    for (int channel = 0; channel < 2; channel++) begin
      // Decimator, outputs W .. W+511
      for (int m = 0; m < FRAME_POINTS; m++) begin
        newest = 4 * (m + config_value.window) + 3;
        accumulator_i = 0;
        accumulator_q = 0;
        for (int j = 0; j < config_value.taps; j++) begin
          if (newest - j >= 0) begin
            coefficient = longint'($signed(config_value.coefficients[j]));
            accumulator_i = accumulator_i + coefficient * longint'(mixed_i[channel][newest - j]);
            accumulator_q = accumulator_q + coefficient * longint'(mixed_q[channel][newest - j]);
          end
        end
        frame_i[m] = limit((accumulator_i + 32768) >>> 16, DECIMATOR_LIMIT);
        frame_q[m] = limit((accumulator_q + 32768) >>> 16, DECIMATOR_LIMIT);
      end

      // Transform, output in bit-reversed order
      for (int stage = 0; stage < 9; stage++) begin
        span = 256 >> stage;
        for (int j = 0; j < 256; j++) begin
          a = (j >> (8 - stage)) * 2 * span + (j & (span - 1));
          b = a + span;
          twiddle = (j & (span - 1)) << stage;
          cosine_twiddle = longint'($signed(csync_tables_pkg::TWIDDLE_COSINE[16 * twiddle +: 16]));
          sine_twiddle = longint'($signed(csync_tables_pkg::TWIDDLE_SINE[16 * twiddle +: 16]));
          difference_i = frame_i[a] - frame_i[b];
          difference_q = frame_q[a] - frame_q[b];
          frame_i[a] = (frame_i[a] + frame_i[b] + 1) >>> 1;
          frame_q[a] = (frame_q[a] + frame_q[b] + 1) >>> 1;
          frame_i[b] = (difference_i * cosine_twiddle + difference_q * sine_twiddle + 32768) >>> 16;
          frame_q[b] = (difference_q * cosine_twiddle - difference_i * sine_twiddle + 32768) >>> 16;
        end
      end

      // Peak, the lower bin wins a tie
      peak = int'(config_value.bin_low);
      best_power = -1;
      for (int n = 0; n < FRAME_POINTS; n++) begin
        index = bit_reverse(n);
        if (index >= int'(config_value.bin_low) && index <= int'(config_value.bin_high)) begin
          power = frame_i[n] * frame_i[n] + frame_q[n] * frame_q[n];
          if (power > best_power || (power == best_power && index < peak)) begin
            peak = index;
            best_power = power;
          end
        end
      end

      // Estimator
      for (int neighbour = 0; neighbour < 3; neighbour++) begin
        index = bit_reverse((peak + neighbour + 511) % 512);
        magnitudes[neighbour] = square_root(frame_i[index] * frame_i[index] + frame_q[index] * frame_q[index]);
      end
      numerator = magnitudes[2] - magnitudes[0];
      denominator = 2 * (2 * magnitudes[1] - magnitudes[0] - magnitudes[2]);
      if (denominator <= 0) begin
        fraction = 0;
      end else begin
        fraction = ((numerator < 0 ? -numerator : numerator) * 32768) / denominator;
        fraction = fraction > 16384 ? 16384 : fraction;
        fraction = numerator < 0 ? -fraction : fraction;
      end
      index = bit_reverse(peak);
      estimates[channel].bin = 9'(peak);
      estimates[channel].fraction = 16'(fraction);
      estimates[channel].magnitude = 16'(magnitudes[1]);
      estimates[channel].phase = cordic_phase(frame_i[index], frame_q[index]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Test tone
  // --------------------------------------------------------------------------

  // Both tones sit on exact transform bins, so the peak phase moves by a
  // fixed step for every converter sample between two chirps' first samples.
  localparam int TONE_BIN0       = 64;
  localparam int TONE_BIN1       = 40;
  localparam int TONE_AMPLITUDE0 = 1500;
  localparam int TONE_AMPLITUDE1 = 1200;
  localparam int TONE_STEP0      = 32 * TONE_BIN0;
  localparam int TONE_STEP1      = 32 * TONE_BIN1;

  function automatic logic [47:0] tone_sample(input longint position);
    real angle0;
    real angle1;
    logic [11:0] i0;
    logic [11:0] q0;
    logic [11:0] i1;
    logic [11:0] q1;

    angle0 = 6.283185307179586 * real'((position * TONE_BIN0) % 2048) / 2048.0;
    angle1 = 6.283185307179586 * real'((position * TONE_BIN1) % 2048) / 2048.0;
    i0 = 12'($rtoi($floor(real'(TONE_AMPLITUDE0) * $cos(angle0) + 0.5)));
    q0 = 12'($rtoi($floor(real'(TONE_AMPLITUDE0) * $sin(angle0) + 0.5)));
    i1 = 12'($rtoi($floor(real'(TONE_AMPLITUDE1) * $cos(angle1) + 0.5)));
    q1 = 12'($rtoi($floor(real'(TONE_AMPLITUDE1) * $sin(angle1) + 0.5)));
    return {i0, q0, i1, q1};
  endfunction

endpackage
