// ----------------------------------------------------------------------------
// csync_ahb_regs.sv    AHB-Lite slave and register file
// ----------------------------------------------------------------------------

module csync_ahb_regs
  import csync_pkg::*;
#(
  parameter int TAPS = 24
) (
  // AHB-Lite
  input  logic               hclk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               hsel,
  input  logic [11:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic [2:0]         hburst,
  input  logic [3:0]         hprot,
  input  logic               hmastlock,
  input  logic               hready,
  input  logic [31:0]        hwdata,
  output logic [31:0]        hrdata,
  output logic               hreadyout,
  output logic               hresp,
  output logic               irq,

  // Control and configuration
  output logic               enable_to_core,
  output logic               soft_rx_reset,
  output logic               soft_core_reset,
  output config_t            cfg,
  output logic [16*TAPS-1:0] coefficients,
  input  logic               core_active,
  input  logic               core_enable_ack,

  // Results handshake
  input  logic               result_req,
  input  result_bundle_t     result_bundle,
  output logic               result_ack
);

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CTRL         = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS   = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] WORD_WINDOW       = 10'h008;
  localparam logic [9:0] WORD_BINS         = 10'h009;
  localparam logic [9:0] WORD_F_START      = 10'h00A;
  localparam logic [9:0] WORD_RATE         = 10'h00B;
  localparam logic [9:0] WORD_TRACK_CFG    = 10'h00C;
  localparam logic [9:0] WORD_TRACK_KT     = 10'h00D;
  localparam logic [9:0] WORD_TRACK_KPI    = 10'h00E;
  localparam logic [9:0] WORD_TARGET_RANGE = 10'h00F;
  localparam logic [9:0] WORD_TARGET_PHASE = 10'h010;
  localparam logic [4:0] WORD_COEF_BLOCK   = 5'h01;
  localparam logic [9:0] WORD_RES_SEQ      = 10'h040;
  localparam logic [9:0] WORD_RES_LATENCY  = 10'h041;
  localparam logic [9:0] WORD_RES_SAMPLE   = 10'h042;
  localparam logic [9:0] WORD_RES_DROPPED  = 10'h043;
  localparam logic [9:0] WORD_CH0_RANGE    = 10'h044;
  localparam logic [9:0] WORD_CH0_PHASE    = 10'h045;
  localparam logic [9:0] WORD_CH0_DOPPLER  = 10'h046;
  localparam logic [9:0] WORD_CH1_RANGE    = 10'h048;
  localparam logic [9:0] WORD_CH1_PHASE    = 10'h049;
  localparam logic [9:0] WORD_CH1_DOPPLER  = 10'h04A;
  localparam logic [9:0] WORD_TRK_TIMING   = 10'h04C;
  localparam logic [9:0] WORD_TRK_STEP     = 10'h04D;
  localparam logic [9:0] WORD_TRK_FREQ     = 10'h04E;
  localparam logic [9:0] WORD_TRK_PHASE    = 10'h04F;

  localparam logic [31:0]  ID_VALUE             = 32'h4353_0100;
  localparam logic [2:0]   SIZE_WORD            = 3'b010;
  localparam logic [511:0] DEFAULT_COEFFICIENTS = csync_tables_pkg::default_coefficients(TAPS);

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic [9:0]  address_word;
  logic        transfer;
  logic        size_error;
  logic        coefficient_address;
  logic        static_address;
  logic        static_lock;
  logic        lock_error;
  logic        write_start;
  logic        read_start;

  assign address_word        = haddr[11:2];
  assign transfer            = hsel & htrans[1] & hready;
  assign size_error          = (hsize != SIZE_WORD);
  assign coefficient_address = (address_word[9:5] == WORD_COEF_BLOCK) & (32'(address_word[4:0]) < TAPS);
  assign static_address      = ((address_word >= WORD_WINDOW) & (address_word <= WORD_TARGET_PHASE)) | coefficient_address;
  assign lock_error          = hwrite & static_address & static_lock;
  assign write_start         = transfer & hwrite & ~size_error & ~lock_error;
  assign read_start          = transfer & ~hwrite;

  // Response, two cycles for ERROR
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b1;
    end else if (transfer & (size_error | lock_error)) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase of a write
  // --------------------------------------------------------------------------

  logic        write_pending;
  logic [9:0]  write_word;
  logic        write_coefficient;
  logic        write_static;
  logic [31:0] write_mask;
  logic        ctrl_write;
  logic        irq_status_write;
  logic        irq_enable_write;
  logic        window_write;
  logic        bins_write;
  logic        start_frequency_write;
  logic        rate_write;
  logic        track_cfg_write;
  logic        gain_timing_write;
  logic        gain_write;
  logic        target_range_write;
  logic        target_phase_write;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word    <= '0;
    end else begin
      write_pending <= write_start;
      write_word    <= address_word;
    end
  end

  assign ctrl_write            = write_pending & (write_word == WORD_CTRL);
  assign irq_status_write      = write_pending & (write_word == WORD_IRQ_STATUS);
  assign irq_enable_write      = write_pending & (write_word == WORD_IRQ_ENABLE);
  assign window_write          = write_pending & (write_word == WORD_WINDOW);
  assign bins_write            = write_pending & (write_word == WORD_BINS);
  assign start_frequency_write = write_pending & (write_word == WORD_F_START);
  assign rate_write            = write_pending & (write_word == WORD_RATE);
  assign track_cfg_write       = write_pending & (write_word == WORD_TRACK_CFG);
  assign gain_timing_write     = write_pending & (write_word == WORD_TRACK_KT);
  assign gain_write            = write_pending & (write_word == WORD_TRACK_KPI);
  assign target_range_write    = write_pending & (write_word == WORD_TARGET_RANGE);
  assign target_phase_write    = write_pending & (write_word == WORD_TARGET_PHASE);

  // Static target and field mask
  assign write_coefficient = (write_word[9:5] == WORD_COEF_BLOCK) & (32'(write_word[4:0]) < TAPS);
  assign write_static      = ((write_word >= WORD_WINDOW) & (write_word <= WORD_TARGET_PHASE)) | write_coefficient;

  always_comb begin
    case (write_word)
      WORD_WINDOW:       write_mask = 32'h0000_007F;
      WORD_BINS:         write_mask = 32'h01FF_01FF;
      WORD_TRACK_CFG:    write_mask = 32'h0000_0003;
      WORD_TRACK_KT:     write_mask = 32'h0000_FFFF;
      WORD_TARGET_RANGE: write_mask = 32'h00FF_FFFF;
      WORD_TARGET_PHASE: write_mask = 32'h0000_FFFF;
      WORD_F_START:      write_mask = 32'hFFFF_FFFF;
      WORD_RATE:         write_mask = 32'hFFFF_FFFF;
      WORD_TRACK_KPI:    write_mask = 32'hFFFF_FFFF;
      default:           write_mask = 32'h0000_FFFF;
    endcase
  end

  // --------------------------------------------------------------------------
  // Control, enable hold and pending
  // --------------------------------------------------------------------------

  logic control_enable;
  logic control_enable_next;
  logic enable_write_one;
  logic active_synced;
  logic acknowledge_synced;
  logic enable_to_core_next;
  logic pending;
  logic pending_next;

  csync_sync_bit u_active_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (active_synced)
  );

  csync_sync_bit u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_enable_ack),
    .q     (acknowledge_synced)
  );

  assign control_enable_next = ctrl_write ? hwdata[0] : control_enable;
  assign enable_write_one    = ctrl_write & hwdata[0];

  // The level to the core falls only while the core's own synchronized
  // enable reads back high, so a short enable is never lost while the core
  // clock is stopped or the core is held in reset.
  always_comb begin
    enable_to_core_next = enable_to_core;
    if (enable_write_one) begin
      enable_to_core_next = 1'b1;
    end else if (!control_enable_next && acknowledge_synced) begin
      enable_to_core_next = 1'b0;
    end
  end

  // PENDING clears once the core has taken the low level and gone idle
  always_comb begin
    pending_next = pending;
    if (enable_write_one) begin
      pending_next = 1'b1;
    end else if (!enable_to_core && !acknowledge_synced && !active_synced) begin
      pending_next = 1'b0;
    end
  end

  // The lock looks at the state after the current data phase, so a static
  // write issued right behind an ENABLE write is already refused.
  assign static_lock = control_enable_next | pending_next | active_synced;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable  <= 1'b0;
      soft_rx_reset   <= 1'b0;
      soft_core_reset <= 1'b0;
    end else if (ctrl_write) begin
      control_enable  <= hwdata[0];
      soft_rx_reset   <= hwdata[1];
      soft_core_reset <= hwdata[2];
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      enable_to_core <= 1'b0;
      pending        <= 1'b0;
    end else begin
      enable_to_core <= enable_to_core_next;
      pending        <= pending_next;
    end
  end

  // --------------------------------------------------------------------------
  // Static configuration
  // --------------------------------------------------------------------------

  logic        bins_clk;
  logic        start_frequency_clk;
  logic        rate_clk;
  logic        gain_timing_clk;
  logic        gain_clk;
  logic        target_range_clk;
  logic        target_phase_clk;
  logic [6:0]  window;
  logic [8:0]  bin_low;
  logic [8:0]  bin_high;
  logic [31:0] start_frequency;
  logic [31:0] rate;
  logic        track_enable;
  logic        track_channel;
  logic [15:0] gain_timing;
  logic [15:0] gain_phase;
  logic [15:0] gain_integral;
  logic [23:0] target_range;
  logic [15:0] target_phase;

  csync_clock_gate u_bins_gate (
    .clk         (hclk),
    .enable      (bins_write),
    .test_enable (scan_en),
    .gclk        (bins_clk)
  );

  csync_clock_gate u_start_frequency_gate (
    .clk         (hclk),
    .enable      (start_frequency_write),
    .test_enable (scan_en),
    .gclk        (start_frequency_clk)
  );

  csync_clock_gate u_rate_gate (
    .clk         (hclk),
    .enable      (rate_write),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  csync_clock_gate u_gain_timing_gate (
    .clk         (hclk),
    .enable      (gain_timing_write),
    .test_enable (scan_en),
    .gclk        (gain_timing_clk)
  );

  csync_clock_gate u_gain_gate (
    .clk         (hclk),
    .enable      (gain_write),
    .test_enable (scan_en),
    .gclk        (gain_clk)
  );

  csync_clock_gate u_target_range_gate (
    .clk         (hclk),
    .enable      (target_range_write),
    .test_enable (scan_en),
    .gclk        (target_range_clk)
  );

  csync_clock_gate u_target_phase_gate (
    .clk         (hclk),
    .enable      (target_phase_write),
    .test_enable (scan_en),
    .gclk        (target_phase_clk)
  );

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 7'd16;
    end else if (window_write) begin
      window <= hwdata[6:0];
    end
  end

  always_ff @(posedge bins_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_low  <= 9'd1;
      bin_high <= 9'd255;
    end else begin
      bin_low  <= hwdata[8:0];
      bin_high <= hwdata[24:16];
    end
  end

  always_ff @(posedge start_frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_frequency <= '0;
    end else begin
      start_frequency <= hwdata;
    end
  end

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= hwdata;
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable  <= 1'b0;
      track_channel <= 1'b0;
    end else if (track_cfg_write) begin
      track_enable  <= hwdata[0];
      track_channel <= hwdata[1];
    end
  end

  always_ff @(posedge gain_timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_timing <= '0;
    end else begin
      gain_timing <= hwdata[15:0];
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_phase    <= '0;
      gain_integral <= '0;
    end else begin
      gain_phase    <= hwdata[15:0];
      gain_integral <= hwdata[31:16];
    end
  end

  always_ff @(posedge target_range_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_range <= '0;
    end else begin
      target_range <= hwdata[23:0];
    end
  end

  always_ff @(posedge target_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_phase <= '0;
    end else begin
      target_phase <= hwdata[15:0];
    end
  end

  assign cfg.window          = window;
  assign cfg.bin_low         = bin_low;
  assign cfg.bin_high        = bin_high;
  assign cfg.start_frequency = start_frequency;
  assign cfg.rate            = rate;
  assign cfg.track_enable    = track_enable;
  assign cfg.track_channel   = track_channel;
  assign cfg.gain_timing     = gain_timing;
  assign cfg.gain_phase      = gain_phase;
  assign cfg.gain_integral   = gain_integral;
  assign cfg.target_range    = target_range;
  assign cfg.target_phase    = target_phase;

  // Decimation coefficients
  for (genvar j = 0; j < TAPS; j++) begin : g_coefficient
    logic        coefficient_write;
    logic        coefficient_clk;
    logic [15:0] coefficient;

    assign coefficient_write = write_pending & (write_word == 10'(32 + j));

    csync_clock_gate u_gate (
      .clk         (hclk),
      .enable      (coefficient_write),
      .test_enable (scan_en),
      .gclk        (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= DEFAULT_COEFFICIENTS[16*j +: 16];
      end else begin
        coefficient <= hwdata[15:0];
      end
    end

    assign coefficients[16*j +: 16] = coefficient;
  end

  // --------------------------------------------------------------------------
  // Results handshake and interrupt
  // --------------------------------------------------------------------------

  logic           request_synced;
  logic           result_copy;
  logic           result_clk;
  logic           result_valid;
  logic           irq_status;
  logic           irq_status_kept;
  logic           irq_enable;
  logic           irq_enable_next;
  result_bundle_t result;

  csync_sync_bit u_request_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (result_req),
    .q     (request_synced)
  );

  // The bundle is held by the core while its request is high, so it is
  // stable by the time the synchronized request enables the copy.
  assign result_copy = request_synced & ~result_ack;

  csync_clock_gate u_result_gate (
    .clk         (hclk),
    .enable      (result_copy),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= result_bundle;
    end
  end

  assign irq_status_kept = irq_status & ~(irq_status_write & hwdata[0]);
  assign irq_enable_next = irq_enable_write ? hwdata[0] : irq_enable;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      result_ack   <= 1'b0;
      result_valid <= 1'b0;
      irq_status   <= 1'b0;
      irq_enable   <= 1'b0;
      irq          <= 1'b0;
    end else begin
      result_ack   <= request_synced;
      result_valid <= result_valid | result_copy;
      irq_status   <= irq_status_kept | result_copy;
      irq_enable   <= irq_enable_next;
      irq          <= irq_status & irq_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [511:0] coefficient_table;
  logic [31:0]  read_value;
  logic [31:0]  read_data;
  logic         read_clk;

  assign coefficient_table = 512'(coefficients);

  // Control bits and STATUS are read as they stand after the write in the
  // current data phase. A result copy on the same edge is not seen.
  always_comb begin
    read_value = '0;
    case (address_word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_CTRL:         read_value = {29'd0, ctrl_write ? hwdata[2:0] : {soft_core_reset, soft_rx_reset, control_enable}};
      WORD_STATUS:       read_value = {23'd0, result_valid, 5'd0, enable_to_core_next, pending_next, active_synced};
      WORD_IRQ_STATUS:   read_value = {31'd0, irq_status_kept};
      WORD_IRQ_ENABLE:   read_value = {31'd0, irq_enable_next};
      WORD_WINDOW:       read_value = {25'd0, window};
      WORD_BINS:         read_value = {7'd0, bin_high, 7'd0, bin_low};
      WORD_F_START:      read_value = start_frequency;
      WORD_RATE:         read_value = rate;
      WORD_TRACK_CFG:    read_value = {30'd0, track_channel, track_enable};
      WORD_TRACK_KT:     read_value = {16'd0, gain_timing};
      WORD_TRACK_KPI:    read_value = {gain_integral, gain_phase};
      WORD_TARGET_RANGE: read_value = {8'd0, target_range};
      WORD_TARGET_PHASE: read_value = {16'd0, target_phase};
      WORD_RES_SEQ:      read_value = {result.missed, result.sequence_number};
      WORD_RES_LATENCY:  read_value = {12'd0, result.offset, result.latency};
      WORD_RES_SAMPLE:   read_value = result.sample_index;
      WORD_RES_DROPPED:  read_value = {result.overrun, result.dropped};
      WORD_CH0_RANGE:    read_value = {result.channel0.fraction, 7'd0, result.channel0.bin};
      WORD_CH0_PHASE:    read_value = {result.channel0.phase, result.channel0.magnitude};
      WORD_CH0_DOPPLER:  read_value = {16'd0, result.channel0.doppler};
      WORD_CH1_RANGE:    read_value = {result.channel1.fraction, 7'd0, result.channel1.bin};
      WORD_CH1_PHASE:    read_value = {result.channel1.phase, result.channel1.magnitude};
      WORD_CH1_DOPPLER:  read_value = {16'd0, result.channel1.doppler};
      WORD_TRK_TIMING:   read_value = {8'd0, result.timing};
      WORD_TRK_STEP:     read_value = {8'd0, result.fine, 7'd0, result.step};
      WORD_TRK_FREQ:     read_value = result.frequency;
      WORD_TRK_PHASE:    read_value = result.phase;
      default: begin
        if (coefficient_address) begin
          read_value = {16'd0, coefficient_table[16*address_word[4:0] +: 16]};
        end
      end
    endcase
  end

  // A static write still in its data phase is forwarded, so a read right
  // behind it returns the new value.
  always_comb begin
    read_data = read_value;
    if (write_pending && write_static && (write_word == address_word)) begin
      read_data = hwdata & write_mask;
    end
  end

  csync_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_start),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_data;
    end
  end

endmodule
