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
  } result_t;

  typedef struct packed {
    longint      core_cycle;
    longint      ref_cycle;
    longint      position;
    logic [7:0]  fine;
    logic [31:0] frequency;
    logic [15:0] phase;
    logic        matched;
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
