// ----------------------------------------------------------------------------
// csync_chirp_ctrl.sv    Chirp timer and chirp control port
// ----------------------------------------------------------------------------

module csync_chirp_ctrl
  import csync_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         words_req,
  input  chirp_words_t chirp_words,
  output logic         words_ack,
  output logic         chirp_toggle,
  output logic [1:0]   applied_id,
  output logic         chirp_start,
  output logic [7:0]   chirp_fine,
  output logic [31:0]  chirp_freq,
  output logic [15:0]  chirp_phase
);

  localparam logic [12:0] INTERVAL = 13'd4000;

  // --------------------------------------------------------------------------
  // Words from the tracker
  // --------------------------------------------------------------------------

  logic words_req_sync;
  logic capture;

  csync_sync_bit u_words_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (words_req),
    .q     (words_req_sync)
  );

  // The acknowledge follows the synchronized request, so a capture happens
  // once per request and the held words have settled for a full cycle.
  assign capture = words_req_sync & ~words_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_ack <= 1'b0;
    end else begin
      words_ack <= words_req_sync;
    end
  end

  logic         pending_valid;
  chirp_words_t pending;
  logic         pending_clock;

  csync_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= chirp_words;
    end
  end

  // --------------------------------------------------------------------------
  // Interval timer
  // --------------------------------------------------------------------------

  logic [12:0] timer;
  logic [12:0] interval_end;
  logic        interval_done;

  assign interval_end  = pending_valid ? INTERVAL + 13'($signed(pending.step)) : INTERVAL;
  assign interval_done = (timer + 13'd1) >= interval_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer         <= '0;
      chirp_start   <= 1'b0;
      chirp_toggle  <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      chirp_start <= interval_done;
      if (interval_done) begin
        timer        <= '0;
        chirp_toggle <= ~chirp_toggle;
      end else begin
        timer <= timer + 13'd1;
      end
      if (capture) begin
        pending_valid <= 1'b1;
      end else if (interval_done) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chirp outputs, applied with the chirp start
  // --------------------------------------------------------------------------

  logic apply;
  logic output_clock;

  assign apply = interval_done & pending_valid;

  csync_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      chirp_fine  <= '0;
      chirp_freq  <= '0;
      chirp_phase <= '0;
      applied_id  <= '0;
    end else begin
      chirp_fine  <= pending.fine;
      chirp_freq  <= pending.frequency;
      chirp_phase <= pending.phase;
      applied_id  <= pending.id;
    end
  end

endmodule
