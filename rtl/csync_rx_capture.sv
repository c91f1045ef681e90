// ----------------------------------------------------------------------------
// csync_rx_capture.sv    Converter capture, FIFOs and chirp window
// ----------------------------------------------------------------------------

module csync_rx_capture (
  // Converter side
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        rst_rx_adc_n,
  input  logic        adc_valid,
  input  logic [11:0] adc_i0,
  input  logic [11:0] adc_q0,
  input  logic [11:0] adc_i1,
  input  logic [11:0] adc_q1,

  // Core side
  input  logic        clk,
  input  logic        rst_free_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  run_state,
  input  logic [2:0]  run_tag,
  input  logic        core_enable,
  input  logic        core_running,
  input  logic        rx_flush,
  input  logic        chirp_event,
  input  logic        replica_ready,
  input  logic [15:0] event_stamp,
  input  logic [15:0] cycle_count,
  input  logic        window_complete,

  // Samples to the NCO
  output logic        sample_valid,
  output logic        sample_first,
  output logic [3:0]  sample_offset,
  output logic [11:0] sample_i0,
  output logic [11:0] sample_q0,
  output logic [11:0] sample_i1,
  output logic [11:0] sample_q1,

  // Chirp status
  output logic        chirp_abort,
  output logic        chirp_late,
  output logic        replica_miss,
  output logic [15:0] dropped_count,
  output logic [31:0] first_sample_index,
  output logic [3:0]  first_offset
);

  localparam int LATE_LIMIT   = 9;
  localparam int RESUME_LIMIT = 15;
  localparam int GAP_LIMIT  = 4;

  logic        core_rx_enable;
  logic        enable_synced;
  logic [3:0]  run_state_synced;
  logic        valid_q;
  logic        level_q;
  logic [2:0]  tag_q;
  logic [47:0] data_q;
  logic        accept;
  logic        write_enable;
  logic        full0;
  logic        full1;
  logic        empty0;
  logic        empty1;
  logic [25:0] entry0;
  logic [24:0] entry1;
  logic [3:0]  level0;
  logic        pop;

  // --------------------------------------------------------------------------
  // Converter side
  // --------------------------------------------------------------------------

  // Receive enable level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rx_enable <= 1'b0;
    end else begin
      core_rx_enable <= core_enable;
    end
  end

  csync_sync_bit u_sync_enable (
    .clk   (clk_adc),
    .rst_n (rst_rx_adc_n),
    .d     (core_rx_enable),
    .q     (enable_synced)
  );

  // Run state, reset to the first stopped state. It is a Gray count, so bit
  // by bit synchronization is safe.
  csync_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_run_state0 (
    .clk   (clk_adc),
    .rst_n (rst_rx_adc_n),
    .d     (run_state[0]),
    .q     (run_state_synced[0])
  );

  csync_sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_run_state1 (
    .clk   (clk_adc),
    .rst_n (rst_rx_adc_n),
    .d     (run_state[1]),
    .q     (run_state_synced[1])
  );

  csync_sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_run_state2 (
    .clk   (clk_adc),
    .rst_n (rst_rx_adc_n),
    .d     (run_state[2]),
    .q     (run_state_synced[2])
  );

  csync_sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_run_state3 (
    .clk   (clk_adc),
    .rst_n (rst_rx_adc_n),
    .d     (run_state[3]),
    .q     (run_state_synced[3])
  );

  // Pin registers
  always_ff @(posedge clk_adc or negedge rst_rx_adc_n) begin
    if (!rst_rx_adc_n) begin
      valid_q <= 1'b0;
      level_q <= 1'b0;
      tag_q   <= 3'd0;
      data_q  <= 48'd0;
    end else begin
      valid_q <= adc_valid;
      level_q <= enable_synced & ~^run_state_synced;
      tag_q   <= run_state_synced[3:1];
      data_q  <= {adc_i0, adc_q0, adc_i1, adc_q1};
    end
  end

  // Both FIFOs take the sample or neither, so they stay in step
  assign accept       = valid_q & level_q;
  assign write_enable = accept & ~full0 & ~full1;

  // --------------------------------------------------------------------------
  // FIFOs
  // --------------------------------------------------------------------------

  // Run number split over the two FIFOs, which always move together
  csync_async_fifo #(
    .WIDTH (26)
  ) u_fifo0 (
    .write_clk    (clk_adc),
    .write_rst_n  (rst_adc_n),
    .write_enable (write_enable),
    .write_data   ({tag_q[2:1], data_q[47:24]}),
    .write_full   (full0),
    .read_clk     (clk),
    .read_rst_n   (rst_free_n),
    .read_enable  (pop),
    .read_data    (entry0),
    .read_empty   (empty0),
    .read_level   (level0),
    .scan_en      (scan_en)
  );

  csync_async_fifo #(
    .WIDTH (25)
  ) u_fifo1 (
    .write_clk    (clk_adc),
    .write_rst_n  (rst_adc_n),
    .write_enable (write_enable),
    .write_data   ({tag_q[0], data_q[23:0]}),
    .write_full   (full1),
    .read_clk     (clk),
    .read_rst_n   (rst_free_n),
    .read_enable  (pop),
    .read_data    (entry1),
    .read_empty   (empty1),
    .read_level   (),
    .scan_en      (scan_en)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic       read_wait;
  logic [2:0] entry_tag;
  logic       run_active;
  logic       run_active_q;
  logic       run_begin;
  logic [3:0] old_entries;
  logic       current;
  logic       emit;
  logic       stale;

  // One pop every two cycles, none in the first cycle after reset
  assign pop = ~empty0 & ~empty1 & ~read_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b1;
    end else begin
      read_wait <= pop;
    end
  end

  // Entries already visible when a run begins were accepted before it, so
  // they are dropped whatever their tag. This keeps an entry left over from
  // a very short run from passing for current when the tag comes round again.
  assign run_active = ~^run_state;
  assign run_begin  = run_active & ~run_active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active_q <= 1'b0;
      old_entries  <= 4'd0;
    end else begin
      run_active_q <= run_active;
      if (run_begin) begin
        old_entries <= level0 - {3'd0, pop};
      end else if (pop && old_entries != 4'd0) begin
        old_entries <= old_entries - 4'd1;
      end
    end
  end

  // Entries are current only in a running state with its run number
  assign entry_tag = {entry0[25:24], entry1[24]};
  assign current   = run_active & ~run_begin & (old_entries == 4'd0) & (entry_tag == run_tag);
  assign emit    = pop & current & ~rx_flush;
  assign stale   = pop & ~current & ~rx_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= 16'd0;
    end else if (stale && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Chirp window
  // --------------------------------------------------------------------------

  logic        armed;
  logic        armed_resuming;
  logic        in_progress;
  logic [2:0]  gap_count;
  logic [3:0]  resume_age;
  logic        resuming;
  logic [15:0] event_age;
  logic        event_taken;
  logic        overdue;
  logic        late;
  logic        abandon;
  logic        abandoned;
  logic        start;

  assign event_taken = chirp_event & core_enable & core_running;
  assign event_age   = cycle_count - event_stamp;

  // Acceptance resumes two to four clk_adc edges after a run begins, so a
  // chirp that starts within RESUME_LIMIT cycles of it may take up to
  // RESUME_LIMIT cycles for its first sample. The offset stays exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_age <= 4'd0;
    end else if (run_begin) begin
      resume_age <= 4'd0;
    end else if (resume_age != 4'd15) begin
      resume_age <= resume_age + 4'd1;
    end
  end

  assign resuming = run_begin | (resume_age != 4'd15);

  // A pending chirp whose first sample has not come is late once the limit
  // passes, so a chirp with no samples at all is still counted as missed.
  assign overdue = (event_age > 16'(RESUME_LIMIT)) | (~armed_resuming & (event_age > 16'(LATE_LIMIT)));
  assign late    = armed & (event_taken | ~core_running | rx_flush | overdue);
  assign start   = armed & ~late & emit;
  assign abandon = in_progress & ~window_complete
                 & (event_taken | ~core_running | rx_flush | (gap_count > 3'(GAP_LIMIT)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      armed_resuming <= 1'b0;
      in_progress    <= 1'b0;
      chirp_late     <= 1'b0;
      replica_miss   <= 1'b0;
      abandoned      <= 1'b0;
    end else begin
      armed          <= (event_taken & replica_ready) | (armed & ~late & ~emit);
      in_progress    <= start | (in_progress & ~window_complete & ~abandon);
      chirp_late     <= late;
      replica_miss   <= event_taken & ~replica_ready;
      abandoned      <= abandon;
      if (event_taken) begin
        armed_resuming <= resuming;
      end
    end
  end

  // The frame buffer may take a window's last sample in the cycle of the
  // abandon. The window is then complete and its chirp is not missed.
  assign chirp_abort = abandoned & ~window_complete;

  // Cycles since the previous sample. This equals the stamp difference
  // because the gate stays open while a chirp is in progress.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= 3'd0;
    end else if (emit) begin
      gap_count <= 3'd1;
    end else if (gap_count != 3'd7) begin
      gap_count <= gap_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sample output
  // --------------------------------------------------------------------------

  logic        sample_clk;
  logic        first_clk;
  logic [31:0] sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= emit;
      sample_first <= start;
    end
  end

  csync_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_offset <= 4'd0;
      sample_i0     <= 12'd0;
      sample_q0     <= 12'd0;
      sample_i1     <= 12'd0;
      sample_q1     <= 12'd0;
    end else begin
      sample_offset <= start ? event_age[3:0] : 4'd0;
      sample_i0     <= entry0[23:12];
      sample_q0     <= entry0[11:0];
      sample_i1     <= entry1[23:12];
      sample_q1     <= entry1[11:0];
    end
  end

  // Samples emitted since core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 32'd0;
    end else if (emit) begin
      sample_index <= sample_index + 32'd1;
    end
  end

  // First sample of the chirp
  csync_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample_index <= 32'd0;
      first_offset       <= 4'd0;
    end else begin
      first_sample_index <= sample_index;
      first_offset       <= event_age[3:0];
    end
  end

endmodule
