// ----------------------------------------------------------------------------
// grafton_csync.sv    Bistatic chirp synchronizer, top level
// ----------------------------------------------------------------------------

module grafton_csync
  import csync_pkg::*;
#(
  parameter int TAPS = 16
) (
  // Clock and power
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        pm_stop_req,
  output logic        pm_stop_ack,

  // Converter
  input  logic        clk_adc,
  input  logic        adc_valid,
  input  logic [11:0] adc_i0,
  input  logic [11:0] adc_q0,
  input  logic [11:0] adc_i1,
  input  logic [11:0] adc_q1,

  // Chirp control
  input  logic        clk_ref,
  output logic        chirp_start,
  output logic [7:0]  chirp_fine,
  output logic [31:0] chirp_freq,
  output logic [15:0] chirp_phase,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Scan
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Clocks, resets and stop control
  // --------------------------------------------------------------------------

  logic        clk_free;
  logic        clk_gated;
  logic        clk_adc_m;
  logic        hclk_m;
  logic        clk_ref_m;
  logic        rst_free_n;
  logic        rst_core_n;
  logic        rst_adc_n;
  logic        rst_rx_adc_n;
  logic        rst_hclk_n;
  logic        rst_ref_n;
  logic        rx_flush;
  logic        core_running;
  logic [3:0]  run_state;
  logic [2:0]  run_tag;
  logic        chirp_event;
  logic [15:0] event_stamp;
  logic [1:0]  event_id;
  logic        event_missed;
  logic [15:0] cycle_count;
  logic        core_enable;
  logic        core_active;
  logic        pipeline_busy;
  logic        capture_busy;

  logic        enable_to_core;
  logic        soft_rx_reset;
  logic        soft_core_reset;
  logic        chirp_toggle;
  logic [1:0]  chirp_applied_id;

  csync_clock_ctrl u_clock_ctrl (
    .clk_core         (clk_core),
    .clk_adc          (clk_adc),
    .hclk             (hclk),
    .clk_ref          (clk_ref),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .pm_stop_req      (pm_stop_req),
    .pm_stop_ack      (pm_stop_ack),
    .soft_core_reset  (soft_core_reset),
    .soft_rx_reset    (soft_rx_reset),
    .enable_to_core   (enable_to_core),
    .chirp_toggle     (chirp_toggle),
    .chirp_applied_id (chirp_applied_id),
    .pipeline_busy    (pipeline_busy),
    .capture_busy     (capture_busy),
    .clk_free         (clk_free),
    .clk_gated        (clk_gated),
    .clk_adc_m        (clk_adc_m),
    .hclk_m           (hclk_m),
    .clk_ref_m        (clk_ref_m),
    .rst_free_n       (rst_free_n),
    .rst_core_n       (rst_core_n),
    .rst_adc_n        (rst_adc_n),
    .rst_rx_adc_n     (rst_rx_adc_n),
    .rst_hclk_n       (rst_hclk_n),
    .rst_ref_n        (rst_ref_n),
    .rx_flush         (rx_flush),
    .core_running     (core_running),
    .run_state        (run_state),
    .run_tag          (run_tag),
    .chirp_event      (chirp_event),
    .event_stamp      (event_stamp),
    .event_id         (event_id),
    .event_missed     (event_missed),
    .cycle_count      (cycle_count),
    .core_enable      (core_enable),
    .core_active      (core_active)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  config_t            cfg;
  logic [16*TAPS-1:0] coefficients;
  result_bundle_t     result_bundle;
  logic               result_req;
  logic               result_ack;

  csync_ahb_regs #(
    .TAPS (TAPS)
  ) u_ahb_regs (
    .hclk            (hclk_m),
    .rst_n           (rst_hclk_n),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .enable_to_core  (enable_to_core),
    .soft_rx_reset   (soft_rx_reset),
    .soft_core_reset (soft_core_reset),
    .cfg             (cfg),
    .coefficients    (coefficients),
    .core_active     (core_active),
    .core_enable_ack (core_enable),
    .result_req      (result_req),
    .result_bundle   (result_bundle),
    .result_ack      (result_ack)
  );

  // --------------------------------------------------------------------------
  // Receive capture
  // --------------------------------------------------------------------------

  logic        sample_valid;
  logic        sample_first;
  logic [3:0]  sample_offset;
  logic [11:0] sample_i0;
  logic [11:0] sample_q0;
  logic [11:0] sample_i1;
  logic [11:0] sample_q1;
  logic        window_complete;
  logic        chirp_finished;
  logic        chirp_abort;
  logic        chirp_late;
  logic        replica_ready;
  logic        replica_miss;
  logic [15:0] dropped_count;
  logic [31:0] first_sample_index;
  logic [3:0]  first_offset;

  csync_rx_capture u_rx_capture (
    .clk_adc            (clk_adc_m),
    .rst_adc_n          (rst_adc_n),
    .rst_rx_adc_n       (rst_rx_adc_n),
    .adc_valid          (adc_valid),
    .adc_i0             (adc_i0),
    .adc_q0             (adc_q0),
    .adc_i1             (adc_i1),
    .adc_q1             (adc_q1),
    .clk                (clk_gated),
    .rst_free_n         (rst_free_n),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .run_state          (run_state),
    .run_tag            (run_tag),
    .core_enable        (core_enable),
    .core_running       (core_running),
    .rx_flush           (rx_flush),
    .chirp_event        (chirp_event),
    .replica_ready      (replica_ready),
    .event_stamp        (event_stamp),
    .cycle_count        (cycle_count),
    .window_complete    (chirp_finished),
    .sample_valid       (sample_valid),
    .sample_first       (sample_first),
    .sample_offset      (sample_offset),
    .sample_i0          (sample_i0),
    .sample_q0          (sample_q0),
    .sample_i1          (sample_i1),
    .sample_q1          (sample_q1),
    .chirp_abort        (chirp_abort),
    .chirp_late         (chirp_late),
    .replica_miss       (replica_miss),
    .dropped_count      (dropped_count),
    .first_sample_index (first_sample_index),
    .first_offset       (first_offset)
  );

  // --------------------------------------------------------------------------
  // Replica, mixer and decimator
  // --------------------------------------------------------------------------

  replica_set_t replica_set;
  logic         replica_clear;
  logic         replica_load_next;
  logic         nco_valid;
  logic         nco_first;
  logic [11:0]  nco_cos;
  logic [11:0]  nco_sin;
  logic [11:0]  nco_i0;
  logic [11:0]  nco_q0;
  logic [11:0]  nco_i1;
  logic [11:0]  nco_q1;

  csync_chirp_nco u_chirp_nco (
    .clk                  (clk_gated),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .rate                 (cfg.rate),
    .chirp_event          (chirp_event),
    .event_id             (event_id),
    .replica_set          (replica_set),
    .replica_clear        (replica_clear),
    .replica_load_next    (replica_load_next),
    .replica_ready        (replica_ready),
    .sample_valid         (sample_valid),
    .sample_first         (sample_first),
    .sample_offset        (sample_offset),
    .sample_i0            (sample_i0),
    .sample_q0            (sample_q0),
    .sample_i1            (sample_i1),
    .sample_q1            (sample_q1),
    .nco_valid            (nco_valid),
    .nco_first            (nco_first),
    .nco_cos              (nco_cos),
    .nco_sin              (nco_sin),
    .nco_i0               (nco_i0),
    .nco_q0               (nco_q0),
    .nco_i1               (nco_i1),
    .nco_q1               (nco_q1)
  );

  logic        mix_valid;
  logic        mix_first;
  logic [15:0] mix_i0;
  logic [15:0] mix_q0;
  logic [15:0] mix_i1;
  logic [15:0] mix_q1;

  csync_dechirp_mixer u_dechirp_mixer (
    .clk       (clk_gated),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .nco_valid (nco_valid),
    .nco_first (nco_first),
    .nco_cos   (nco_cos),
    .nco_sin   (nco_sin),
    .nco_i0    (nco_i0),
    .nco_q0    (nco_q0),
    .nco_i1    (nco_i1),
    .nco_q1    (nco_q1),
    .mix_valid (mix_valid),
    .mix_first (mix_first),
    .mix_i0    (mix_i0),
    .mix_q0    (mix_q0),
    .mix_i1    (mix_i1),
    .mix_q1    (mix_q1)
  );

  logic        dec_valid;
  logic        dec_first;
  logic        dec_abort;
  logic [15:0] dec_i0;
  logic [15:0] dec_q0;
  logic [15:0] dec_i1;
  logic [15:0] dec_q1;

  csync_decimator #(
    .TAPS (TAPS)
  ) u_decimator (
    .clk          (clk_gated),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .coefficients (coefficients),
    .mix_valid    (mix_valid),
    .mix_first    (mix_first),
    .chirp_abort  (chirp_abort),
    .mix_i0       (mix_i0),
    .mix_q0       (mix_q0),
    .mix_i1       (mix_i1),
    .mix_q1       (mix_q1),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_abort    (dec_abort),
    .dec_i0       (dec_i0),
    .dec_q0       (dec_q0),
    .dec_i1       (dec_i1),
    .dec_q1       (dec_q1)
  );

  // --------------------------------------------------------------------------
  // Frame memory, transform and estimation
  // --------------------------------------------------------------------------

  logic        frame_ready;
  logic        buffer_miss;
  logic        estimator_done;
  logic        engine_read_enable;
  logic        engine_read_channel;
  logic [7:0]  engine_read_address0;
  logic [7:0]  engine_read_address1;
  logic [31:0] engine_read_data0;
  logic [31:0] engine_read_data1;
  logic        engine_write_enable;
  logic        engine_write_channel;
  logic [7:0]  engine_write_address0;
  logic [7:0]  engine_write_address1;
  logic [31:0] engine_write_data0;
  logic [31:0] engine_write_data1;
  logic        estimator_read_enable;
  logic        estimator_read_channel;
  logic [7:0]  estimator_read_address0;
  logic [7:0]  estimator_read_address1;

  csync_frame_buffer u_frame_buffer (
    .clk                     (clk_gated),
    .rst_n                   (rst_core_n),
    .scan_mode               (scan_mode),
    .scan_en                 (scan_en),
    .window                  (cfg.window),
    .dec_valid               (dec_valid),
    .dec_first               (dec_first),
    .dec_i0                  (dec_i0),
    .dec_q0                  (dec_q0),
    .dec_i1                  (dec_i1),
    .dec_q1                  (dec_q1),
    .chirp_abort             (chirp_abort),
    .dec_abort               (dec_abort),
    .window_complete         (window_complete),
    .capture_busy            (capture_busy),
    .buffer_miss             (buffer_miss),
    .frame_ready             (frame_ready),
    .frame_release           (estimator_done),
    .engine_read_enable      (engine_read_enable),
    .engine_read_channel     (engine_read_channel),
    .engine_read_address0    (engine_read_address0),
    .engine_read_address1    (engine_read_address1),
    .engine_write_enable     (engine_write_enable),
    .engine_write_channel    (engine_write_channel),
    .engine_write_address0   (engine_write_address0),
    .engine_write_address1   (engine_write_address1),
    .engine_write_data0      (engine_write_data0),
    .engine_write_data1      (engine_write_data1),
    .estimator_read_enable   (estimator_read_enable),
    .estimator_read_channel  (estimator_read_channel),
    .estimator_read_address0 (estimator_read_address0),
    .estimator_read_address1 (estimator_read_address1),
    .read_data0              (engine_read_data0),
    .read_data1              (engine_read_data1)
  );

  logic       engine_done;
  logic       engine_busy;
  logic [8:0] peak_bin0;
  logic [8:0] peak_bin1;

  csync_fft_engine u_fft_engine (
    .clk            (clk_gated),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .start          (frame_ready),
    .bin_low        (cfg.bin_low),
    .bin_high       (cfg.bin_high),
    .read_enable    (engine_read_enable),
    .read_channel   (engine_read_channel),
    .read_address0  (engine_read_address0),
    .read_address1  (engine_read_address1),
    .read_data0     (engine_read_data0),
    .read_data1     (engine_read_data1),
    .write_enable   (engine_write_enable),
    .write_channel  (engine_write_channel),
    .write_address0 (engine_write_address0),
    .write_address1 (engine_write_address1),
    .write_data0    (engine_write_data0),
    .write_data1    (engine_write_data1),
    .done           (engine_done),
    .busy           (engine_busy),
    .peak_bin0      (peak_bin0),
    .peak_bin1      (peak_bin1)
  );

  logic      estimator_busy;
  estimate_t estimate0;
  estimate_t estimate1;

  csync_estimator u_estimator (
    .clk           (clk_gated),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .core_enable   (core_enable),
    .start         (engine_done),
    .peak_bin0     (peak_bin0),
    .peak_bin1     (peak_bin1),
    .read_enable   (estimator_read_enable),
    .read_channel  (estimator_read_channel),
    .read_address0 (estimator_read_address0),
    .read_address1 (estimator_read_address1),
    .read_data0    (engine_read_data0),
    .read_data1    (engine_read_data1),
    .done          (estimator_done),
    .busy          (estimator_busy),
    .estimate0     (estimate0),
    .estimate1     (estimate1)
  );

  // --------------------------------------------------------------------------
  // Tracker and chirp control
  // --------------------------------------------------------------------------

  chirp_words_t chirp_words;
  logic         words_req;
  logic         words_ack;
  logic         tracker_busy;

  csync_tracker u_tracker (
    .clk                  (clk_gated),
    .rst_free_n           (rst_free_n),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .core_enable          (core_enable),
    .cfg                  (cfg),
    .window_complete      (window_complete),
    .estimator_done       (estimator_done),
    .estimate0            (estimate0),
    .estimate1            (estimate1),
    .event_missed         (event_missed),
    .chirp_late           (chirp_late),
    .chirp_abort          (chirp_abort),
    .buffer_miss          (buffer_miss),
    .replica_miss         (replica_miss),
    .event_id             (event_id),
    .first_offset         (first_offset),
    .first_sample_index   (first_sample_index),
    .dropped_count        (dropped_count),
    .replica_set          (replica_set),
    .replica_clear        (replica_clear),
    .replica_load_next    (replica_load_next),
    .words_req            (words_req),
    .chirp_words          (chirp_words),
    .words_ack            (words_ack),
    .result_req           (result_req),
    .result_bundle        (result_bundle),
    .result_ack           (result_ack),
    .busy                 (tracker_busy)
  );

  // A chirp that the frame buffer turns away is finished for the capture
  // side too, so it is counted missed once
  assign chirp_finished = window_complete | buffer_miss;

  assign pipeline_busy = frame_ready | engine_busy | estimator_busy | tracker_busy;

  csync_chirp_ctrl u_chirp_ctrl (
    .clk          (clk_ref_m),
    .rst_n        (rst_ref_n),
    .scan_en      (scan_en),
    .words_req    (words_req),
    .chirp_words  (chirp_words),
    .words_ack    (words_ack),
    .chirp_toggle (chirp_toggle),
    .applied_id   (chirp_applied_id),
    .chirp_start  (chirp_start),
    .chirp_fine   (chirp_fine),
    .chirp_freq   (chirp_freq),
    .chirp_phase  (chirp_phase)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  // The chains are stitched between each scan_in bit and this gate after
  // placement, so scan_out stays low in functional mode.
  assign scan_out = scan_in & {16{scan_mode}};

endmodule
