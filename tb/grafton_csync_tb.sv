// ----------------------------------------------------------------------------
// grafton_csync_tb.sv    Top-level testbench of the synchronizer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module grafton_csync_tb;
  import csync_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        pm_stop_req = 1'b0;
  logic        pm_stop_ack;
  logic        clk_adc = 1'b0;
  logic        adc_valid = 1'b0;
  logic [11:0] adc_i0 = '0;
  logic [11:0] adc_q0 = '0;
  logic [11:0] adc_i1 = '0;
  logic [11:0] adc_q1 = '0;
  logic        clk_ref = 1'b0;
  logic        chirp_start;
  logic [7:0]  chirp_fine;
  logic [31:0] chirp_freq;
  logic [15:0] chirp_phase;
  logic        hclk = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = 4'b0011;
  logic        hmastlock = 1'b0;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Another slave's wait states on the shared ready
  logic        hready_forced = 1'b0;
  logic        hready_value = 1'b1;

  assign hready = hready_forced ? hready_value : hreadyout;

  grafton_csync dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .pm_stop_req (pm_stop_req),
    .pm_stop_ack (pm_stop_ack),
    .clk_adc     (clk_adc),
    .adc_valid   (adc_valid),
    .adc_i0      (adc_i0),
    .adc_q0      (adc_q0),
    .adc_i1      (adc_i1),
    .adc_q1      (adc_q1),
    .clk_ref     (clk_ref),
    .chirp_start (chirp_start),
    .chirp_fine  (chirp_fine),
    .chirp_freq  (chirp_freq),
    .chirp_phase (chirp_phase),
    .hclk        (hclk),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hmastlock   (hmastlock),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------

  string       test_name = "workload";
  string       case_name = "";
  int unsigned seed = 1;
  real         core_period = 13.333;
  real         adc_period = 40.0;
  real         hclk_period = 20.0;
  real         ref_period = 25.0;
  real         watchdog_us = 700.0;
  bit          large_step = 1'b0;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % int'(high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int error_count = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40) begin
      $display("[%0.1f ns] ERROR: %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Figures printed before the verdict
  longint figure_update_cycles = -1;
  longint figure_missed_chirps = -1;
  longint figure_resume_chirp = -1;
  longint figure_resume_restart = -1;

  // Results whose latency the arrival pins to one or two cycles
  int     timed_results = 0;
  int     exact_results = 0;

  task automatic finish_run();
    if (figure_update_cycles >= 0) begin
      $display("FIGURE update_cycles %0d", figure_update_cycles);
    end
    if (figure_missed_chirps >= 0) begin
      $display("FIGURE missed_chirps %0d", figure_missed_chirps);
    end
    if (figure_resume_chirp >= 0) begin
      $display("FIGURE resume_from_chirp_cycles %0d", figure_resume_chirp);
      $display("FIGURE resume_from_restart_cycles %0d", figure_resume_restart);
    end
    if (timed_results > 0) begin
      note($sformatf("%0d latencies checked against the sample timing, %0d of them to the cycle", timed_results,
                     exact_results));
    end
    note($sformatf("test %s done after %0d core cycles, %0d errors", test_name, core_cycle, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // A stopped clock holds its level; a restarted one gives its next edge a
  // full half period later, so no stop or restart makes a runt pulse.
  bit core_clock_running = 1'b1;
  bit adc_running = 1'b1;
  bit hclk_running = 1'b1;
  bit scan_running = 1'b0;

  real scan_period = 50.0;

  task automatic run_clock_core(input real start);
    #(start);
    forever begin
      if (!core_clock_running) begin
        wait (core_clock_running);
      end
      #(core_period / 2.0);
      if (core_clock_running) begin
        clk_core = ~clk_core;
      end
    end
  endtask

  task automatic run_clock_ref(input real start);
    #(start);
    forever begin
      #(ref_period / 2.0);
      clk_ref = ~clk_ref;
    end
  endtask

  task automatic run_clock_adc(input real start);
    #(start);
    forever begin
      if (!adc_running) begin
        wait (adc_running);
      end
      #(adc_period / 2.0);
      if (adc_running) begin
        clk_adc = ~clk_adc;
      end
    end
  endtask

  task automatic run_clock_scan();
    forever begin
      if (!scan_running) begin
        wait (scan_running);
      end
      #(scan_period / 2.0);
      if (scan_running) begin
        scan_clk = ~scan_clk;
      end
    end
  endtask

  task automatic run_clock_hclk(input real start);
    #(start);
    forever begin
      if (!hclk_running) begin
        wait (hclk_running);
      end
      #(hclk_period / 2.0);
      if (hclk_running) begin
        hclk = ~hclk;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle counters and output monitors
  // --------------------------------------------------------------------------

  longint core_cycle = 0;
  longint ref_cycle = 0;
  bit     bus_busy = 1'b0;
  bit     irq_seen = 1'b0;
  longint last_result_chirp = -1;
  longint presented = 0;
  longint adc_cycle = 0;
  longint hclk_cycle = 0;
  bit     monitor_on = 1'b0;

  real    core_edge_ns = 0.0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge_ns = $realtime;
  end

  // Core edges before each clk_ref and hclk edge. The counters move after
  // the edge, so a core edge at the same instant is not counted, as the
  // synchronizer flop of the other domain does not see it either.
  longint ref_edge_core = 0;
  longint hclk_edge_core[8];

  always @(posedge clk_ref) begin
    ref_cycle <= ref_cycle + 1;
    ref_edge_core = core_cycle;
  end

  always @(posedge clk_adc) begin
    adc_cycle <= adc_cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
    hclk_edge_core[(hclk_cycle + 1) % 8] = core_cycle;
  end

  // Unknown outputs (meaningful in a four-state simulator only)
  always @(negedge clk_core) begin
    if (monitor_on && $isunknown({pm_stop_ack, chirp_start, chirp_fine, chirp_freq, chirp_phase,
                                  hrdata, hreadyout, hresp, irq, scan_out})) begin
      fail("unknown value on an output");
    end
    if (monitor_on && scan_mode === 1'b0 && scan_out !== 16'h0000) begin
      fail($sformatf("scan_out %h with scan_mode low", scan_out));
    end
  end

  // Bus idle response
  always @(negedge hclk) begin
    if (monitor_on && !bus_busy && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("idle bus sees hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  // --------------------------------------------------------------------------
  // Chirp control monitor
  // --------------------------------------------------------------------------

  chirp_t  chirps[$];
  longint  chirp_count = 0;
  real     chirp_start_ns = 0.0;
  longint  reset_release_ref = 0;
  bit      first_chirp_pending = 1'b0;
  bit      chirp_start_last = 1'b0;
  logic [7:0]  applied_fine = '0;
  logic [31:0] applied_frequency = '0;
  logic [15:0] applied_phase = '0;

  // Words posted with a result; applied at the end of the interval running then
  bit          words_pending = 1'b0;
  bit          words_unknown = 1'b0;
  logic [8:0]  pending_step = '0;
  logic [7:0]  pending_fine = '0;
  logic [31:0] pending_frequency = '0;
  logic [15:0] pending_phase = '0;
  int          long_intervals = 0;

  // Enable rise seen by the core and the zero words posted for it
  //
  // The rise cycle ends 3 core edges after the hclk edge that ends an ENABLE
  // write, or 7 after the one that ends the write clearing CORE_RESET. The
  // tracker's start sequence posts the zero words 37 cycles after the rise,
  // and chirp control takes them on the third clk_ref edge after that, so
  // a chirp_start edge up to 41 core edges after the rise keeps the old
  // words and one from 46 on applies the zero words. Each bound here keeps
  // two cycles for the synchronizers.
  localparam int ENABLE_RISE_DELAY = 3;
  localparam int RESET_RISE_DELAY  = 7;
  localparam int RISE_SLACK        = 2;
  localparam int ZERO_POST_DELAY   = 37;
  localparam int ZERO_KEPT         = 41 - RISE_SLACK;
  localparam int ZERO_APPLIED      = 46 + RISE_SLACK;
  localparam int EVENT_DELAY       = 4;

  bit          zero_due = 1'b0;
  longint      rise_edge = -1;
  longint      zero_applied_core = -1;
  longint      rise_count = 0;
  string       sweep_outcome = "";

  always @(negedge clk_ref) begin
    if (monitor_on && rst_n) begin
      if (chirp_start && chirp_start_last) begin
        fail("chirp_start high for two cycles");
      end
      if (chirp_start) begin
        chirp_seen();
      end else if (chirp_fine !== applied_fine || chirp_freq !== applied_frequency
                   || chirp_phase !== applied_phase) begin
        fail($sformatf("chirp outputs changed without chirp_start: fine %h freq %h phase %h",
                       chirp_fine, chirp_freq, chirp_phase));
        applied_fine = chirp_fine;
        applied_frequency = chirp_freq;
        applied_phase = chirp_phase;
      end
      chirp_start_last = chirp_start;
    end
  end

  // A chirp whose event the core takes after the rise, while chirp control
  // still applies older words, finds no replica set
  function automatic void classify_refusal(input int index);
    longint event_edge;
    event_edge = chirps[index].ref_core_cycle + EVENT_DELAY;
    if (event_edge >= rise_edge + RISE_SLACK) begin
      chirps[index].refused = 1'b1;
    end else if (event_edge >= rise_edge - RISE_SLACK) begin
      chirps[index].refused_maybe = 1'b1;
    end
  endfunction

  // Called from the bus when a CTRL write makes the core see an enable rise
  function automatic void enable_rise_seen(input longint rise);
    rise_edge = rise;
    rise_edges.push_back(rise);
    zero_due = 1'b1;
    rise_count = rise_count + 1;
    for (int index = chirps.size() - 1; index >= 0; index--) begin
      if (chirps[index].ref_core_cycle + EVENT_DELAY < rise_edge - RISE_SLACK) begin
        break;
      end
      classify_refusal(index);
    end
  endfunction

  function automatic void chirp_seen();
    chirp_t record;
    longint interval;
    longint since_rise;
    bit     same;
    bit     new_words;
    bit     zero_words;
    bit     zero_now;
    string  refusal;

    record.core_cycle = core_cycle;
    record.ref_cycle = ref_cycle;
    record.ref_core_cycle = ref_edge_core;
    chirp_start_ns = $realtime - ref_period / 2.0;
    record.position = presented;
    record.fine = chirp_fine;
    record.frequency = chirp_freq;
    record.phase = chirp_phase;
    record.matched = 1'b0;
    record.refused = 1'b0;
    record.refused_maybe = 1'b0;

    same = chirp_fine === applied_fine && chirp_freq === applied_frequency && chirp_phase === applied_phase;
    new_words = chirp_fine === pending_fine && chirp_freq === pending_frequency && chirp_phase === pending_phase;
    zero_words = chirp_fine === 8'h00 && chirp_freq === 32'h0 && chirp_phase === 16'h0;
    since_rise = ref_edge_core - rise_edge;
    zero_now = 1'b0;
    if (first_chirp_pending) begin
      interval = ref_cycle - reset_release_ref;
      if (interval < CHIRP_REF_CYCLES || interval > CHIRP_REF_CYCLES + 4) begin
        fail($sformatf("first chirp_start %0d clk_ref cycles after reset release", interval));
      end
      if (!zero_words) begin
        fail("chirp outputs not zero at the first chirp after reset");
      end
      zero_now = zero_due && since_rise >= ZERO_APPLIED;
      first_chirp_pending = 1'b0;
    end else begin
      interval = ref_cycle - chirps[chirps.size() - 1].ref_cycle;
      if (zero_due && (since_rise >= ZERO_APPLIED
                       || (since_rise > ZERO_KEPT && zero_words && interval == CHIRP_REF_CYCLES))) begin
        zero_now = 1'b1;
        if (!zero_words) begin
          fail($sformatf("chirp %0d, %0d core cycles after the enable rise, carries fine %h freq %h phase %h where the zero words posted for that rise were due (chirp control kept its last words)",
                         chirp_count, since_rise, chirp_fine, chirp_freq, chirp_phase));
        end
        if (interval != CHIRP_REF_CYCLES) begin
          fail($sformatf("chirp %0d applies the zero words after an interval of %0d clk_ref cycles", chirp_count,
                         interval));
        end
      end else if (words_unknown) begin
        note($sformatf("chirp %0d: words not known to the testbench, interval %0d", chirp_count, interval));
      end else if (words_pending) begin
        if (!new_words) begin
          fail($sformatf("chirp %0d applied fine %h freq %h phase %h, expected %h %h %h", chirp_count,
                         chirp_fine, chirp_freq, chirp_phase, pending_fine, pending_frequency, pending_phase));
        end
        if (interval != CHIRP_REF_CYCLES + longint'($signed(pending_step))) begin
          fail($sformatf("chirp %0d interval %0d clk_ref cycles with step %0d", chirp_count, interval,
                         $signed(pending_step)));
        end else if ($signed(pending_step) >= 96) begin
          long_intervals = long_intervals + 1;
        end
      end else begin
        if (!same) begin
          fail($sformatf("chirp %0d changed its words with nothing posted", chirp_count));
        end
        if (interval != CHIRP_REF_CYCLES) begin
          fail($sformatf("chirp %0d interval %0d clk_ref cycles", chirp_count, interval));
        end
      end
    end

    // The replica is always that of the chirp's own words
    record.replica_known = 1'b1;
    record.replica_fine = chirp_fine;
    record.replica_frequency = chirp_freq;
    record.replica_phase = chirp_phase;
    chirps.push_back(record);

    // Zero words equal to the words they replace leave the refusal open
    if (zero_now) begin
      if (since_rise < ZERO_APPLIED && same) begin
        chirps[chirps.size() - 1].refused_maybe = 1'b1;
      end
      zero_due = 1'b0;
      zero_applied_core = ref_edge_core;
      sweep_outcome = "zero words";
    end else if (zero_due) begin
      classify_refusal(chirps.size() - 1);
    end

    words_pending = 1'b0;
    words_unknown = 1'b0;
    applied_fine = chirp_fine;
    applied_frequency = chirp_freq;
    applied_phase = chirp_phase;
    refusal = "";
    if (chirps[chirps.size() - 1].refused) begin
      refusal = ", refused";
    end else if (chirps[chirps.size() - 1].refused_maybe) begin
      refusal = ", may be refused";
    end
    note($sformatf("chirp %0d starts at core cycle %0d, stream position %0d%s", chirp_count, core_cycle, presented,
                   refusal));
    chirp_count = chirp_count + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Converter stream
  // --------------------------------------------------------------------------

  // Position counts every sample slot offered while the stream is on, so a
  // deliberately missing sample still moves the stream on by one.
  localparam int SAMPLE_LIMIT = 32768;

  logic [48:0] case_samples [0:SAMPLE_LIMIT-1];
  logic [47:0] tone_table [0:255];
  longint      sample_total = 0;
  bit          use_case_samples = 1'b0;
  bit          stream_on = 1'b0;
  bit          skip_next = 1'b0;

  // clk_adc edge after which each position was driven; the pins capture it
  // at the next edge
  longint      position_edge[longint];

  // Pop of each sample from the FIFOs, as a core edge number
  longint      edge_position[longint];
  longint      pop_edge[longint];
  longint      last_pop_edge = -8;

  always @(posedge clk_adc) begin
    #5;
    if (stream_on && use_case_samples && presented >= sample_total) begin
      stream_on = 1'b0;
    end
    if (stream_on) begin
      if (skip_next) begin
        adc_valid = 1'b0;
        skip_next = 1'b0;
      end else begin
        if (use_case_samples) begin
          {adc_i0, adc_q0, adc_i1, adc_q1} = case_samples[presented][47:0];
        end else begin
          {adc_i0, adc_q0, adc_i1, adc_q1} = tone_table[presented % 256];
        end
        adc_valid = 1'b1;
        edge_position[adc_cycle] = presented;
      end
      position_edge[presented] = adc_cycle;
      presented = presented + 1;
    end else begin
      adc_valid = 1'b0;
    end
  end

  // A sample enters the FIFOs at the second clk_adc edge after it is driven.
  // Its write pointer passes two core flops, and the read side pops at most
  // every other cycle, so at 2:1 a backlog delays later samples.
  localparam int FIFO_VISIBLE = 3;

  always @(posedge clk_adc) begin
    longint written;
    if (edge_position.exists(adc_cycle - 1)) begin
      written = edge_position[adc_cycle - 1];
      edge_position.delete(adc_cycle - 1);
      pop_edge[written] = core_cycle + FIFO_VISIBLE;
      if (pop_edge[written] < last_pop_edge + 2) begin
        pop_edge[written] = last_pop_edge + 2;
      end
      last_pop_edge = pop_edge[written];
    end
  end

  task automatic start_stream();
    @(posedge clk_adc);
    #1;
    stream_on = 1'b1;
    note("converter stream started");
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    logic        error;
    longint      end_core;
  } transfer_t;

  localparam int TRANSFER_LIMIT = 128;

  transfer_t transfers [0:TRANSFER_LIMIT-1];
  int        transfer_count = 0;

  // In scan mode the slave runs on scan_clk
  bit        bus_on_scan = 1'b0;

  task automatic bus_posedge();
    if (bus_on_scan) begin
      @(posedge scan_clk);
    end else begin
      @(posedge hclk);
    end
  endtask

  task automatic bus_negedge();
    if (bus_on_scan) begin
      @(negedge scan_clk);
    end else begin
      @(negedge hclk);
    end
  endtask

  task automatic bus_acquire();
    while (bus_busy || !(hclk_running || bus_on_scan)) begin
      #3;
    end
    bus_busy = 1'b1;
  endtask

  task automatic bus_release();
    bus_busy = 1'b0;
  endtask

  task automatic drive_address(input int index);
    if (index < transfer_count) begin
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = transfers[index].address;
      hwrite = transfers[index].write;
      hsize = transfers[index].size;
      hburst = 3'(random_range(0, 1));
      hprot = 4'(random_range(0, 15));
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'(random_next());
      hwrite = 1'b0;
      hsize = 3'd2;
    end
  endtask

  // CTRL as written, and the core reset and enable rise each write causes.
  // A core reset clears the missed count.
  logic [2:0] control_value = '0;
  longint     count_resets[$];

  function automatic void control_written(input logic [31:0] data, input longint end_core);
    if (data[2] && !control_value[2]) begin
      count_resets.push_back(end_core);
    end
    if (data[0] && !data[2] && (control_value[2] || !control_value[0])) begin
      enable_rise_seen(end_core + (control_value[2] ? RESET_RISE_DELAY : ENABLE_RISE_DELAY));
    end
    control_value = data[2:0];
  endfunction

  // Runs transfers[0:transfer_count-1] back to back; the master keeps the
  // next address phase on the bus through the first cycle of an ERROR.
  task automatic bus_run();
    int address_index;
    int data_index;
    int completed;
    bit ready;
    bit response;
    bit error_wait;
    logic [31:0] read_value;

    address_index = 0;
    data_index = -1;
    completed = 0;
    error_wait = 1'b0;
    bus_posedge();
    #1;
    drive_address(address_index);
    while (completed < transfer_count) begin
      bus_negedge();
      ready = hreadyout;
      response = hresp;
      read_value = hrdata;
      bus_posedge();
      #1;
      if (!ready) begin
        if (data_index < 0) begin
          fail("hreadyout low with no transfer in its data phase");
        end else if (!response) begin
          fail($sformatf("wait state on %h without ERROR", transfers[data_index].address));
        end else if (error_wait) begin
          fail($sformatf("ERROR on %h longer than two cycles", transfers[data_index].address));
        end
        error_wait = 1'b1;
        continue;
      end
      if (data_index >= 0) begin
        transfers[data_index].rdata = read_value;
        transfers[data_index].error = response;
        transfers[data_index].end_core = hclk_edge_core[hclk_cycle % 8];
        if (!response && transfers[data_index].write && transfers[data_index].address[11:2] == REG_CTRL[11:2]) begin
          control_written(transfers[data_index].wdata, transfers[data_index].end_core);
        end
        if (response && !error_wait) begin
          fail($sformatf("one-cycle ERROR on %h", transfers[data_index].address));
        end
        completed = completed + 1;
      end else if (response) begin
        fail("hresp high with no transfer in its data phase");
      end
      error_wait = 1'b0;
      if (address_index < transfer_count) begin
        data_index = address_index;
        address_index = address_index + 1;
        hwdata = transfers[data_index].wdata;
      end else begin
        data_index = -1;
        hwdata = random_next();
      end
      drive_address(address_index);
    end
  endtask

  function automatic void queue_transfer(input bit write, input logic [11:0] address,
                                         input logic [31:0] wdata, input logic [2:0] size);
    if (transfer_count >= TRANSFER_LIMIT) begin
      fail($sformatf("more than %0d transfers queued for one bus run", TRANSFER_LIMIT));
      return;
    end
    transfers[transfer_count] = '{write: write, address: address, wdata: wdata, size: size,
                                  rdata: 32'h0, error: 1'b0, end_core: 0};
    transfer_count = transfer_count + 1;
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    bus_acquire();
    transfer_count = 0;
    queue_transfer(write, address, wdata, size);
    bus_run();
    rdata = transfers[0].rdata;
    error = transfers[0].error;
    bus_release();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, address, data, 3'd2, rdata, error);
    if (error) begin
      fail($sformatf("write %h to %h got ERROR", data, address));
    end
  endtask

  task automatic reg_write_locked(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, address, data, 3'd2, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("write %h to %h: response %s, expected %s", data, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, 32'h0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  // Read-back counts, cleared by a test before the checks it reports
  int readback_count = 0;
  int readback_changed = 0;

  task automatic reg_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string name);
    logic [31:0] data;
    reg_read(address, data);
    readback_count = readback_count + 1;
    if ((data & mask) !== (expected & mask)) begin
      readback_changed = readback_changed + 1;
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
    end
  endtask

  // --------------------------------------------------------------------------
  // Configuration as written by the testbench
  // --------------------------------------------------------------------------

  logic [31:0]     static_values [0:STATIC_COUNT-1];
  logic [15:0]     coefficient_values [0:31];
  int              taps = 0;
  bit              enabled = 1'b0;
  tracker_config_t tracker_config;
  tracker_state_t  tracker_state;
  int              window_offset = 16;

  function automatic void static_written(input logic [11:0] address, input logic [31:0] data);
    for (int index = 0; index < STATIC_COUNT; index++) begin
      if (static_address(index) == address) begin
        static_values[index] = data & static_mask(index);
      end
    end
    if (address >= REG_COEF && address < REG_COEF + 12'd128) begin
      coefficient_values[(address - REG_COEF) >> 2] = data[15:0];
    end
    tracker_config.enable = static_values[4][0];
    tracker_config.channel = static_values[4][1];
    tracker_config.gain_timing = static_values[5][15:0];
    tracker_config.gain_phase = static_values[6][15:0];
    tracker_config.gain_integral = static_values[6][31:16];
    tracker_config.target_range = static_values[7][23:0];
    tracker_config.target_phase = static_values[8][15:0];
    window_offset = static_values[0][6:0] > 110 ? 110 : int'(static_values[0][6:0]);
  endfunction

  function automatic void static_defaults();
    logic [511:0] defaults;
    for (int index = 0; index < STATIC_COUNT; index++) begin
      static_values[index] = static_default(index);
    end
    defaults = csync_tables_pkg::default_coefficients(taps);
    for (int index = 0; index < 32; index++) begin
      coefficient_values[index] = index < taps ? defaults[16 * index +: 16] : 16'h0;
    end
    static_written(REG_WINDOW, 32'd16);
  endfunction

  task automatic config_write(input logic [11:0] address, input logic [31:0] data);
    reg_write(address, data);
    static_written(address, data);
  endtask

  // The decimator length follows from which default set the COEF registers hold
  task automatic find_taps();
    logic [31:0] data;
    logic [511:0] read_set;
    logic [511:0] defaults;
    read_set = '0;
    for (int index = 0; index < 32; index++) begin
      reg_read(REG_COEF + 12'(4 * index), data);
      read_set[16 * index +: 16] = data[15:0];
    end
    taps = 0;
    for (int candidate = 16; candidate <= 32; candidate += 4) begin
      defaults = csync_tables_pkg::default_coefficients(candidate);
      if (read_set == defaults) begin
        taps = candidate;
      end
    end
    if (taps == 0) begin
      fail("COEF registers after reset hold no default coefficient set");
      taps = 24;
    end else begin
      note($sformatf("COEF reset values match the %0d-tap default set", taps));
    end
  endtask

  task automatic check_static_registers(input string when_text);
    for (int index = 0; index < STATIC_COUNT; index++) begin
      reg_check(static_address(index), static_mask(index), static_values[index],
                $sformatf("static register %0d %s", index, when_text));
    end
    for (int index = 0; index < taps; index++) begin
      reg_check(REG_COEF + 12'(4 * index), 32'h0000_FFFF, {16'h0, coefficient_values[index]},
                $sformatf("COEF[%0d] %s", index, when_text));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset and bring-up
  // --------------------------------------------------------------------------


  // Outputs take their reset values as soon as rst_n falls, whatever the clocks do
  function automatic void check_reset_outputs();
    if (pm_stop_ack !== 1'b0 || chirp_start !== 1'b0 || chirp_fine !== 8'h0 || chirp_freq !== 32'h0
        || chirp_phase !== 16'h0 || hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0 || hrdata !== 32'h0) begin
      fail($sformatf("outputs in reset: pm_stop_ack %b chirp_start %b fine %h freq %h phase %h hreadyout %b hresp %b irq %b hrdata %h",
                     pm_stop_ack, chirp_start, chirp_fine, chirp_freq, chirp_phase, hreadyout, hresp, irq, hrdata));
    end
  endfunction

  task automatic pulse_reset(input real length_ns);
    rst_n = 1'b0;
    applied_fine = '0;
    applied_frequency = '0;
    applied_phase = '0;
    if (monitor_on && length_ns > 2.0) begin
      #1;
      check_reset_outputs();
      #(length_ns - 1.0);
    end else begin
      #(length_ns);
    end
    rst_n = 1'b1;
    reset_release_ref = ref_cycle;
    first_chirp_pending = 1'b1;
    applied_fine = '0;
    applied_frequency = '0;
    applied_phase = '0;
    words_pending = 1'b0;
    words_unknown = 1'b0;
    zero_due = 1'b0;
    rise_edge = -1;
    control_value = '0;
    count_resets.push_back(core_cycle);
    enabled = 1'b0;
  endtask

  task automatic wait_core(input longint cycles);
    longint target;
    target = core_cycle + cycles;
    while (core_cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_until_core(input longint cycle);
    while (core_cycle < cycle) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Tone stream, default configuration plus the tracker settings given
  task automatic configure_tone(input bit track, input logic [15:0] gain_timing,
                                input logic [15:0] gain_phase, input logic [15:0] gain_integral);
    logic [511:0] defaults;
    defaults = csync_tables_pkg::default_coefficients(taps);
    for (int index = 0; index < taps; index++) begin
      config_write(REG_COEF + 12'(4 * index), {16'h0, defaults[16 * index +: 16]});
    end
    config_write(REG_BINS, 32'h00FF_0001);
    config_write(REG_WINDOW, 32'd16);
    config_write(REG_TRACK_KT, {16'h0, gain_timing});
    config_write(REG_TRACK_KPI, {gain_integral, gain_phase});
    // A target far below the tone saturates the timing correction, so every
    // step is +127 or +128 and the interval end crosses 4096 clk_ref cycles.
    if (large_step) begin
      config_write(REG_TARGET_RANGE, 32'h000A_5A5A);
    end else begin
      config_write(REG_TARGET_RANGE, 32'((TONE_BIN0 << 15) - 3000));
    end
    config_write(REG_TARGET_PHASE, 32'h0000_2A5F);
    config_write(REG_TRACK_CFG, {31'h0, track});
  endtask

  task automatic enable_core();
    if (segments.size() == 0) begin
      segments_start();
    end
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CTRL, CTRL_ENABLE);
    enabled = 1'b1;
    segment_restart(1'b1);
  endtask

  task automatic bring_up();
    monitor_on = 1'b0;
    #1;
    pulse_reset(real'(random_range(150, 400)));
    wait_hclk(4);
    monitor_on = 1'b1;
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    if (taps == 0) begin
      find_taps();
    end
    static_defaults();
  endtask

  // --------------------------------------------------------------------------
  // Expected results of a case
  // --------------------------------------------------------------------------

  expected_t expected_rows[$];

  task automatic load_case(input string name);
    string       path;
    int          file;
    string       line;
    int          fields;
    logic [31:0] values [0:9];
    logic [167:0] wide;
    expected_t   row;

    path = {"tests/cases/", name, "/samples.hex"};
    for (int index = 0; index < SAMPLE_LIMIT; index++) begin
      case_samples[index] = {1'b1, 48'h0};
    end
    $readmemh(path, case_samples);
    sample_total = 0;
    while (sample_total < SAMPLE_LIMIT && case_samples[sample_total][48] == 1'b0) begin
      sample_total = sample_total + 1;
    end
    if (sample_total == 0) begin
      fail({"no samples in ", path});
    end

    path = {"tests/cases/", name, "/expected.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
    end else begin
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0) begin
          break;
        end
        if (line.len() < 2 || line.substr(0, 0) == "#" || line.substr(0, 0) == "/") begin
          continue;
        end
        fields = 0;
        for (int index = 0; index < line.len(); index++) begin
          if (line[index] == " " || line[index] == "\t") begin
            fields = fields + 1;
          end
        end
        if (fields == 0 && $sscanf(line, "%h", wide) == 1) begin
          expected_rows.push_back(expected_t'(wide));
        end else if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h", values[0], values[1], values[2], values[3],
                             values[4], values[5], values[6], values[7], values[8], values[9]) == 10) begin
          row = {values[0], values[1][7:0], values[2][15:0], values[3][15:0], values[4][15:0],
                 values[5][15:0], values[6][15:0], values[7][15:0], values[8][15:0], values[9][15:0]};
          expected_rows.push_back(row);
        end else begin
          fail({"unreadable line in ", path, ": ", line});
        end
      end
      $fclose(file);
    end
    note($sformatf("case %s: %0d samples, %0d expected rows", name, sample_total, expected_rows.size()));
  endtask

  task automatic configure_case(input string name);
    string       path;
    logic [31:0] words [0:1023];
    int          index;

    path = {"tests/cases/", name, "/config.hex"};
    for (index = 0; index < 1024; index++) begin
      words[index] = 32'hFFFF_FFFF;
    end
    $readmemh(path, words);
    index = 0;
    while (index < 1022 && words[index] != 32'hFFFF_FFFF) begin
      if (words[index][11:0] == REG_CTRL) begin
        if (words[index + 1][0]) begin
          enabled = 1'b1;
        end
        reg_write(words[index][11:0], words[index + 1]);
      end else begin
        config_write(words[index][11:0], words[index + 1]);
      end
      index += 2;
    end
    note($sformatf("case %s: %0d configuration writes", name, index / 2));
  endtask

  // --------------------------------------------------------------------------
  // Result collection and checks
  // --------------------------------------------------------------------------

  result_t results[$];
  bit      results_on = 1'b0;
  bit      check_case_values = 1'b0;
  bit      allow_dropped = 1'b0;
  bit      allow_overrun = 1'b0;
  bit      misses_by_account = 1'b0;
  bit      check_post_time = 1'b0;
  int      largest_overrun = 0;
  int      dropped_segment = -1;
  bit      dropped_seen = 1'b0;
  int      stale_segment = -1;
  bit      stale_seen = 1'b0;

  // Entries dropped at a clk_adc restart: the one held in the pin registers
  // and two taken before the run synchronizer has refreshed
  localparam int STALE_AFTER_RESTART = 3;

  // Result arrival against the post that its latency gives: the chirp stamp
  // and the window estimate move the post a few cycles either way, and the
  // result then crosses into hclk
  localparam int POST_EARLY = 20;
  localparam int POST_LATE  = 120;

  // Runs after which the run number comes round again
  localparam int WRAP_RUNS = 8;
  longint  last_irq_cycle = 0;

  // Run segment: results in one segment share the offset between stream
  // position and reported sample index, and consecutive sequence numbers.
  bit          segment_first = 1'b1;
  bit          doppler_first = 1'b1;
  logic [15:0] previous_phase0 = '0;
  logic [15:0] previous_phase1 = '0;
  logic [15:0] previous_sequence = '0;
  logic [15:0] previous_missed = '0;
  logic [15:0] previous_overrun = '0;
  logic [15:0] previous_latency = '0;
  longint      previous_post_cycle = 0;
  longint      miss_cycles[$];

  // Stream position of each chirp's first sample, from its result
  longint      first_position[int];

  // Tone reference, learnt from the first result
  bit          tone_known = 1'b0;
  logic [15:0] tone_base0 = '0;
  logic [15:0] tone_base1 = '0;
  int          tone_magnitude0 = 0;
  int          tone_magnitude1 = 0;

  // Enable rising, core reset or power-on: the doppler and tracker restart
  function automatic void segment_restart(input bit core_restart);
    segment_first = 1'b1;
    if (core_restart) begin
      doppler_first = 1'b1;
      tracker_state = '0;
      tracker_state.integral_known = 1'b1;
    end
  endfunction

  // A stop or reset moves the stream against the reported sample index by
  // an amount the testbench can only bound. Each one opens a segment; a
  // result belongs to the segment in which its chirp started, and the first
  // result of a segment learns the segment's offset from the tone phases.
  typedef struct packed {
    longint start_cycle;
    logic   restart;
    logic   absolute;
    longint jump;
    int     below;
    int     above;
    logic   learned;
    longint offset;
  } segment_t;

  segment_t segments[$];
  int       last_segment = 0;

  function automatic void segments_start();
    segments.delete();
    segments.push_back('{start_cycle: 0, restart: 1'b1, absolute: 1'b1, jump: 0, below: 0, above: 0,
                         learned: 1'b1, offset: 0});
    last_segment = 0;
  endfunction

  function automatic void mark_boundary(input bit core_restart, input bit absolute, input longint jump,
                                        input int below, input int above);
    segments.push_back('{start_cycle: core_cycle, restart: core_restart, absolute: absolute, jump: jump,
                         below: below, above: above, learned: 1'b0, offset: 0});
  endfunction

  // A chirp the test abandons on purpose, counted when the core sees it
  function automatic void expect_miss(input longint cycle);
    miss_cycles.push_back(cycle);
  endfunction

  function automatic int segment_of(input longint cycle);
    for (int index = segments.size() - 1; index >= 0; index--) begin
      if (segments[index].start_cycle <= cycle) begin
        return index;
      end
    end
    return 0;
  endfunction

  // Range of offsets a segment allows, chained back to the last one learnt
  function automatic void segment_range(input int index, output longint low, output longint high);
    int base;
    base = index;
    while (base > 0 && !segments[base].learned && !segments[base].absolute) begin
      base--;
    end
    if (segments[base].learned) begin
      low = segments[base].offset;
      high = segments[base].offset;
    end else begin
      low = segments[base].jump - segments[base].below;
      high = segments[base].jump + segments[base].above;
    end
    for (int step = base + 1; step <= index; step++) begin
      low = low + segments[step].jump - segments[step].below;
      high = high + segments[step].jump + segments[step].above;
    end
  endfunction

  function automatic int phase_distance(input logic [15:0] measured, input logic [15:0] expected);
    logic [15:0] difference;
    difference = measured - expected;
    return $signed(difference) < 0 ? -int'($signed(difference)) : int'($signed(difference));
  endfunction

  localparam int PHASE_TOLERANCE = 160;

  // Results checked against the tone of the stream, and those that show a
  // lost or repeated sample
  int continuity_results = 0;
  int slipped_results = 0;
  bit result_slipped = 1'b0;

  // Chirp whose first sample is the result's; the first sample popped after
  // the event was offered two to five slots before the chirp_start sample.
  function automatic int find_chirp(input longint position);
    for (int index = chirps.size() - 1; index >= 0; index--) begin
      if (position >= chirps[index].position - 6 && position <= chirps[index].position + 2) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void check_tone(input result_t result, input longint position, input logic [15:0] nco_phase);
    logic [15:0] expected0;
    logic [15:0] expected1;
    int          magnitude0;
    int          magnitude1;

    magnitude0 = int'(result.channel0.magnitude);
    magnitude1 = int'(result.channel1.magnitude);
    if (result.channel0.bin != 9'(TONE_BIN0) || result.channel1.bin != 9'(TONE_BIN1)) begin
      fail($sformatf("tone bins %0d %0d, expected %0d %0d", result.channel0.bin, result.channel1.bin,
                     TONE_BIN0, TONE_BIN1));
    end
    if ($signed(result.channel0.fraction) > 512 || $signed(result.channel0.fraction) < -512
        || $signed(result.channel1.fraction) > 512 || $signed(result.channel1.fraction) < -512) begin
      fail($sformatf("tone fractions %0d %0d not near zero", $signed(result.channel0.fraction),
                     $signed(result.channel1.fraction)));
    end
    if (!tone_known) begin
      tone_base0 = result.channel0.phase - 16'(TONE_STEP0 * position) + nco_phase;
      tone_base1 = result.channel1.phase - 16'(TONE_STEP1 * position) + nco_phase;
      tone_magnitude0 = magnitude0;
      tone_magnitude1 = magnitude1;
      tone_known = 1'b1;
      if (magnitude0 < 1000 || magnitude1 < 800) begin
        fail($sformatf("tone magnitudes %0d %0d too small", magnitude0, magnitude1));
      end
      return;
    end
    expected0 = tone_base0 + 16'(TONE_STEP0 * position) - nco_phase;
    expected1 = tone_base1 + 16'(TONE_STEP1 * position) - nco_phase;
    if (phase_distance(result.channel0.phase, expected0) > PHASE_TOLERANCE
        || phase_distance(result.channel1.phase, expected1) > PHASE_TOLERANCE) begin
      result_slipped = 1'b1;
      fail($sformatf("tone phases %h %h, expected %h %h for stream position %0d (lost or repeated samples)",
                     result.channel0.phase, result.channel1.phase, expected0, expected1, position));
    end
    if (magnitude0 * 100 < tone_magnitude0 * 97 || magnitude0 * 100 > tone_magnitude0 * 103
        || magnitude1 * 100 < tone_magnitude1 * 97 || magnitude1 * 100 > tone_magnitude1 * 103) begin
      fail($sformatf("tone magnitudes %0d %0d, first result %0d %0d", magnitude0, magnitude1,
                     tone_magnitude0, tone_magnitude1));
    end
  endfunction

  function automatic bit tone_fits(input result_t result, input longint position, input logic [15:0] nco_phase);
    return phase_distance(result.channel0.phase, tone_base0 + 16'(TONE_STEP0 * position) - nco_phase) <= PHASE_TOLERANCE
           && phase_distance(result.channel1.phase, tone_base1 + 16'(TONE_STEP1 * position) - nco_phase) <= PHASE_TOLERANCE;
  endfunction

  // The chirp and stream position whose tone phases the result shows, within
  // the offsets that the chirp's segment allows
  function automatic void locate_tone(input result_t result, output int chirp_index, output longint position);
    int     found;
    int     segment;
    longint low;
    longint high;
    longint offset;
    found = 0;
    chirp_index = -1;
    position = longint'(result.sample_index);
    for (int index = 0; index < chirps.size(); index++) begin
      if (chirps[index].matched) begin
        continue;
      end
      segment = segment_of(chirps[index].core_cycle);
      segment_range(segment, low, high);
      for (longint candidate = chirps[index].position - 6; candidate <= chirps[index].position + 2; candidate++) begin
        offset = candidate - longint'(result.sample_index);
        if (offset >= low && offset <= high && tone_fits(result, candidate, chirps[index].phase)) begin
          found = found + 1;
          chirp_index = index;
          position = candidate;
        end
      end
    end
    if (found != 1) begin
      result_slipped = 1'b1;
      fail($sformatf("%0d chirps fit the tone phases %h %h of sample %0d within their segments' offsets (lost or repeated samples)",
                     found, result.channel0.phase, result.channel1.phase, result.sample_index));
      chirp_index = -1;
      return;
    end
    segment = segment_of(chirps[chirp_index].core_cycle);
    if (!segments[segment].learned) begin
      segment_range(segment, low, high);
      segments[segment].learned = 1'b1;
      segments[segment].offset = position - longint'(result.sample_index);
      note($sformatf("segment %0d: stream offset %0d (allowed %0d..%0d)", segment, segments[segment].offset, low, high));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference chain of the testbench
  // --------------------------------------------------------------------------

  int chain_checked = 0;
  int chain_tracked = 0;
  int chain_unchecked = 0;

  function automatic chain_config_t chain_config();
    chain_config_t config_value;
    config_value.window = window_offset;
    config_value.taps = taps;
    for (int index = 0; index < 32; index++) begin
      config_value.coefficients[index] = coefficient_values[index];
    end
    config_value.bin_low = static_values[1][8:0];
    config_value.bin_high = static_values[1][24:16];
    config_value.rate = static_values[3];
    return config_value;
  endfunction

  function automatic bit same_estimate(input channel_result_t measured, input estimate_t expected);
    return measured.bin == expected.bin && measured.fraction == expected.fraction
           && measured.magnitude == expected.magnitude && measured.phase == expected.phase;
  endfunction

  function automatic string estimate_text(input logic [8:0] bin, input logic [15:0] fraction,
                                          input logic [15:0] magnitude, input logic [15:0] phase);
    return $sformatf("%0d %0d %0d %h", bin, $signed(fraction), magnitude, phase);
  endfunction

  // Estimates of a chirp whose first sample is the stream's sample at
  // position, with the replica of the given chirp words
  function automatic void chain_estimates(input longint position, input int offset, input logic [15:0] phase,
                                          input logic [31:0] frequency, input logic [7:0] fine,
                                          output estimate_t expected [2]);
    logic [47:0] samples [];
    int          length;
    length = chain_length(window_offset);
    samples = new[length];
    for (int n = 0; n < length; n++) begin
      if (use_case_samples) begin
        samples[n] = position + n < SAMPLE_LIMIT ? case_samples[position + n][47:0] : 48'h0;
      end else begin
        samples[n] = tone_table[(position + n) % 256];
      end
    end
    run_chain(samples, offset, replica_from_words(phase, frequency, fine, static_values[2], static_values[3]),
              chain_config(), expected);
  endfunction

  // Tone results must equal the chain with the replica of the chirp's own
  // words, which checks that the NCO switched on that chirp
  function automatic void check_chain(input result_t result, input longint position, input int chirp_index);
    estimate_t expected [2];
    if (chirp_index < 0 || !chirps[chirp_index].replica_known) begin
      chain_unchecked = chain_unchecked + 1;
      return;
    end
    chain_estimates(position, int'(result.offset), chirps[chirp_index].replica_phase,
                    chirps[chirp_index].replica_frequency, chirps[chirp_index].replica_fine, expected);
    if (!same_estimate(result.channel0, expected[0]) || !same_estimate(result.channel1, expected[1])) begin
      fail($sformatf("chirp %0d at stream position %0d, d %0d, replica words %h %h %h: got %s / %s, expected %s / %s",
                     chirp_index, position, result.offset, chirps[chirp_index].replica_phase,
                     chirps[chirp_index].replica_frequency, chirps[chirp_index].replica_fine,
                     estimate_text(result.channel0.bin, result.channel0.fraction, result.channel0.magnitude,
                                   result.channel0.phase),
                     estimate_text(result.channel1.bin, result.channel1.fraction, result.channel1.magnitude,
                                   result.channel1.phase),
                     estimate_text(expected[0].bin, expected[0].fraction, expected[0].magnitude, expected[0].phase),
                     estimate_text(expected[1].bin, expected[1].fraction, expected[1].magnitude, expected[1].phase)));
    end
    chain_checked = chain_checked + 1;
    if (chirps[chirp_index].replica_phase != 16'h0 || chirps[chirp_index].replica_fine != 8'h0) begin
      chain_tracked = chain_tracked + 1;
    end
  endfunction

  function automatic bit check_case(input result_t result);
    estimate_t expected [2];
    foreach (expected_rows[index]) begin
      if (expected_rows[index].sample_index == result.sample_index
          && expected_rows[index].offset == {4'h0, result.offset}) begin
        // The testbench chain must agree with the model's row
        chain_estimates(longint'(result.sample_index), int'(result.offset), 16'h0, 32'h0, 8'h0, expected);
        if (expected[0] != {expected_rows[index].bin0[8:0], expected_rows[index].fraction0,
                            expected_rows[index].magnitude0, expected_rows[index].phase0}
            || expected[1] != {expected_rows[index].bin1[8:0], expected_rows[index].fraction1,
                               expected_rows[index].magnitude1, expected_rows[index].phase1}) begin
          fail($sformatf("testbench chain gives %s / %s for sample %0d offset %0d, unlike the case row",
                         estimate_text(expected[0].bin, expected[0].fraction, expected[0].magnitude, expected[0].phase),
                         estimate_text(expected[1].bin, expected[1].fraction, expected[1].magnitude, expected[1].phase),
                         result.sample_index, result.offset));
        end else begin
          chain_checked = chain_checked + 1;
        end
        if (expected_rows[index].bin0 != {7'h0, result.channel0.bin}
            || expected_rows[index].fraction0 != result.channel0.fraction
            || expected_rows[index].magnitude0 != result.channel0.magnitude
            || expected_rows[index].phase0 != result.channel0.phase
            || expected_rows[index].bin1 != {7'h0, result.channel1.bin}
            || expected_rows[index].fraction1 != result.channel1.fraction
            || expected_rows[index].magnitude1 != result.channel1.magnitude
            || expected_rows[index].phase1 != result.channel1.phase) begin
          fail($sformatf("sample %0d offset %0d: got %h %h %h %h / %h %h %h %h, expected %h %h %h %h / %h %h %h %h",
                         result.sample_index, result.offset,
                         result.channel0.bin, result.channel0.fraction, result.channel0.magnitude,
                         result.channel0.phase, result.channel1.bin, result.channel1.fraction,
                         result.channel1.magnitude, result.channel1.phase,
                         expected_rows[index].bin0, expected_rows[index].fraction0,
                         expected_rows[index].magnitude0, expected_rows[index].phase0,
                         expected_rows[index].bin1, expected_rows[index].fraction1,
                         expected_rows[index].magnitude1, expected_rows[index].phase1));
        end
        return 1'b1;
      end
    end
    fail($sformatf("no expected row for sample %0d offset %0d", result.sample_index, result.offset));
    return 1'b0;
  endfunction

  function automatic void check_tracker(input result_t result, input bit state_known);
    tracker_update_t update;
    channel_result_t chosen;
    logic [8:0]      step;
    longint          post_latest;

    if (!tracker_config.enable) begin
      if (result.timing != 24'h0 || result.step != 9'h0 || result.fine != 8'h0 || result.frequency != 32'h0
          || result.phase != 32'h0) begin
        fail($sformatf("tracker results %h %h %h %h %h with tracking off", result.timing, result.step,
                       result.fine, result.frequency, result.phase));
      end
      return;
    end

    chosen = tracker_config.channel ? result.channel1 : result.channel0;
    if (state_known) begin
      update = tracker_step(tracker_config, tracker_state, chosen.bin, chosen.fraction, chosen.phase);
      if (result.timing != update.timing || result.step != update.step || result.fine != update.fine) begin
        fail($sformatf("tracker timing %h step %h fine %h, expected %h %h %h", result.timing, result.step,
                       result.fine, update.timing, update.step, update.fine));
      end
      if (tracker_state.integral_known
          && (result.frequency != update.frequency || result.phase != update.phase)) begin
        fail($sformatf("tracker frequency %h phase %h, expected %h %h", result.frequency, result.phase,
                       update.frequency, update.phase));
      end
      tracker_state.integral = update.integral;
    end else begin
      tracker_state.integral_known = tracker_config.gain_integral == 16'h0;
      tracker_state.integral = '0;
    end
    tracker_state.timing = result.timing;
    tracker_state.phase = result.phase;

    // The words reach chirp control with the result. Words posted before the
    // zero words of an enable rise are pending only until those apply, and
    // words posted after them replace them.
    post_latest = result.post_known ? result.post_high : result.arrival_cycle;
    if (rise_edge >= 0 && post_latest < rise_edge + ZERO_POST_DELAY && !zero_due && zero_applied_core > rise_edge) begin
      return;
    end
    if (zero_due && result.post_known && result.post_low > rise_edge + ZERO_POST_DELAY + RISE_SLACK) begin
      zero_due = 1'b0;
    end
    step = result.step;
    words_pending = 1'b1;
    pending_step = step;
    pending_fine = result.fine;
    pending_frequency = result.frequency;
    pending_phase = result.phase[31:16];
  endfunction

  task automatic read_result(output result_t result);
    bus_acquire();
    transfer_count = 0;
    queue_transfer(1'b0, REG_RES_SEQ, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_RES_LATENCY, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_RES_SAMPLE, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_RES_DROPPED, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_CH0_RANGE, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_CH0_PHASE, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_CH0_DOPPLER, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_CH1_RANGE, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_CH1_PHASE, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_CH1_DOPPLER, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_TRK_TIMING, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_TRK_STEP, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_TRK_FREQ, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_TRK_PHASE, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_STATUS, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_IRQ_STATUS, 32'h0, 3'd2);
    queue_transfer(1'b1, REG_IRQ_STATUS, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_IRQ_STATUS, 32'h0, 3'd2);
    queue_transfer(1'b1, REG_IRQ_STATUS, 32'h1, 3'd2);
    queue_transfer(1'b0, REG_IRQ_STATUS, 32'h0, 3'd2);
    bus_run();
    for (int index = 0; index < transfer_count; index++) begin
      if (transfers[index].error) begin
        fail($sformatf("result access to %h got ERROR", transfers[index].address));
      end
    end
    result.sequence_number = transfers[0].rdata[15:0];
    result.missed = transfers[0].rdata[31:16];
    result.latency = transfers[1].rdata[15:0];
    result.offset = transfers[1].rdata[19:16];
    result.sample_index = transfers[2].rdata;
    result.dropped = transfers[3].rdata[15:0];
    result.overrun = transfers[3].rdata[31:16];
    result.channel0.bin = transfers[4].rdata[8:0];
    result.channel0.fraction = transfers[4].rdata[31:16];
    result.channel0.magnitude = transfers[5].rdata[15:0];
    result.channel0.phase = transfers[5].rdata[31:16];
    result.channel0.doppler = transfers[6].rdata[15:0];
    result.channel1.bin = transfers[7].rdata[8:0];
    result.channel1.fraction = transfers[7].rdata[31:16];
    result.channel1.magnitude = transfers[8].rdata[15:0];
    result.channel1.phase = transfers[8].rdata[31:16];
    result.channel1.doppler = transfers[9].rdata[15:0];
    result.timing = transfers[10].rdata[23:0];
    result.step = transfers[11].rdata[8:0];
    result.fine = transfers[11].rdata[23:16];
    result.frequency = transfers[12].rdata;
    result.phase = transfers[13].rdata;
    result.status = transfers[14].rdata;
    result.arrival_cycle = last_irq_cycle;
    if (transfers[1].rdata[31:20] != 12'h0 || transfers[4].rdata[15:9] != 7'h0 || transfers[7].rdata[15:9] != 7'h0
        || transfers[6].rdata[31:16] != 16'h0 || transfers[9].rdata[31:16] != 16'h0
        || transfers[10].rdata[31:24] != 8'h0 || transfers[11].rdata[15:9] != 7'h0
        || transfers[11].rdata[31:24] != 8'h0) begin
      fail("unused result register bits read nonzero");
    end
    if (!transfers[14].rdata[STATUS_RESULT_VALID]) begin
      fail("STATUS.RESULT_VALID low after a result");
    end
    if (transfers[15].rdata[0] !== 1'b1 || transfers[17].rdata[0] !== 1'b1) begin
      fail("IRQ_STATUS.RESULT not set, or cleared by writing 0");
    end
    if (transfers[19].rdata[0] !== 1'b0) begin
      fail("IRQ_STATUS.RESULT not cleared by writing 1");
    end
    bus_release();
  endtask

  // Offset and update latency to the cycle, from the pop of the chirp's
  // first sample and of the last sample of its window. The event cycle ends
  // four core edges after the clk_ref edge of chirp_start (two synchronizer
  // flops and the event register). A sample is written to port 0 in the
  // cycle that ends eleven edges after its pop (sample register, replica 3,
  // mixer 2, decimator 4, capture register), and the latency runs from that
  // cycle to the first cycle in which the request is high.
  localparam int SAMPLE_TO_WRITE = 11;

  function automatic void check_sample_timing(input result_t result, input int chirp_index, input longint position);
    longint last;
    longint offset;
    longint write_end;
    longint request;
    longint low;
    longint high;

    last = position + 4 * window_offset + 4 * WINDOW_LENGTH - 1;
    if (!pop_edge.exists(position) || !pop_edge.exists(last)) begin
      fail($sformatf("no sample timing for chirp %0d (positions %0d to %0d)", chirp_index, position, last));
      return;
    end

    offset = pop_edge[position] - chirps[chirp_index].ref_core_cycle - EVENT_DELAY;
    if (longint'(result.offset) != offset) begin
      fail($sformatf("offset d %0d, but the first sample of chirp %0d came %0d core cycles after its event",
                     result.offset, chirp_index, offset));
    end

    // The result request follows the words request by one cycle
    if (!result.post_known) begin
      return;
    end
    write_end = pop_edge[last] + SAMPLE_TO_WRITE;
    request = write_end - 1 + longint'(result.latency) + (tracker_config.enable ? 1 : 0);
    low = result.post_low + 1 - (request - longint'(result.latency));
    high = result.post_high - (request - longint'(result.latency));
    timed_results = timed_results + 1;
    if (low == high) begin
      exact_results = exact_results + 1;
    end
    if (request <= result.post_low || request > result.post_high) begin
      fail($sformatf("update latency %0d of chirp %0d, but its last sample was written in core cycle %0d and the result arrival gives %0d..%0d",
                     result.latency, chirp_index, write_end, low, high));
    end
  endfunction

  // Result of each chirp, as an index into results
  int    result_index[int];

  // Context added to the Doppler and missed-count messages by a test
  int    doppler_chirp = -1;
  string doppler_context = "";
  int    missed_chirp = -1;
  string missed_context = "";

  // Core cycles at which a run began (pm_stop_ack fell). A chirp whose event
  // comes within 15 cycles of that may take 15 cycles for its first sample.
  localparam int LATE_LIMIT   = 9;
  localparam int RESUME_LIMIT = 15;
  longint run_begins[$];

  function automatic int offset_limit(input int chirp_index);
    longint event_edge;
    if (chirp_index < 0) begin
      return LATE_LIMIT;
    end
    event_edge = chirps[chirp_index].ref_core_cycle + EVENT_DELAY;
    foreach (run_begins[index]) begin
      if (event_edge >= run_begins[index] - RISE_SLACK && event_edge <= run_begins[index] + RESUME_LIMIT + RISE_SLACK) begin
        return RESUME_LIMIT;
      end
    end
    return LATE_LIMIT;
  endfunction

  // Enable rise that refused a chirp, for the message
  longint rise_edges[$];

  function automatic longint refusal_rise(input int chirp_index);
    longint found;
    found = 0;
    foreach (rise_edges[index]) begin
      if (rise_edges[index] <= chirps[chirp_index].ref_core_cycle + EVENT_DELAY + RISE_SLACK) begin
        found = rise_edges[index];
      end
    end
    return found;
  endfunction

  // With F_START away from zero the tone phases no longer place a result.
  // Within the offsets its segment allows, the chirp and first sample are
  // those whose chain gives the result exactly; failing that, the first
  // chirp that fits the offsets is taken, so that its checks report.
  function automatic void locate_by_chain(input result_t result, output int chirp_index, output longint position);
    longint    low;
    longint    high;
    longint    offset;
    int        segment;
    int        fitting;
    estimate_t expected [2];
    chirp_index = -1;
    fitting = -1;
    position = longint'(result.sample_index);
    for (int index = 0; index < chirps.size() && chirp_index < 0; index++) begin
      if (chirps[index].matched) begin
        continue;
      end
      segment_range(segment_of(chirps[index].core_cycle), low, high);
      for (longint candidate = chirps[index].position - 6; candidate <= chirps[index].position + 2; candidate++) begin
        offset = candidate - longint'(result.sample_index);
        if (offset < low || offset > high) begin
          continue;
        end
        if (fitting < 0) begin
          fitting = index;
          position = candidate;
        end
        chain_estimates(candidate, int'(result.offset), chirps[index].phase, chirps[index].frequency,
                        chirps[index].fine, expected);
        if (same_estimate(result.channel0, expected[0]) && same_estimate(result.channel1, expected[1])) begin
          chirp_index = index;
          position = candidate;
          break;
        end
      end
    end
    if (chirp_index < 0) begin
      chirp_index = fitting;
    end
    if (chirp_index < 0) begin
      fail($sformatf("no chirp fits sample %0d within its segment's offsets", result.sample_index));
      return;
    end
    segment = segment_of(chirps[chirp_index].core_cycle);
    if (!segments[segment].learned) begin
      segments[segment].learned = 1'b1;
      segments[segment].offset = position - longint'(result.sample_index);
      note($sformatf("segment %0d: stream offset %0d from the chain", segment, segments[segment].offset));
    end
  endfunction

  function automatic void check_result(input result_t result);
    longint      position;
    int          chirp_index;
    logic [15:0] nco_phase;
    bit          sequence_follows;
    bit          overrun_grew;
    int          segment;
    longint      post_cycle;
    int          misses;
    int          optional;
    logic [15:0] base_missed;
    longint      base_cycle;

    note($sformatf("result seq %0d missed %0d latency %0d d %0d sample %0d dropped %0d overrun %0d ch0 %0d %0d %0d %h %h ch1 %0d %0d %0d %h %h",
                   result.sequence_number, result.missed, result.latency, result.offset, result.sample_index,
                   result.dropped, result.overrun, result.channel0.bin, $signed(result.channel0.fraction),
                   result.channel0.magnitude, result.channel0.phase, result.channel0.doppler,
                   result.channel1.bin, $signed(result.channel1.fraction), result.channel1.magnitude,
                   result.channel1.phase, result.channel1.doppler));

    // Chirp of the first sample, and its segment
    result_slipped = 1'b0;
    if (check_case_values || !tone_known) begin
      position = longint'(result.sample_index);
      chirp_index = find_chirp(position);
      if (chirp_index >= 0 && segment_of(chirps[chirp_index].core_cycle) != 0) begin
        fail("first result comes after a stop or reset");
      end
    end else if (static_values[2] != 32'h0) begin
      locate_by_chain(result, chirp_index, position);
    end else begin
      locate_tone(result, chirp_index, position);
    end
    segment = chirp_index >= 0 ? segment_of(chirps[chirp_index].core_cycle) : last_segment;
    if (segment < last_segment) begin
      fail($sformatf("result of segment %0d after one of segment %0d", segment, last_segment));
    end
    for (int index = last_segment + 1; index <= segment; index++) begin
      if (segments[index].restart) begin
        segment_restart(1'b1);
      end
    end
    if (segment != last_segment) begin
      note($sformatf("first result of segment %0d", segment));
    end
    last_segment = segment;

    // Counters and latency
    sequence_follows = !segment_first && result.sequence_number == previous_sequence + 16'd1;
    overrun_grew = !segment_first && result.overrun != previous_overrun;
    if (!segment_first && !sequence_follows) begin
      if (!allow_overrun || !overrun_grew) begin
        fail($sformatf("sequence %0d after %0d", result.sequence_number, previous_sequence));
      end
    end
    if (result.dropped != 16'h0 && !allow_dropped) begin
      fail($sformatf("%0d stale entries dropped", result.dropped));
    end
    if (result.overrun != 16'h0 && !allow_overrun) begin
      fail($sformatf("%0d results overrun", result.overrun));
    end
    if (overrun_grew && result.overrun - previous_overrun != result.sequence_number - previous_sequence - 16'd1) begin
      fail($sformatf("overrun %0d after %0d, but sequence %0d after %0d", result.overrun, previous_overrun,
                     result.sequence_number, previous_sequence));
    end
    if (int'(result.overrun) > largest_overrun) begin
      largest_overrun = int'(result.overrun);
    end
    if (chirp_index >= 0 && segment == stale_segment) begin
      stale_seen = 1'b1;
      if (result.dropped != 16'(STALE_AFTER_RESTART)) begin
        fail($sformatf("%0d stale entries dropped in the run begun with clk_adc stopped, expected %0d",
                       result.dropped, STALE_AFTER_RESTART));
      end
    end
    if (chirp_index >= 0 && segment == dropped_segment) begin
      dropped_seen = 1'b1;
      if (result.dropped != 16'(STALE_AFTER_RESTART)) begin
        fail($sformatf("%0d stale entries dropped after %0d run boundaries with clk_adc stopped, expected %0d",
                       result.dropped, WRAP_RUNS, STALE_AFTER_RESTART));
      end else begin
        note($sformatf("%0d stale entries dropped after %0d run boundaries with clk_adc stopped", result.dropped,
                       WRAP_RUNS));
      end
    end
    if (result.latency <= 16'(TRANSFORM_CYCLES) || result.latency >= 16'(LATENCY_LIMIT)) begin
      fail($sformatf("update latency %0d outside %0d..%0d", result.latency, TRANSFORM_CYCLES, LATENCY_LIMIT));
    end
    if (longint'(result.latency) > figure_update_cycles) begin
      figure_update_cycles = longint'(result.latency);
    end
    if (result.offset > 4'(offset_limit(chirp_index))) begin
      fail($sformatf("offset d %0d above %0d", result.offset, offset_limit(chirp_index)));
    end

    // Fixed-length pipeline, so only synchronizer jitter moves the latency
    if (check_case_values && sequence_follows
        && (int'(result.latency) > int'(previous_latency) + 2 || int'(result.latency) + 2 < int'(previous_latency))) begin
      fail($sformatf("update latency %0d after %0d on the previous chirp", result.latency, previous_latency));
    end

    // Doppler against the previous estimate
    if (doppler_first) begin
      if (result.channel0.doppler != 16'h0 || result.channel1.doppler != 16'h0) begin
        fail($sformatf("doppler %h %h on the first estimate", result.channel0.doppler, result.channel1.doppler));
      end
    end else if (sequence_follows) begin
      if (result.channel0.doppler != 16'(result.channel0.phase - previous_phase0)
          || result.channel1.doppler != 16'(result.channel1.phase - previous_phase1)) begin
        fail($sformatf("doppler %h %h, expected %h %h%s", result.channel0.doppler, result.channel1.doppler,
                       16'(result.channel0.phase - previous_phase0), 16'(result.channel1.phase - previous_phase1),
                       chirp_index >= 0 && chirp_index == doppler_chirp ? doppler_context : ""));
      end
    end

    nco_phase = '0;
    post_cycle = 0;
    if (chirp_index < 0) begin
      fail($sformatf("result at stream position %0d belongs to no chirp start", position));
    end else begin
      if (chirps[chirp_index].matched) begin
        fail($sformatf("second result for chirp %0d", chirp_index));
      end
      if (chirps[chirp_index].refused) begin
        fail($sformatf("chirp %0d was captured although its event came %0d core cycles after the enable rise, before the zero words reached chirp control (estimated with a stale replica set)",
                       chirp_index, chirps[chirp_index].ref_core_cycle + EVENT_DELAY - refusal_rise(chirp_index)));
      end
      chirps[chirp_index].matched = 1'b1;
      result_index[chirp_index] = results.size() - 1;
      nco_phase = chirps[chirp_index].phase;
      last_result_chirp = chirp_index;
      post_cycle = chirps[chirp_index].core_cycle + longint'(real'(4 * window_offset + 2048) * adc_period / core_period)
                   + longint'(result.latency);
    end

    if (chirp_index >= 0) begin
      check_sample_timing(result, chirp_index, position);
    end

    // The latency must place the post just before the result's arrival
    if (check_post_time && post_cycle > 0
        && (result.arrival_cycle < post_cycle - POST_EARLY || result.arrival_cycle > post_cycle + POST_LATE)) begin
      fail($sformatf("update latency %0d puts the post of chirp %0d at core cycle %0d, but the result arrived at %0d",
                     result.latency, chirp_index, post_cycle, result.arrival_cycle));
    end

    // Missed chirps counted between the two posts. A core reset between
    // them clears the count, and a chirp that may have been refused counts
    // at most once if it gave no result.
    base_missed = previous_missed;
    base_cycle = previous_post_cycle;
    foreach (count_resets[index]) begin
      if (count_resets[index] >= previous_post_cycle && count_resets[index] < post_cycle) begin
        base_missed = '0;
        base_cycle = count_resets[index];
      end
    end
    misses = 0;
    optional = 0;
    foreach (miss_cycles[index]) begin
      if (miss_cycles[index] >= base_cycle && miss_cycles[index] < post_cycle) begin
        misses = misses + 1;
      end
    end
    foreach (chirps[index]) begin
      if (chirps[index].ref_core_cycle + EVENT_DELAY >= base_cycle
          && chirps[index].ref_core_cycle + EVENT_DELAY < post_cycle && index != chirp_index) begin
        if (chirps[index].refused) begin
          misses = misses + 1;
        end else if (chirps[index].refused_maybe && !chirps[index].matched) begin
          optional = optional + 1;
        end
      end
    end
    if (!misses_by_account && post_cycle > 0
        && (result.missed < base_missed + 16'(misses) || result.missed > base_missed + 16'(misses + optional))) begin
      fail($sformatf("missed count %0d, expected %0d%s%s", result.missed, base_missed + 16'(misses),
                     optional > 0 ? $sformatf(" to %0d", base_missed + 16'(misses + optional)) : "",
                     chirp_index >= 0 && chirp_index == missed_chirp ? missed_context : ""));
    end
    if (result.missed < base_missed) begin
      fail($sformatf("missed count fell from %0d to %0d", base_missed, result.missed));
    end

    // Estimates
    if (check_case_values) begin
      void'(check_case(result));
    end else begin
      if (tone_known) begin
        continuity_results = continuity_results + 1;
      end
      if (static_values[2] == 32'h0) begin
        check_tone(result, position, nco_phase);
      end
      check_chain(result, position, chirp_index);
      if (result_slipped) begin
        slipped_results = slipped_results + 1;
      end
    end
    if (chirp_index >= 0) begin
      first_position[chirp_index] = position;
    end
    check_tracker(result, sequence_follows || segment_first);

    if (overrun_grew) begin
      words_unknown = 1'b1;
    end
    previous_phase0 = result.channel0.phase;
    previous_phase1 = result.channel1.phase;
    previous_sequence = result.sequence_number;
    previous_missed = result.missed;
    previous_overrun = result.overrun;
    previous_latency = result.latency;
    doppler_first = 1'b0;
    segment_first = 1'b0;
    previous_post_cycle = post_cycle;
  endfunction

  // The register file takes a result request at the first hclk edge after
  // it rises and raises irq three edges later, so the request rose at a core
  // edge between hclk edges h-4 and h-3.
  longint irq_post_low = 0;
  longint irq_post_high = 0;
  bit     irq_fresh = 1'b0;

  int     irq_rise_count = 0;

  always @(negedge hclk) begin
    if (irq && !irq_seen) begin
      irq_rise_count = irq_rise_count + 1;
      last_irq_cycle = core_cycle;
      irq_post_low = hclk_edge_core[(hclk_cycle + 4) % 8];
      irq_post_high = hclk_edge_core[(hclk_cycle + 5) % 8];
      irq_fresh = 1'b1;
    end
    irq_seen = irq;
  end

  task automatic result_loop();
    result_t result;
    forever begin
      wait (results_on && irq === 1'b1);
      read_result(result);
      result.arrival_cycle = last_irq_cycle;
      result.post_low = irq_post_low;
      result.post_high = irq_post_high;
      result.post_known = irq_fresh;
      irq_fresh = 1'b0;
      results.push_back(result);
      check_result(result);
      wait_hclk(2);
      if (irq !== 1'b0) begin
        fail("irq still high after IRQ_STATUS was cleared");
        wait (irq === 1'b0);
      end
    end
  endtask

  task automatic wait_results(input int count, input longint timeout_cycles);
    longint deadline;
    deadline = core_cycle + timeout_cycles;
    while (results.size() < count && core_cycle < deadline) begin
      @(posedge clk_core);
    end
    if (results.size() < count) begin
      fail($sformatf("only %0d of %0d results within %0d core cycles", results.size(), count, timeout_cycles));
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock stops and the power manager
  // --------------------------------------------------------------------------

  int adc_stop_count = 0;
  int hclk_stop_count = 0;
  int core_stop_count = 0;

  // clk_adc edges before the last clk_adc restart
  longint adc_restart_edge = 0;

  task automatic stop_adc(input real length_ns);
    note($sformatf("clk_adc stops for %0.1f ns", length_ns));
    adc_running = 1'b0;
    #(length_ns);
    adc_running = 1'b1;
    adc_restart_edge = adc_cycle;
    adc_stop_count = adc_stop_count + 1;
  endtask

  // Reported once hclk runs again, so the lines always match the count
  task automatic stop_hclk(input real length_ns);
    bus_acquire();
    hclk_running = 1'b0;
    #(length_ns);
    hclk_running = 1'b1;
    hclk_stop_count = hclk_stop_count + 1;
    note($sformatf("hclk stops for %0.1f ns", length_ns));
    bus_release();
  endtask

  longint stop_request_cycle = 0;
  longint restart_cycle = 0;

  // Stream position at the request, and clk_adc edges before the
  // acknowledge was seen and before the request fell
  longint request_position = 0;
  longint acknowledge_edge = 0;
  longint release_edge = 0;

  // The clk_core port runs on through a stop, so its last rising edge gives
  // the phase of each request edge.
  function automatic void request_phase(input string direction);
    note($sformatf("pm_stop_req %s %0.2f ns after a clk_core edge", direction, $realtime - core_edge_ns));
  endfunction

  task automatic core_stop_request(input longint timeout_cycles);
    longint deadline;
    longint position_before;
    #(real'(random_range(0, 1333)) / 100.0);
    pm_stop_req = 1'b1;
    request_phase("rises");
    request_position = presented;
    stop_request_cycle = core_cycle;
    deadline = core_cycle + timeout_cycles;
    while (pm_stop_ack !== 1'b1 && core_cycle < deadline) begin
      @(posedge clk_core);
    end
    acknowledge_edge = adc_cycle;
    if (pm_stop_ack !== 1'b1) begin
      fail($sformatf("pm_stop_ack not raised within %0d core cycles", timeout_cycles));
    end else begin
      note($sformatf("core stopped %0d cycles after the request", core_cycle - stop_request_cycle));
    end
  endtask

  task automatic core_stop_release();
    longint deadline;
    #(real'(random_range(0, 1333)) / 100.0);
    pm_stop_req = 1'b0;
    request_phase("falls");
    release_edge = adc_cycle;
    deadline = core_cycle + 20;
    while (pm_stop_ack !== 1'b0 && core_cycle < deadline) begin
      @(posedge clk_core);
    end
    if (pm_stop_ack !== 1'b0) begin
      fail("pm_stop_ack still high 20 core cycles after the request fell");
    end
    restart_cycle = core_cycle;
    core_stop_count = core_stop_count + 1;
    run_begins.push_back(restart_cycle);
  endtask

  // pm_stop_ack only moves on the handshake, behind a two-flop synchronizer
  int request_low_cycles = 100;
  always @(negedge clk_core) begin
    request_low_cycles = pm_stop_req ? 0 : request_low_cycles + 1;
    if (monitor_on && rst_n && pm_stop_ack && request_low_cycles > 6) begin
      fail("pm_stop_ack high without a request");
    end
  end

  // --------------------------------------------------------------------------
  // Shared steps
  // --------------------------------------------------------------------------

  // Time of a core edge, counted as core_cycle counts them. Valid between
  // edges, once the last edge's count has settled.
  function automatic real core_edge_time(input longint edge_number);
    return core_edge_ns + real'(edge_number - core_cycle) * core_period;
  endfunction

  // Core edges before a time, as ref_edge_core counts them for a clk_ref edge
  function automatic longint core_edges_before(input real time_ns);
    return core_cycle + longint'($floor((time_ns - core_edge_ns - 0.01) / core_period));
  endfunction

  // clk_ref edge of the next chirp_start, from the last one and the step of
  // the words chirp control holds
  function automatic real next_chirp_ns();
    int step;
    step = words_pending && !zero_due ? int'($signed(pending_step)) : 0;
    return chirp_start_ns + real'(CHIRP_REF_CYCLES + step) * ref_period;
  endfunction

  // Expected chirp start, from the last one seen
  function automatic longint next_chirp_cycle(input int ahead);
    real core_per_chirp;
    core_per_chirp = real'(CHIRP_REF_CYCLES) * ref_period / core_period;
    return chirps[chirps.size() - 1].core_cycle + longint'(real'(ahead) * core_per_chirp);
  endfunction

  function automatic longint chirp_core_cycles();
    return longint'(real'(CHIRP_REF_CYCLES) * ref_period / core_period);
  endfunction

  task automatic wait_chirps(input longint count);
    longint deadline;
    deadline = core_cycle + (count - chirp_count + 1) * chirp_core_cycles() + 1000;
    while (chirp_count < count && core_cycle < deadline) begin
      @(posedge clk_core);
    end
    if (chirp_count < count) begin
      fail($sformatf("chirp %0d did not start", count));
    end
  endtask

  // Window of samples of the chirp just started, in core cycles from its start
  function automatic longint window_cycles();
    return longint'(real'((window_offset + WINDOW_LENGTH) * 4 + taps) * adc_period / core_period) + 60;
  endfunction

  // Tone bring-up: reset, default configuration, enable, stream after 1 us
  task automatic tone_start(input bit track);
    for (int index = 0; index < 256; index++) begin
      tone_table[index] = tone_sample(index);
    end
    bring_up();
    if (track) begin
      configure_tone(1'b1, 16'd2000, 16'd64, 16'd4);
    end else begin
      configure_tone(1'b0, 16'd0, 16'd0, 16'd0);
    end
    check_static_registers("after configuration");
    enable_core();
    results_on = 1'b1;
    #1000;
    start_stream();
  endtask

  task automatic final_checks();
    results_on = 1'b0;
    while (bus_busy) begin
      #10;
    end
    note($sformatf("%0d results equal the testbench chain, %0d of them with tracker words, %0d not compared",
                   chain_checked, chain_tracked, chain_unchecked));
    check_static_registers("at the end");
    reg_check(REG_CTRL, 32'h7, enabled ? CTRL_ENABLE : 32'h0, "CTRL at the end");
    if (large_step) begin
      note($sformatf("%0d intervals of 4096 clk_ref cycles or more matched their steps", long_intervals));
      if (long_intervals == 0) begin
        fail("no interval with a step of 96 or more was checked");
      end
    end
    reg_check(REG_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE at the end");
  endtask

  // --------------------------------------------------------------------------
  // Test: workload and full-scale cases
  // --------------------------------------------------------------------------

  // The case vectors rest on fixed timing: rst_n rises at 1,000 ns, clk_ref
  // rises at 12.5 + 25k ns, clk_adc at 7 + 40k ns, and line 0 of the samples
  // is captured at the clk_adc edge at 96,007 ns.
  localparam real CASE_RESET_NS  = 1000.0;
  localparam real CASE_STREAM_NS = 95970.0;

  task automatic test_workload(input int chirp_limit);
    longint eligible;
    longint matched;
    longint last_due;

    load_case(case_name);
    check_case_values = 1'b1;
    use_case_samples = 1'b1;
    pulse_reset(CASE_RESET_NS);
    wait_hclk(4);
    monitor_on = 1'b1;
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    find_taps();
    static_defaults();
    configure_case(case_name);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CTRL, CTRL_ENABLE);
    enabled = 1'b1;
    segments_start();
    segment_restart(1'b1);
    results_on = 1'b1;
    if ($realtime > CASE_STREAM_NS - 5000.0) begin
      fail("configuration not done 5 us before the stream starts");
    end
    #(CASE_STREAM_NS - $realtime);
    stream_on = 1'b1;
    note("converter stream started");

    // Results are due for the first chirps whose windows lie inside the stream
    wait_chirps(chirp_limit);
    last_due = chirps[chirp_limit - 1].core_cycle + window_cycles() + LATENCY_LIMIT + 200;
    while (core_cycle < last_due && !chirps[chirp_limit - 1].matched) begin
      @(posedge clk_core);
    end
    while (bus_busy) begin
      #10;
    end

    eligible = 0;
    matched = 0;
    for (int index = 0; index < chirp_limit; index++) begin
      if (chirps[index].position >= 8
          && chirps[index].position + (window_offset + WINDOW_LENGTH) * 4 + taps + 8 <= sample_total) begin
        eligible = eligible + 1;
        if (chirps[index].matched) begin
          matched = matched + 1;
        end else begin
          fail($sformatf("chirp %0d gave no result", index));
        end
      end
    end
    figure_missed_chirps = eligible - matched;
    note($sformatf("%0d chirps inside the stream, %0d with results", eligible, matched));
    if (eligible == 0) begin
      fail("no chirp of the case lies inside its stream");
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Test: clock stop and restart
  // --------------------------------------------------------------------------

  longint adc_restart_chirp = -1;
  longint adc_chirp_restart_edge = 0;

  // Converter clock stops in the gaps between windows, and one that ends
  // eight converter cycles before a chirp start, whose result must come
  task automatic adc_stopper(input int chirp_limit);
    longint gap_start;
    longint gap_length;
    longint stop_at;
    real    length_ns;
    longint restart_at;

    for (int chirp = 1; chirp <= chirp_limit; chirp++) begin
      wait_chirps(chirp);
      gap_start = chirps[chirps.size() - 1].core_cycle + window_cycles() + 100;
      gap_length = next_chirp_cycle(1) - 60 - gap_start;
      for (int stop = 0; stop < 3; stop++) begin
        stop_at = gap_start + longint'(random_range(0, 100)) + longint'(stop) * gap_length / 4;
        wait_until_core(stop_at);
        stop_adc(real'(random_range(20, 600)) + real'(random_range(0, 99)) / 10.0);
      end
      if (chirp == 2) begin
        length_ns = real'(random_range(200, 500)) + real'(random_range(0, 99)) / 10.0;
        restart_at = next_chirp_cycle(1) - longint'(8.0 * adc_period / core_period);
        wait_until_core(restart_at - longint'(length_ns / core_period));
        adc_restart_chirp = chirp_count;
        stop_adc(length_ns);
        adc_chirp_restart_edge = adc_restart_edge;
      end
    end
  endtask

  task automatic hclk_stopper(input int count, input longint spacing_cycles);
    for (int stop = 0; stop < count; stop++) begin
      wait_core(spacing_cycles + longint'(random_range(0, 400)));
      stop_hclk(real'(random_range(30, 2000)) + real'(random_range(0, 99)) / 10.0);
    end
  endtask

  // Core stop: the offset jumps by the slots offered from the request until
  // the receive side accepts again, less any popped during the drain
  longint stop_position = 0;
  int     stop_segment = 0;

  task automatic core_stop_cycle(input longint hold_cycles);
    stop_position = presented;
    core_stop_request(12000);
    wait_core(hold_cycles);
    core_stop_release();
    mark_boundary(1'b0, 1'b0, presented - stop_position, 4, 12);
    stop_segment = segments.size() - 1;
  endtask

  // Receive restart, from the stream offsets on both sides of the stop. The
  // old run counts nothing offered after the request unless the pins caught
  // it before the acknowledge, and the offset jump covers every slot left
  // uncounted, so the first position of the new run is known at the latest.
  // The figure is an upper bound and also takes in any sample lost at a
  // clk_adc stop between the two results.
  task automatic core_receive_figure();
    longint caught;
    longint first;
    longint cycles;

    if (stop_segment < 1 || !segments[stop_segment].learned || !segments[stop_segment - 1].learned) begin
      note("receive restart after the core stop not measured, stream offset unknown");
      return;
    end
    caught = 0;
    while (position_edge.exists(request_position + caught)
           && position_edge[request_position + caught] + 1 <= acknowledge_edge) begin
      caught = caught + 1;
    end
    first = request_position + caught + segments[stop_segment].offset - segments[stop_segment - 1].offset;
    if (!position_edge.exists(first)) begin
      note($sformatf("receive restart after the core stop not measured, position %0d never offered", first));
      return;
    end
    cycles = position_edge[first] + 1 - release_edge;
    if (cycles < 0) begin
      note($sformatf("new run counts stream position %0d, caught %0d clk_adc cycles before the core restart",
                     first, -cycles));
      return;
    end
    note($sformatf("receive resumed %0d clk_adc cycles after the core restart", cycles));
  endtask

  // The first sample of the chirp's result is the latest the receive path
  // can have resumed, so this too is an upper bound.
  task automatic adc_receive_figure();
    longint position;
    if (adc_restart_chirp < 0 || !first_position.exists(int'(adc_restart_chirp))) begin
      note("receive restart after the clk_adc stop not measured, no result for the chirp");
      return;
    end
    position = first_position[int'(adc_restart_chirp)];
    note($sformatf("receive resumed %0d clk_adc cycles after the clk_adc restart",
                   position_edge[position] + 1 - adc_chirp_restart_edge));
  endtask

  task automatic resume_figures(input int result_count, input longint restart);
    longint first_chirp;
    longint from_chirp;
    longint from_restart;

    wait_results(result_count, 40000);
    first_chirp = -1;
    foreach (chirps[index]) begin
      if (first_chirp < 0 && chirps[index].core_cycle > restart) begin
        first_chirp = chirps[index].core_cycle;
      end
    end
    if (results.size() >= result_count && first_chirp >= 0) begin
      from_chirp = results[result_count - 1].arrival_cycle - first_chirp;
      from_restart = results[result_count - 1].arrival_cycle - restart;
      note($sformatf("estimates resumed %0d core cycles after the first chirp start, %0d after the restart",
                     from_chirp, from_restart));
      if (from_chirp > 2 * chirp_core_cycles()) begin
        fail($sformatf("estimates resumed %0d cycles after the first chirp start, above two intervals", from_chirp));
      end
      if (from_chirp > figure_resume_chirp) begin
        figure_resume_chirp = from_chirp;
      end
      if (from_restart > figure_resume_restart) begin
        figure_resume_restart = from_restart;
      end
    end
  endtask

  task automatic test_stop_restart();
    allow_dropped = 1'b1;
    tone_start(1'b1);
    fork
      adc_stopper(5);
      hclk_stopper(13, 2600);
    join_none

    // Core stop A inside the window of chirp 2, after the first result
    wait_results(1, 30000);
    wait_core(longint'(random_range(100, 900)));
    core_stop_cycle(longint'(random_range(200, 1200)));
    expect_miss(stop_request_cycle);
    resume_figures(2, restart_cycle);
    core_receive_figure();

    // Core stop B inside the window of chirp 4, after the second result
    wait_core(longint'(random_range(100, 900)));
    core_stop_cycle(longint'(random_range(200, 1200)));
    expect_miss(stop_request_cycle);
    resume_figures(3, restart_cycle);
    core_receive_figure();

    while (hclk_stop_count < 10 || adc_stop_count < 10) begin
      wait_core(200);
      if (core_cycle > 52000) begin
        break;
      end
    end
    // The required sequence ends here; the stops that follow test single cases
    note($sformatf("clock stops: clk_adc %0d, hclk %0d, clk_core %0d", adc_stop_count, hclk_stop_count,
                   core_stop_count));
    if (adc_stop_count < 10 || hclk_stop_count < 10 || core_stop_count < 2) begin
      fail("fewer clock stops than required");
    end
    if (adc_restart_chirp < 0 || !chirps[adc_restart_chirp].matched) begin
      fail("no result for the chirp starting eight converter cycles after a clk_adc restart");
    end
    adc_receive_figure();
    note($sformatf("stop and restart sequence done after %0d core cycles", core_cycle));
    stop_series();
    readback_count = 0;
    readback_changed = 0;
    final_checks();
    note($sformatf("samples lost or repeated: %0d in %0d results", slipped_results, continuity_results));
    note($sformatf("registers changed: %0d of %0d read back at the end", readback_changed, readback_count));
  endtask

  // --------------------------------------------------------------------------
  // Stops at a window's end, in a frame's processing and before a chirp
  // --------------------------------------------------------------------------

  // First sample of a chirp: the first popped after the cycle of its event
  function automatic longint first_sample(input int chirp_index);
    for (longint position = chirps[chirp_index].position - 8; position <= chirps[chirp_index].position + 4; position++) begin
      if (pop_edge.exists(position) && pop_edge[position] > chirps[chirp_index].ref_core_cycle + EVENT_DELAY) begin
        return position;
      end
    end
    return -1;
  endfunction

  // pm_stop_req rises in the middle of the core cycle after edge_number, so
  // the core-running level is low from the cycle that ends at edge_number + 4
  task automatic request_stop_after(input longint edge_number);
    wait_until_core(edge_number - 4);
    @(posedge clk_core);
    #1;
    #(core_edge_time(edge_number) + core_period / 2.0 - $realtime);
    pm_stop_req = 1'b1;
    request_phase("rises");
    request_position = presented;
    stop_position = presented;
    stop_request_cycle = core_cycle;
  endtask

  // Waits for pm_stop_ack; a chirp that starts meanwhile is counted missed
  task automatic wait_stop_ack(output longint drain);
    longint deadline;
    int     seen;
    seen = chirps.size();
    deadline = core_cycle + 12000;
    while (pm_stop_ack !== 1'b1 && core_cycle < deadline) begin
      @(posedge clk_core);
      if (chirps.size() > seen) begin
        expect_miss(chirps[seen].ref_core_cycle + EVENT_DELAY);
        seen = seen + 1;
      end
    end
    #1;
    acknowledge_edge = adc_cycle;
    drain = core_cycle - 1 - stop_request_cycle;
    if (pm_stop_ack !== 1'b1) begin
      fail("pm_stop_ack not raised within 12000 core cycles");
    end
  endtask

  // The request makes the core-running level fall in the cycle in which the
  // frame buffer stores the last sample of the chirp's window, one cycle
  // before that sample's port-0 write. The frame is processed, and only the
  // chirp that starts during the drain is missed.
  task automatic stop_at_window_end(input int chirp_index);
    longint first;
    longint last;
    longint write_end;
    longint drain;

    first = first_sample(chirp_index);
    if (first < 0) begin
      fail($sformatf("first sample of chirp %0d not known", chirp_index));
      return;
    end
    last = first + 4 * window_offset + 4 * WINDOW_LENGTH - 1;
    while (!pop_edge.exists(last)) begin
      @(posedge clk_adc);
    end
    write_end = pop_edge[last] + SAMPLE_TO_WRITE;
    missed_chirp = chirp_index;
    missed_context = " (the window completed as the core stopped: its chirp counted missed as well as estimated)";
    request_stop_after(write_end - 5);
    note($sformatf("core stop as the last sample of chirp %0d is stored, in core cycle %0d", chirp_index,
                   write_end - 1));
    wait_stop_ack(drain);
    note($sformatf("drain at window completion: pm_stop_ack %0d core cycles after the request", drain));
    result_before_restart(chirp_index);
  endtask

  // A frame is in processing and its result is due within 4,800 cycles when
  // the stop is requested. The window open then is abandoned.
  task automatic stop_during_post(input int chirp_index);
    longint due;
    longint drain;

    due = chirps[chirp_index].core_cycle + longint'(real'(4 * window_offset + 2048) * adc_period / core_period)
          + longint'(previous_latency);
    request_stop_after(due - longint'(random_range(1, 4800)));
    note($sformatf("core stop %0d core cycles before the result of chirp %0d is due", due - stop_request_cycle,
                   chirp_index));
    if (chirps.size() - 1 > chirp_index) begin
      expect_miss(stop_request_cycle + 1);
    end
    wait_stop_ack(drain);
    note($sformatf("drain in processing: pm_stop_ack %0d core cycles after the request", drain));
    result_before_restart(chirp_index);
  endtask

  // A stop drains the result post, so the result reaches the registers a
  // few cycles after pm_stop_ack, while the core is still stopped
  localparam int RESULT_AFTER_ACK = 20;

  task automatic result_before_restart(input int chirp_index);
    longint ack_cycle;
    ack_cycle = core_cycle - 1;
    wait_core(RESULT_AFTER_ACK + 40);
    if (last_irq_cycle < stop_request_cycle || last_irq_cycle > ack_cycle + RESULT_AFTER_ACK) begin
      fail($sformatf("result of chirp %0d not in the registers %0d core cycles after pm_stop_ack (the stop did not drain the result post)",
                     chirp_index, RESULT_AFTER_ACK + 40));
    end else begin
      note($sformatf("result of chirp %0d raised irq %0d core cycles after pm_stop_ack", chirp_index,
                     last_irq_cycle - ack_cycle));
    end
    while (!chirps[chirp_index].matched && core_cycle < ack_cycle + 400) begin
      @(posedge clk_core);
    end
  endtask

  // pm_stop_req falls so that pm_stop_ack falls at the core edge that is
  // edges_before edges ahead of the clk_ref edge raising the next chirp_start
  real resume_delta [int];

  task automatic release_before_chirp(input int edges_before, output int subject);
    real    chirp_ns;
    real    acknowledge_ns;
    longint acknowledge_fall;

    chirp_ns = next_chirp_ns();
    #(chirp_ns - 600.0 - $realtime);
    @(posedge clk_core);
    #1;
    acknowledge_fall = core_edges_before(chirp_ns) - longint'(edges_before - 1);
    #(core_edge_time(acknowledge_fall - 3) + core_period / 2.0 - $realtime);
    pm_stop_req = 1'b0;
    request_phase("falls");
    release_edge = adc_cycle;
    wait (pm_stop_ack === 1'b0);
    acknowledge_ns = $realtime;
    mark_boundary(1'b0, 1'b0, presented - stop_position, 4, 12);
    restart_cycle = core_cycle;
    run_begins.push_back(acknowledge_fall);
    core_stop_count = core_stop_count + 1;
    subject = int'(chirp_count);
    wait_chirps(chirp_count + 1);
    resume_delta[subject] = (chirp_start_ns - acknowledge_ns) / core_period;
    note($sformatf("pm_stop_ack fell %0.2f core cycles before the clk_ref edge of chirp %0d", resume_delta[subject],
                   subject));
  endtask

  // A chirp starting just after the restart takes up to 15 cycles for its
  // first sample, and must give a result with that exact offset
  task automatic check_resumed_chirp(input int subject);
    longint deadline;
    deadline = chirps[subject].core_cycle + window_cycles() + LATENCY_LIMIT + 400;
    while (!chirps[subject].matched && core_cycle < deadline) begin
      @(posedge clk_core);
    end
    if (!chirps[subject].matched) begin
      fail($sformatf("chirp %0d, whose chirp_start came %0.2f core cycles after pm_stop_ack fell, gave no result (its first sample came late after the restart)",
                     subject, resume_delta[subject]));
    end else begin
      note($sformatf("chirp %0d, %0.2f core cycles after the restart: first sample offset d %0d", subject,
                     resume_delta[subject], results[result_index[subject]].offset));
    end
  endtask

  task automatic stop_series();
    int frame_chirp;
    int subject_first;
    int subject_second;

    while (hclk_stop_count < 13) begin
      wait_core(200);
    end

    // The first-sample model must place the last chirp with a result
    if (last_result_chirp >= 0 && first_sample(int'(last_result_chirp)) != first_position[int'(last_result_chirp)]) begin
      fail($sformatf("first sample of chirp %0d placed at %0d, its result gives %0d", last_result_chirp,
                     first_sample(int'(last_result_chirp)), first_position[int'(last_result_chirp)]));
    end
    frame_chirp = chirps.size() - 1;
    if (core_cycle > chirps[frame_chirp].core_cycle + window_cycles() - 300) begin
      frame_chirp = frame_chirp + 1;
      wait_chirps(frame_chirp + 1);
      wait_core(40);
    end

    stop_at_window_end(frame_chirp);
    release_before_chirp(1, subject_first);
    wait_core(window_cycles());
    stop_during_post(subject_first);
    release_before_chirp(2, subject_second);
    check_resumed_chirp(subject_first);
    check_resumed_chirp(subject_second);
  endtask

  // --------------------------------------------------------------------------
  // Test: converter at 2:1 of the core clock
  // --------------------------------------------------------------------------

  task automatic test_adc_2to1();
    tone_start(1'b0);
    wait_results(3, 40000);
    for (int index = 0; index < 3 && index < chirps.size(); index++) begin
      if (!chirps[index].matched) begin
        fail($sformatf("chirp %0d gave no result", index));
      end
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Test: chirp interval shorter than the processing
  // --------------------------------------------------------------------------

  // clk_ref at 15.502 ns makes an interval about 4,650 core cycles long,
  // below the processing of one frame, so each window waits for the engine
  // a little longer than the one before, until a chirp finds both buffers
  // taken. The interval is still long enough for the window after a waiting
  // one to open on the buffer just released and complete before the waiting
  // frame posts, which fills both entries of the tracker. The converter runs
  // at 2:1 so that a window still fits in an interval. An interval of about
  // 2,325.4 samples moves each chirp's first sample against its event, so
  // the offsets differ from chirp to chirp.
  localparam real SHORT_REF_PERIOD = 15.502;
  localparam int  SHORT_CHIRPS     = 9;

  // Chirps counted when a result arrives: those that started this many core
  // cycles before it must be, later ones may be
  localparam int  COUNT_SETTLE     = 60;

  task automatic test_buffer_miss();
    int     reference;
    int     reference_chirp;
    int     first_short;
    longint stream_stop;
    longint arrival;
    int     taken_before;
    int     taken_late;
    int     no_result;
    int     no_result_streamed;
    int     counted;
    int     delivered;

    // Nominal interval first, as the adc_2to1 run, to learn the tone
    tone_start(1'b0);
    check_post_time = 1'b1;
    wait_results(3, 40000);
    for (int index = 0; index < 3 && index < chirps.size(); index++) begin
      if (!chirps[index].matched) begin
        fail($sformatf("chirp %0d gave no result", index));
      end
    end
    reference = results.size() - 1;
    reference_chirp = int'(last_result_chirp);

    // Short intervals from the chirp after the one being captured
    ref_period = SHORT_REF_PERIOD;
    misses_by_account = 1'b1;
    first_short = chirps.size();
    note($sformatf("clk_ref period %0.1f ns from chirp %0d on, %0d core cycles an interval", ref_period,
                   first_short, chirp_core_cycles()));
    wait_chirps(first_short + SHORT_CHIRPS);

    // Later chirps find no samples and are counted late; the frames still
    // held give their results
    wait_core(longint'(random_range(200, 3000)));
    @(posedge clk_adc);
    #1;
    stream_on = 1'b0;
    stream_stop = core_cycle;
    note("converter stream stopped");
    wait_core(3 * LATENCY_LIMIT);
    while (bus_busy) begin
      #10;
    end

    // Every chirp taken after the reference result has its own result or is
    // counted missed, exactly once
    arrival = results[results.size() - 1].arrival_cycle;
    taken_before = 0;
    taken_late = 0;
    no_result = 0;
    no_result_streamed = 0;
    for (int index = reference_chirp + 1; index < chirps.size(); index++) begin
      if (chirps[index].core_cycle < arrival - COUNT_SETTLE) begin
        taken_before = taken_before + 1;
        if (!chirps[index].matched) begin
          no_result = no_result + 1;
          if (chirps[index].core_cycle < stream_stop) begin
            no_result_streamed = no_result_streamed + 1;
          end
        end
      end else if (chirps[index].core_cycle < arrival) begin
        taken_late = taken_late + 1;
      end
    end
    delivered = int'(results[results.size() - 1].sequence_number - results[reference].sequence_number);
    counted = int'(results[results.size() - 1].missed - results[reference].missed);
    note($sformatf("%0d chirps after the reference result: %0d results delivered, %0d counted missed, %0d without a result of their own (%0d while the stream ran)",
                   taken_before, delivered, counted, no_result, no_result_streamed));
    if (delivered + counted < taken_before || delivered + counted > taken_before + taken_late) begin
      fail($sformatf("%0d results and %0d missed chirps account for %0d chirps taken",
                     delivered, counted, taken_before));
    end
    if (delivered != results.size() - 1 - reference) begin
      fail($sformatf("sequence advanced by %0d for %0d results read", delivered, results.size() - 1 - reference));
    end
    if (counted < no_result || counted > no_result + taken_late) begin
      fail($sformatf("missed count grew by %0d for %0d chirps without a result of their own", counted, no_result));
    end
    if (no_result_streamed == 0) begin
      fail("no chirp went without a result while the stream ran");
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Test: resets alone in mid-traffic
  // --------------------------------------------------------------------------

  // Software reset held for a number of hclk cycles, then cleared with more
  // accesses in the cycles right after
  task automatic soft_reset(input logic [31:0] bits, input int length_hclk);
    bus_acquire();
    soft_reset_owned(bits, length_hclk);
    bus_release();
  endtask

  task automatic soft_reset_owned(input logic [31:0] bits, input int length_hclk);
    transfer_count = 0;
    queue_transfer(1'b1, REG_CTRL, CTRL_ENABLE | bits, 3'd2);
    for (int index = 1; index < length_hclk; index++) begin
      queue_transfer(1'b0, REG_STATUS, 32'h0, 3'd2);
    end
    queue_transfer(1'b1, REG_CTRL, CTRL_ENABLE, 3'd2);
    queue_transfer(1'b0, REG_CTRL, 32'h0, 3'd2);
    queue_transfer(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2);
    queue_transfer(1'b0, REG_ID, 32'h0, 3'd2);
    bus_run();
    for (int index = 0; index < transfer_count; index++) begin
      if (transfers[index].error) begin
        fail($sformatf("access %0d around a software reset got ERROR", index));
      end
    end
    if ((transfers[length_hclk + 1].rdata & 32'h7) != CTRL_ENABLE) begin
      fail($sformatf("CTRL reads %h right after the reset bit cleared", transfers[length_hclk + 1].rdata));
    end
    if (transfers[length_hclk + 3].rdata != ID_VALUE) begin
      fail("ID wrong right after a software reset");
    end
  endtask

  task automatic rx_reset(input int length_hclk);
    longint position_before;
    position_before = presented;
    soft_reset(CTRL_RX_RESET, length_hclk);
    mark_boundary(1'b0, 1'b0, presented - position_before, 4, 12);
  endtask

  task automatic core_reset(input int length_hclk);
    soft_reset(CTRL_CORE_RESET, length_hclk);
    mark_boundary(1'b1, 1'b1, presented, 8, 12);
  endtask

  // Power-on reset with a write in flight, and a write in the first cycle after
  task automatic power_reset_mid_traffic(input real length_ns);
    bus_acquire();
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    haddr = REG_IRQ_ENABLE;
    @(posedge hclk);
    #1;
    hwdata = 32'h0;
    haddr = REG_WINDOW;
    #(real'(random_range(1, 18)));
    results_on = 1'b0;
    pulse_reset(length_ns);
    @(posedge hclk);
    #1;
    hwdata = 32'h5;
    haddr = REG_IRQ_ENABLE;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail("response in the first cycle after reset is not OKAY");
    end
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h1;
    @(posedge hclk);
    #1;
    bus_release();
    wait_hclk(3);
    reg_check(REG_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after writes during and just after reset");
    reg_check(REG_CTRL, 32'h7, 32'h0, "CTRL after reset");
    reg_check(REG_STATUS, 32'h7, 32'h0, "STATUS after reset");
    static_defaults();
    check_static_registers("after reset");
  endtask

  task automatic restart_after_power_reset();
    configure_tone(1'b1, 16'd2000, 16'd64, 16'd4);
    enable_core();
    mark_boundary(1'b1, 1'b1, presented, 8, 12);
    results_on = 1'b1;
  endtask

  // Receive reset in the window of chirp 1; a core reset released just
  // before chirp 4, which is refused; ENABLE dropped while the frame of
  // chirp 6 is in the transform and raised just before chirp 8, which is
  // refused, with a new F_START; a power-on reset after the result of
  // chirp 9. Each chirp after them must give correct estimates, the first
  // after each restart with the zero words, and the chirp timer restarts
  // with rst_n.
  localparam logic [31:0] RESTART_F_START = 32'h0100_0000;

  task automatic test_resets();
    int refused;

    allow_dropped = 1'b1;
    tone_start(1'b1);

    wait_chirps(2);
    wait_core(longint'(random_range(700, 3000)));
    note("receive reset");
    expect_miss(core_cycle);
    rx_reset(10);
    wait_results(1, 20000);

    wait_chirps(4);
    wait_results(2, 20000);
    core_reset_before_chirp(refused);
    first_estimate_after_restart(refused + 1, "core reset");
    cut_posts_before_chirp(refused);
    first_estimate_after_restart(refused + 1, "fourth core reset");

    disable_during_transform();
    enable_before_chirp(RESTART_F_START, refused);
    first_estimate_after_restart(refused + 1, "enable rise");

    wait_core(longint'(random_range(50, 600)));
    note("power-on reset");
    power_reset_mid_traffic(real'(random_range(20, 200)));
    configure_tone(1'b1, 16'd2000, 16'd64, 16'd4);
    enable_core();
    wait_chirps(chirp_count + 1);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Restarts next to a chirp start
  // --------------------------------------------------------------------------

  // Writes CTRL so that the data phase ends in the middle of the core cycle
  // that puts the core's enable rise lead core cycles before the event of
  // the chirp starting at chirp_ns
  task automatic control_write_before_chirp(input logic [31:0] data, input real chirp_ns, input int lead,
                                            input int rise_delay);
    longint chirp_edges;
    longint write_edge;
    bus_acquire();
    @(posedge clk_core);
    #1;
    chirp_edges = core_edges_before(chirp_ns);
    write_edge = chirp_edges + EVENT_DELAY - lead - rise_delay;
    align_write_end(core_edge_time(write_edge) + core_period / 2.0);
    transfer_count = 0;
    queue_transfer(1'b1, REG_CTRL, data, 3'd2);
    queue_transfer(1'b0, REG_STATUS, 32'h0, 3'd2);
    bus_run();
    bus_release();
    if (transfers[0].error) begin
      fail("CTRL write before a chirp start got ERROR");
    end
  endtask

  // The chirp starting next must be refused, and counted missed
  task automatic expect_refused(output int chirp_index, input string event_name);
    chirp_index = int'(chirp_count);
    wait_chirps(chirp_count + 1);
    if (!chirps[chirp_index].refused) begin
      fail($sformatf("chirp %0d came %0d core cycles after the %s: the test missed its timing", chirp_index,
                     chirps[chirp_index].ref_core_cycle + EVENT_DELAY - rise_edge, event_name));
    end else begin
      note($sformatf("chirp %0d: event %0d core cycles after the %s, refused", chirp_index,
                     chirps[chirp_index].ref_core_cycle + EVENT_DELAY - rise_edge, event_name));
    end
  endtask

  // Core reset held 15 us and released so that the core's enable rise comes
  // 4 to 30 core cycles before the next chirp's event. That chirp carries
  // words of no replica set, so it is refused and counted missed; the next
  // is captured with the zero words.
  task automatic core_reset_before_chirp(output int refused);
    real chirp_ns;
    int  lead;

    lead = random_range(4, 30);
    chirp_ns = next_chirp_ns();
    #(chirp_ns - 16000.0 - $realtime);
    note($sformatf("core reset held 15 us, its enable rise %0d core cycles before a chirp event", lead));
    bus_acquire();
    transfer_count = 0;
    queue_transfer(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_CORE_RESET, 3'd2);
    bus_run();
    bus_release();
    #(chirp_ns - 800.0 - $realtime);
    control_write_before_chirp(CTRL_ENABLE, chirp_ns, lead, RESET_RISE_DELAY);
    mark_boundary(1'b1, 1'b1, presented, 8, 12);
    expect_refused(refused, "core reset release");
  endtask

  // Three core resets of about the minimum length, 3 us after a chirp start
  // that applied tracked words, each written 27 hclk cycles after the write
  // that released the one before, so that it reaches the tracker in the
  // words post of the start sequence that the release began. A fourth core
  // reset is released so that the core's enable rise comes cut_lead core
  // cycles (40 by default) before the next chirp's event: the start sequence
  // hands the NCO the zero-word set just before that event, and chirp control
  // takes the zero words just after it. Each start sequence takes a new
  // identifier, so the fourth would come round to the one of the tracked
  // words if identifiers were issued in turn. The chirp still carries the
  // tracked words and must be refused and counted missed.
  int cut_lead = 40;
  int cut_count = 3;
  int cut_reads = 26;
  int cut_wait_chirps = 5;

  // The loops here run on variables, not constants, so that Verilator does
  // not unroll them into the initial block's coroutine.
  task automatic cut_posts_before_chirp(output int refused);
    int  tracked;
    int  count;
    int  cut;
    int  index;
    real chirp_ns;

    tracked = -1;
    count = 0;
    while (count < cut_wait_chirps && tracked < 0) begin
      wait_chirps(chirp_count + 1);
      if (chirps[chirps.size() - 1].fine != 8'h0 || chirps[chirps.size() - 1].phase != 16'h0) begin
        tracked = chirps.size() - 1;
      end
      count = count + 1;
    end
    if (tracked < 0) begin
      fail("no chirp applied tracked words within five chirps of the restart: the test missed its set-up");
      refused = int'(chirp_count);
      return;
    end
    #3000;
    note($sformatf("three core resets 27 hclk cycles apart, 3 us after chirp %0d with fine %h freq %h phase %h",
                   tracked, chirps[tracked].fine, chirps[tracked].frequency, chirps[tracked].phase));
    bus_acquire();
    transfer_count = 0;
    cut = 0;
    while (cut < cut_count) begin
      queue_transfer(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_CORE_RESET, 3'd2);
      queue_transfer(1'b0, REG_STATUS, 32'h0, 3'd2);
      queue_transfer(1'b0, REG_STATUS, 32'h0, 3'd2);
      queue_transfer(1'b1, REG_CTRL, CTRL_ENABLE, 3'd2);
      index = 0;
      while (index < cut_reads) begin
        queue_transfer(1'b0, REG_STATUS, 32'h0, 3'd2);
        index = index + 1;
      end
      cut = cut + 1;
    end
    queue_transfer(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_CORE_RESET, 3'd2);
    bus_run();
    bus_release();
    index = 0;
    while (index < transfer_count) begin
      if (transfers[index].error) begin
        fail($sformatf("access %0d of the cut-post resets got ERROR", index));
      end
      index = index + 1;
    end
    chirp_ns = next_chirp_ns();
    #(chirp_ns - 800.0 - $realtime);
    note($sformatf("fourth core reset released, its enable rise %0d core cycles before a chirp event", cut_lead));
    control_write_before_chirp(CTRL_ENABLE, chirp_ns, cut_lead, RESET_RISE_DELAY);
    mark_boundary(1'b1, 1'b1, presented, 8, 12);
    expect_refused(refused, "fourth core reset release");
  endtask

  // The first chirp captured after a restart carries the zero words, and its
  // estimates are those of their replica
  task automatic first_estimate_after_restart(input int chirp_index, input string event_name);
    longint    deadline;
    estimate_t expected [2];
    result_t   result;

    wait_chirps(chirp_index + 1);
    deadline = chirps[chirp_index].core_cycle + window_cycles() + LATENCY_LIMIT + 400;
    while (!chirps[chirp_index].matched && core_cycle < deadline) begin
      @(posedge clk_core);
    end
    while (bus_busy) begin
      #10;
    end
    if (chirps[chirp_index].fine != 8'h0 || chirps[chirp_index].frequency != 32'h0
        || chirps[chirp_index].phase != 16'h0) begin
      fail($sformatf("first chirp after the %s (chirp %0d) carries fine %h freq %h phase %h, but the NCO restarts with the zero-word replica",
                     event_name, chirp_index, chirps[chirp_index].fine, chirps[chirp_index].frequency,
                     chirps[chirp_index].phase));
    end
    if (!chirps[chirp_index].matched) begin
      fail($sformatf("no result for chirp %0d, the first after the %s", chirp_index, event_name));
      return;
    end
    result = results[result_index[chirp_index]];
    chain_estimates(first_position[chirp_index], int'(result.offset), chirps[chirp_index].phase,
                    chirps[chirp_index].frequency, chirps[chirp_index].fine, expected);
    if (!same_estimate(result.channel0, expected[0]) || !same_estimate(result.channel1, expected[1])) begin
      fail($sformatf("first estimate after the %s (chirp %0d): got %s, expected %s for the replica of the chirp's words",
                     event_name, chirp_index,
                     estimate_text(result.channel0.bin, result.channel0.fraction, result.channel0.magnitude,
                                   result.channel0.phase),
                     estimate_text(expected[0].bin, expected[0].fraction, expected[0].magnitude, expected[0].phase)));
    end else begin
      note($sformatf("first estimate after the %s (chirp %0d) is that of the zero-word replica", event_name,
                     chirp_index));
    end
  endtask

  // ENABLE falls 20 us after a window completed, with its frame in the
  // transform. The result of that frame keeps its Doppler. The window open
  // then is abandoned and counted missed.
  longint disable_position = 0;

  task automatic disable_during_transform();
    int          frame_chirp;
    logic [31:0] status;
    longint      deadline;

    frame_chirp = chirps.size() - 1;
    wait_until_core(chirps[frame_chirp].core_cycle + window_cycles() + 1500);
    doppler_chirp = frame_chirp;
    doppler_context = " (the frame finished with ENABLE low, after its estimate began)";
    note($sformatf("ENABLE written 0 with the frame of chirp %0d in the transform", frame_chirp));
    reg_write(REG_CTRL, 32'h0);
    enabled = 1'b0;
    disable_position = presented;
    if (chirps.size() - 1 > frame_chirp) begin
      expect_miss(core_cycle);
    end
    status = 32'h7;
    deadline = core_cycle + 2 * LATENCY_LIMIT;
    while (status[2:0] != 3'b000 && core_cycle < deadline) begin
      reg_read(REG_STATUS, status);
    end
    if (status[2:0] != 3'b000) begin
      fail($sformatf("STATUS %h long after ENABLE was written 0", status));
    end
    deadline = core_cycle + 400;
    while (!chirps[frame_chirp].matched && core_cycle < deadline) begin
      @(posedge clk_core);
    end
    if (!chirps[frame_chirp].matched) begin
      fail($sformatf("no result for chirp %0d, whose frame was in the transform when ENABLE fell", frame_chirp));
    end else if (results[result_index[frame_chirp]].channel0.doppler == 16'h0
                 && results[result_index[frame_chirp]].channel1.doppler == 16'h0) begin
      fail($sformatf("result of chirp %0d, finished with ENABLE low, carries no Doppler", frame_chirp));
    end
    doppler_chirp = -1;
  endtask

  // With the core idle, F_START changes and ENABLE rises so that the core
  // sees it 4 to 24 core cycles before the next chirp's event. That chirp
  // is refused, and the next is captured with the new start frequency.
  task automatic enable_before_chirp(input logic [31:0] start_frequency, output int refused);
    real chirp_ns;
    int  lead;

    config_write(REG_F_START, start_frequency);
    lead = random_range(4, 24);
    chirp_ns = next_chirp_ns();
    #(chirp_ns - 800.0 - $realtime);
    note($sformatf("ENABLE written 1 with F_START %h, its rise %0d core cycles before a chirp event",
                   start_frequency, lead));
    control_write_before_chirp(CTRL_ENABLE, chirp_ns, lead, ENABLE_RISE_DELAY);
    enabled = 1'b1;

    // Samples offered with the enable low are not counted, so the stream
    // offset moves on by about as many
    mark_boundary(1'b1, 1'b0, presented - disable_position, 8, 8);
    expect_refused(refused, "enable rise");
  endtask

  // --------------------------------------------------------------------------
  // Test: resets at minimum length, alone and together
  // --------------------------------------------------------------------------

  // Power-on reset at its minimum from the start state; the three software
  // resets at their minimum in the window of chirp 1; two core resets with
  // clk_adc stopped; a minimum power-on reset with both software resets set,
  // while chirp_start is high
  task automatic test_reset_min();
    allow_dropped = 1'b1;
    for (int index = 0; index < 256; index++) begin
      tone_table[index] = tone_sample(index);
    end

    #(real'(random_range(0, 2000)) / 100.0);
    pulse_reset(5.0);
    wait_hclk(4);
    monitor_on = 1'b1;
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a minimum power-on reset");
    find_taps();
    static_defaults();
    configure_tone(1'b1, 16'd2000, 16'd64, 16'd4);
    enable_core();
    results_on = 1'b1;
    #1000;
    start_stream();

    wait_results(1, 30000);
    wait_core(longint'(random_range(20, 300)));
    note("minimum receive reset");
    expect_miss(core_cycle);
    rx_reset(8);
    wait_core(longint'(random_range(50, 400)));
    note("minimum core reset");
    core_reset(3);
    wait_core(longint'(random_range(50, 400)));
    note("minimum receive and core resets together");
    soft_reset(CTRL_RX_RESET | CTRL_CORE_RESET, 8);
    mark_boundary(1'b1, 1'b1, presented, 8, 12);
    wait_results(2, 20000);

    wait_core(longint'(random_range(50, 600)));
    stale_entries_across_boundaries();
    wait_results(3, 26000);
    if (!dropped_seen) begin
      fail("no result after the run boundaries with clk_adc stopped");
    end

    wait_core(longint'(random_range(50, 600)));
    stale_sample_after_run_start();
    wait_results(4, 26000);
    if (!stale_seen) begin
      fail("no result of the run begun with clk_adc stopped");
    end

    // The power-on reset lands while chirp_start is high
    bus_acquire();
    transfer_count = 0;
    queue_transfer(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_RX_RESET | CTRL_CORE_RESET, 3'd2);
    bus_run();
    bus_release();
    results_on = 1'b0;
    @(posedge chirp_start);
    #(real'(random_range(2, 20)));
    note("minimum power-on reset with both software resets set, chirp_start high");
    pulse_reset(5.0);
    wait_hclk(3);
    reg_check(REG_CTRL, 32'h7, 32'h0, "CTRL after a minimum power-on reset");
    static_defaults();
    restart_after_power_reset();
    wait_results(5, 26000);
    final_checks();
  endtask

  // clk_adc stops right after it accepted a sample, and the core passes
  // eight run boundaries, the last a core reset during which clk_adc runs
  // again. The entries written then carry the run number of eight runs
  // back, which is current again, and are older than the run, so they are
  // dropped and counted.
  task automatic stale_entries_across_boundaries();
    note($sformatf("clk_adc stops across %0d core resets and restarts inside the last", WRAP_RUNS));
    @(posedge clk_adc);
    #(adc_period / 4.0);
    adc_running = 1'b0;
    for (int run = 1; run < WRAP_RUNS; run++) begin
      core_reset(3);
      wait_core(40);
    end
    fork
      begin
        #(real'(random_range(180, 240)));
        adc_running = 1'b1;
        adc_stop_count = adc_stop_count + 1;
      end
    join_none
    soft_reset(CTRL_CORE_RESET, 30);
    mark_boundary(1'b1, 1'b1, presented, 8, 12);
    dropped_segment = segments.size() - 1;
  endtask

  // clk_adc stops right after it accepted a sample, and the core passes two
  // run boundaries before it runs again, well inside the second new run.
  // The sample held in the pin registers and the two taken while the run
  // synchronizer refreshes were accepted under the first run, so they are
  // dropped and counted, and the new run starts with the sample after them.
  task automatic stale_sample_after_run_start();
    longint held;
    note("clk_adc stops across two core resets and restarts after the second run began");
    @(posedge clk_adc);
    #(adc_period / 4.0);
    adc_running = 1'b0;
    held = presented - 2;
    core_reset(3);
    wait_core(40);
    soft_reset(CTRL_CORE_RESET, 3);
    mark_boundary(1'b1, 1'b1, held + STALE_AFTER_RESTART, 0, 0);
    stale_segment = segments.size() - 1;
    wait_core(longint'(random_range(60, 200)));
    adc_running = 1'b1;
    adc_stop_count = adc_stop_count + 1;
  endtask

  // With the bus held, moves the hclk phase so that the data phase of a
  // bus_run started on return ends at write_end. hclk is held high for part
  // of a cycle, and its next edge comes a half period after the restart.
  task automatic align_write_end(input real write_end);
    real first_edge;
    real restart;
    first_edge = write_end - 2.0 * hclk_period;
    @(posedge hclk);
    #1;
    hclk_running = 1'b0;
    restart = first_edge - hclk_period;
    while (restart - hclk_period > $realtime + 1.0) begin
      restart = restart - hclk_period;
    end
    #(restart - $realtime);
    hclk_running = 1'b1;
    #(first_edge - 5.0 - $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset swept over the word and result transfers
  // --------------------------------------------------------------------------

  // The core reset is placed in one-cycle steps from before the words post
  // until both handshakes have finished, which takes about 14 cycles. The
  // post is expected 8 core cycles before the interrupt seen on the first
  // result; that estimate can be a cycle or two out, so the two runs take
  // overlapping blocks of offsets (-3 to 9 and 4 to 16). The bus is kept
  // free for the CTRL write. Each reset cuts the next chirp's window, so the
  // points are two chirps apart. Whether or not the reset kept the result
  // from hclk, the chirp after each reset must carry the zero words that
  // the tracker posts once the reset releases.
  localparam int SWEEP_POINTS  = 13;
  localparam int INTERRUPT_LAG = 8;
  localparam int RESET_EDGES   = 4;

  int sweep_start = -3;

  // rst_core_n falls on the fourth core edge after the hclk edge that ends
  // the CTRL write, which is placed in the middle of the core cycle before
  // that count starts.
  task automatic core_reset_at_post(input int chirp_index, input longint post_delay, input int offset);
    longint target;
    results_on = 1'b0;
    target = chirps[chirp_index].core_cycle + post_delay - INTERRUPT_LAG + offset;
    wait_until_core(target - 40);
    bus_acquire();
    @(posedge clk_core);
    align_write_end(core_edge_ns + real'(target - RESET_EDGES - core_cycle) * core_period + core_period / 2.0);
    note($sformatf("core reset %0d core cycles from the expected words post", offset));
    soft_reset_owned(CTRL_CORE_RESET, 3);
    bus_release();
    mark_boundary(1'b1, 1'b1, presented, 8, 12);
    results_on = 1'b1;
  endtask

  task automatic test_reset_sweep();
    longint post_delay;
    int     chirp_index;
    int     offset;
    int     results_before;
    string  outcomes [$];

    allow_dropped = 1'b1;
    tone_start(1'b1);
    wait_results(1, 30000);
    post_delay = results[0].arrival_cycle - chirps[last_result_chirp].core_cycle;
    note($sformatf("interrupt %0d core cycles after its chirp start", post_delay));

    // The first point follows a result, the others a tracker restart
    chirp_index = int'(last_result_chirp) + 1;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      offset = sweep_start + point;
      wait_chirps(chirp_index + 1);
      core_reset_at_post(chirp_index, post_delay, offset);
      sweep_outcome = "not seen";
      wait_chirps(chirp_index + 3);
      outcomes.push_back($sformatf("%3d  %-9s  %s", offset, chirps[chirp_index].matched ? "delivered" : "lost",
                                   sweep_outcome));
      chirp_index = chirp_index + 2;
    end

    // A chirp with no reset near it gives its result
    results_before = results.size();
    wait_results(results_before + 1, 16000);
    while (results.size() > results_before && last_result_chirp < chirp_index) begin
      results_before = results.size();
      wait_results(results_before + 1, 16000);
    end
    note("core reset sweep: cycles from the words post, result of that post, words of the chirp after the reset");
    foreach (outcomes[index]) begin
      note(outcomes[index]);
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Test: AHB protocol, errors and the static lock
  // --------------------------------------------------------------------------

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] pattern;
    bit          error;
    int          attempts;

    bring_up();

    // Reset values
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    reg_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset value");
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    check_static_registers("after reset");

    // Static registers take every writable bit, unused bits read 0
    for (int index = 0; index < STATIC_COUNT; index++) begin
      pattern = random_next();
      config_write(static_address(index), pattern);
      reg_check(static_address(index), 32'hFFFF_FFFF, pattern & static_mask(index),
                $sformatf("static register %0d", index));
      config_write(static_address(index), ~pattern);
      reg_check(static_address(index), 32'hFFFF_FFFF, ~pattern & static_mask(index),
                $sformatf("static register %0d", index));
    end
    for (int index = 0; index < taps; index++) begin
      pattern = random_next();
      config_write(REG_COEF + 12'(4 * index), pattern);
      reg_check(REG_COEF + 12'(4 * index), 32'h0000_FFFF, pattern, $sformatf("COEF[%0d]", index));
    end
    config_write(REG_WINDOW, 32'd127);
    reg_check(REG_WINDOW, 32'h7F, 32'd127, "WINDOW above 113 reads back as written");

    // Unmapped reads return 0, writes to read-only and unmapped space are ignored
    foreach (unmapped_addresses[index]) begin
      reg_write(unmapped_addresses[index], 32'hFFFF_FFFF);
      reg_check(unmapped_addresses[index], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    for (int index = taps; index < 32; index++) begin
      reg_write(REG_COEF + 12'(4 * index), 32'h0000_7777);
      reg_check(REG_COEF + 12'(4 * index), 32'hFFFF_FFFF, 32'h0, $sformatf("COEF[%0d] beyond the taps", index));
    end
    bus_acquire();
    transfer_count = 0;
    queue_transfer(1'b1, REG_COEF + 12'(4 * taps), 32'h0000_7777, 3'd2);
    queue_transfer(1'b0, REG_COEF + 12'(4 * taps), 32'h0, 3'd2);
    bus_run();
    bus_release();
    if (transfers[1].rdata != 32'h0) begin
      fail($sformatf("COEF[%0d] read right after a write returns %h", taps, transfers[1].rdata));
    end
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after writing ones");
    for (logic [11:0] address = REG_RES_SEQ; address <= REG_TRK_PHASE; address += 4) begin
      reg_read(address, data);
      reg_write(address, ~data);
      reg_check(address, 32'hFFFF_FFFF, data, "result register after a write");
    end

    // Byte address bits are ignored
    reg_write(REG_IRQ_ENABLE + 12'd3, 32'h1);
    reg_check(REG_IRQ_ENABLE + 12'd1, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE through byte address 1");
    reg_write(REG_IRQ_ENABLE + 12'd2, 32'h0);
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE through byte address 2");

    // Sizes other than a word get a two-cycle ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      reg_access(1'b1, REG_IRQ_ENABLE, 32'h1, 3'(size), data, error);
      if (!error) begin
        fail($sformatf("write of size %0d got OKAY", size));
      end
      reg_access(1'b1, REG_TRACK_KT, 32'h1234, 3'(size), data, error);
      if (!error) begin
        fail($sformatf("static write of size %0d got OKAY", size));
      end
      reg_access(1'b0, REG_ID, 32'h0, 3'(size), data, error);
      if (!error) begin
        fail($sformatf("read of size %0d got OKAY", size));
      end
    end
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after sized writes");
    reg_check(REG_TRACK_KT, 32'hFFFF_FFFF, static_values[5], "TRACK_KT after sized writes");

    // Back to back, with an ERROR in the middle of the burst
    bus_acquire();
    transfer_count = 0;
    queue_transfer(1'b1, REG_TRACK_KT, 32'h0000_1111, 3'd2);
    queue_transfer(1'b1, REG_TARGET_PHASE, 32'h0000_2222, 3'd2);
    queue_transfer(1'b0, REG_TRACK_KT, 32'h0, 3'd2);
    queue_transfer(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd0);
    queue_transfer(1'b0, REG_TARGET_PHASE, 32'h0, 3'd2);
    queue_transfer(1'b1, REG_TRACK_KT, 32'h0000_3333, 3'd2);
    queue_transfer(1'b0, REG_TRACK_KT, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_ID, 32'h0, 3'd2);
    queue_transfer(1'b0, REG_IRQ_ENABLE, 32'h0, 3'd2);
    bus_run();
    if (transfers[0].error || transfers[1].error || transfers[2].error || !transfers[3].error
        || transfers[4].error || transfers[5].error || transfers[6].error || transfers[7].error) begin
      fail("responses of the back-to-back burst");
    end
    if (transfers[2].rdata != 32'h1111 || transfers[4].rdata != 32'h2222 || transfers[7].rdata != ID_VALUE
        || transfers[8].rdata != 32'h0) begin
      fail($sformatf("back-to-back reads %h %h %h %h", transfers[2].rdata, transfers[4].rdata,
                     transfers[7].rdata, transfers[8].rdata));
    end
    if (transfers[6].rdata != 32'h3333 && transfers[6].rdata != 32'h1111) begin
      fail($sformatf("read right after a write returns %h, neither old nor new", transfers[6].rdata));
    end else begin
      note($sformatf("read right after a write to the same register returns the %s value",
                     transfers[6].rdata == 32'h3333 ? "new" : "old"));
    end
    bus_release();
    static_written(REG_TRACK_KT, 32'h3333);
    static_written(REG_TARGET_PHASE, 32'h2222);

    // Only an address phase with hsel, a transfer type and hready counts
    bus_acquire();
    @(posedge hclk);
    #1;
    hready_forced = 1'b1;
    hready_value = 1'b0;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    haddr = REG_IRQ_ENABLE;
    repeat (3) @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h1;
    hready_value = 1'b1;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b01;
    haddr = REG_IRQ_ENABLE;
    @(posedge hclk);
    #1;
    htrans = 2'b00;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b10;
    @(posedge hclk);
    #1;
    htrans = 2'b00;
    hready_forced = 1'b0;
    @(posedge hclk);
    bus_release();
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after address phases that do not count");

    // A write held by another slave's wait states is taken once hready rises
    bus_acquire();
    @(posedge hclk);
    #1;
    hready_forced = 1'b1;
    hready_value = 1'b0;
    hsel = 1'b1;
    htrans = 2'b11;
    hwrite = 1'b1;
    haddr = REG_IRQ_ENABLE;
    repeat (2) @(posedge hclk);
    #1;
    hready_value = 1'b1;
    @(posedge hclk);
    #1;
    hready_forced = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h1;
    @(posedge hclk);
    #1;
    bus_release();
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE after a write behind wait states");

    // Enable, disable and a static write, each back to back, at every phase
    for (int phase = 0; phase < 14; phase++) begin
      stop_hclk(real'(phase) * 0.97 + 0.3);
      static_lock_sequence(phase);
    end

    // PENDING while the core is stopped
    pending_sequence();

    // PENDING when ACTIVE rises again after it cleared
    pending_active_sequence();
    final_ahb_checks();

    // Scan mode last, followed by a power-on reset
    scan_sequence();
  endtask

  logic [11:0] unmapped_addresses [0:7] = '{12'h014, 12'h01C, 12'h044, 12'h07C, 12'h11C, 12'h12C, 12'h140,
                                            12'hFFC};

  task automatic static_lock_sequence(input int phase);
    logic [31:0] data;
    int          attempts;
    bit          error;
    bit          saw_active;
    logic [31:0] value;

    value = 32'(phase + 1);
    bus_acquire();
    transfer_count = 0;
    queue_transfer(1'b1, REG_CTRL, CTRL_ENABLE, 3'd2);
    queue_transfer(1'b1, REG_CTRL, 32'h0, 3'd2);
    queue_transfer(1'b1, REG_TRACK_KT, 32'h8000 | value, 3'd2);
    queue_transfer(1'b0, REG_STATUS, 32'h0, 3'd2);
    // COEF words next to the last tap, while locked
    queue_transfer(1'b1, REG_COEF + 12'(4 * taps), 32'h0000_5A5A, 3'd2);
    queue_transfer(1'b1, REG_COEF + 12'(4 * (taps - 1)), 32'h0000_5A5A, 3'd2);
    queue_transfer(1'b1, REG_COEF + 12'd124, 32'h0000_5A5A, 3'd2);
    queue_transfer(1'b0, REG_COEF + 12'(4 * taps), 32'h0, 3'd2);
    bus_run();
    bus_release();
    if (transfers[0].error || transfers[1].error) begin
      fail("enable or disable write got ERROR");
    end
    if (transfers[4].error || !transfers[5].error || transfers[6].error || transfers[7].rdata != 32'h0) begin
      fail($sformatf("locked writes around the last tap: COEF[%0d] %s, COEF[%0d] %s, COEF[31] %s, COEF[%0d] reads %h",
                     taps, transfers[4].error ? "ERROR" : "OKAY", taps - 1, transfers[5].error ? "ERROR" : "OKAY",
                     transfers[6].error ? "ERROR" : "OKAY", taps, transfers[7].rdata));
    end
    if (!transfers[2].error) begin
      fail($sformatf("static write right after enable and disable got OKAY at phase %0d", phase));
    end
    if (!transfers[3].rdata[STATUS_PENDING]) begin
      fail($sformatf("STATUS %h: PENDING low right after enable and disable", transfers[3].rdata));
    end

    // Static writes stay locked until the core has gone active and idle
    attempts = 0;
    saw_active = 1'b0;
    error = 1'b1;
    while (error && attempts < 60) begin
      reg_read(REG_STATUS, data);
      if (data[STATUS_ACTIVE]) begin
        saw_active = 1'b1;
      end
      reg_access(1'b1, REG_TRACK_KT, value, 3'd2, data, error);
      attempts = attempts + 1;
      if (error) begin
        reg_check(REG_TRACK_KT, 32'hFFFF_FFFF, static_values[5], "TRACK_KT after a locked write");
      end else begin
        static_written(REG_TRACK_KT, value);
      end
    end
    reg_read(REG_STATUS, data);
    if (error) begin
      fail($sformatf("static writes still locked after %0d attempts (STATUS %h)", attempts, data));
    end
    if (data[2:0] != 3'b000) begin
      fail($sformatf("STATUS %h after the lock opened", data));
    end
    reg_check(REG_TRACK_KT, 32'hFFFF_FFFF, value, "TRACK_KT after the lock opened");
    if (phase == 0) begin
      note($sformatf("static lock opened after %0d attempts, active seen %0d", attempts, saw_active));
    end
  endtask

  task automatic pending_sequence();
    logic [31:0] data;
    bit          error;
    int          attempts;

    core_stop_request(2000);
    bus_acquire();
    transfer_count = 0;
    queue_transfer(1'b1, REG_CTRL, CTRL_ENABLE, 3'd2);
    queue_transfer(1'b1, REG_CTRL, 32'h0, 3'd2);
    queue_transfer(1'b1, REG_TRACK_KT, 32'h0000_00AA, 3'd2);
    queue_transfer(1'b0, REG_STATUS, 32'h0, 3'd2);
    bus_run();
    bus_release();
    if (!transfers[2].error) begin
      fail("static write with the core stopped got OKAY");
    end
    if (transfers[3].rdata[2:0] != 3'b110) begin
      fail($sformatf("STATUS %h with the core stopped after enable and disable, expected PENDING and ENABLE_TO_CORE",
                     transfers[3].rdata));
    end
    wait_core(1500);
    reg_check(REG_STATUS, 32'h7, 32'h6, "STATUS while the core stays stopped");
    reg_write_locked(REG_TRACK_KT, 32'h0000_00AB, 1'b1);
    reg_check(REG_TRACK_KT, 32'hFFFF_FFFF, static_values[5], "TRACK_KT while locked");
    core_stop_release();

    attempts = 0;
    error = 1'b1;
    while (error && attempts < 60) begin
      reg_access(1'b1, REG_TRACK_KT, 32'h0000_00AC, 3'd2, data, error);
      attempts = attempts + 1;
    end
    if (error) begin
      fail("static writes still locked after the core restarted");
    end else begin
      static_written(REG_TRACK_KT, 32'h0000_00AC);
      note($sformatf("static lock opened %0d attempts after the core restart", attempts));
    end
    reg_check(REG_STATUS, 32'h7, 32'h0, "STATUS after the pending case");
  endtask

  // The core takes a chirp event just before its enable falls, so ACTIVE
  // falls with the enable, PENDING clears, and ACTIVE rises again when the
  // few samples still accepted open the chirp's window. PENDING must stay
  // clear. The CTRL write ends in the core cycle after the event's
  // synchronizer has taken the toggle, and each attempt costs a chirp.
  localparam int PENDING_READS = 40;

  task automatic pending_active_sequence();
    real    next_start;
    real    first_core_edge;
    bit     cleared;
    bit     reached;
    logic [31:0] status;

    for (int index = 0; index < 256; index++) begin
      tone_table[index] = tone_sample(index);
    end
    start_stream();
    wait_chirps(chirp_count + 1);
    reached = 1'b0;
    for (int attempt = 0; attempt < 3 && !reached; attempt++) begin
      next_start = chirp_start_ns + real'(CHIRP_REF_CYCLES) * ref_period;
      #(next_start - 3000.0 - $realtime);
      reg_write(REG_CTRL, CTRL_ENABLE);
      #(next_start - 400.0 - $realtime);
      bus_acquire();
      @(posedge clk_core);
      first_core_edge = core_edge_ns + $ceil((next_start - core_edge_ns) / core_period + 0.01) * core_period;
      align_write_end(first_core_edge + (real'(attempt) + 1.5) * core_period);
      transfer_count = 0;
      queue_transfer(1'b1, REG_CTRL, 32'h0, 3'd2);
      for (int index = 0; index < PENDING_READS; index++) begin
        queue_transfer(1'b0, REG_STATUS, 32'h0, 3'd2);
      end
      bus_run();
      bus_release();

      // Once PENDING reads clear it stays clear without an ENABLE write
      cleared = 1'b0;
      for (int index = 1; index <= PENDING_READS; index++) begin
        status = transfers[index].rdata;
        if (cleared && status[STATUS_ACTIVE]) begin
          reached = 1'b1;
        end
        if (cleared && status[STATUS_PENDING]) begin
          fail($sformatf("STATUS %h: PENDING set again after it cleared, with no ENABLE write", status));
        end
        if (!status[STATUS_PENDING]) begin
          cleared = 1'b1;
        end
      end
      note($sformatf("enable dropped at a chirp event: ACTIVE %s after PENDING cleared",
                     reached ? "rose again" : "stayed low"));
    end
    if (!reached) begin
      fail("ACTIVE never rose again after PENDING cleared");
    end

    // The window's first decimated output can reach the frame buffer after
    // the abandon. It must open no window, so ACTIVE falls on its own and
    // static writes are accepted again, with no core reset.
    status = 32'h7;
    for (int index = 0; index < 50 && status[2:0] != 3'b000; index++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_PENDING] || status[STATUS_ENABLE_TO_CORE]) begin
        fail($sformatf("STATUS %h while the abandoned window closes", status));
      end
    end
    if (status[2:0] != 3'b000) begin
      fail($sformatf("STATUS %h: ACTIVE stays high after the enable dropped at a chirp event", status));
    end
    reg_write_locked(REG_TRACK_KT, static_values[5], 1'b0);
  endtask

  task automatic final_ahb_checks();
    check_static_registers("at the end");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL at the end");
  endtask

  // --------------------------------------------------------------------------
  // Scan mode
  // --------------------------------------------------------------------------

  task automatic check_scan_out(input logic [15:0] pattern, input logic [15:0] expected);
    scan_in = pattern;
    #2;
    if (scan_out !== expected) begin
      fail($sformatf("scan_out %h with scan_in %h and scan_mode %b, expected %h", scan_out, pattern, scan_mode,
                     expected));
    end
  endtask

  // Functional clocks held and shift off, so the slave and the stop
  // controller run on scan_clk and every reset follows rst_n. The mux
  // switch happens under reset because it can cut a clock pulse short.
  task automatic scan_sequence();
    logic [15:0] pattern;
    int          edges;

    // Enter scan mode
    bus_acquire();
    monitor_on = 1'b0;
    hclk_running = 1'b0;
    core_clock_running = 1'b0;
    #100;
    rst_n = 1'b0;
    #20;
    scan_en = 1'b0;
    scan_mode = 1'b1;
    scan_running = 1'b1;
    repeat (3) @(negedge scan_clk);
    #5;
    rst_n = 1'b1;
    bus_on_scan = 1'b1;
    bus_release();
    note("scan mode entered with hclk and clk_core held");

    // Slave on scan_clk
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in scan mode");
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset in scan mode");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE written in scan mode");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE cleared in scan mode");
    reg_write(REG_TRACK_KT, 32'h0000_A5C3);
    reg_check(REG_TRACK_KT, 32'hFFFF_FFFF, 32'h0000_A5C3, "TRACK_KT written in scan mode");

    // Stop controller on scan_clk
    pm_stop_req = 1'b1;
    edges = 0;
    while (pm_stop_ack !== 1'b1 && edges < 20) begin
      @(posedge scan_clk);
      edges = edges + 1;
    end
    if (pm_stop_ack !== 1'b1) begin
      fail("pm_stop_ack not raised within 20 scan_clk cycles in scan mode");
    end else begin
      note($sformatf("scan mode: pm_stop_ack rose %0d scan_clk cycles after the request", edges));
    end
    #5;
    pm_stop_req = 1'b0;
    edges = 0;
    while (pm_stop_ack !== 1'b0 && edges < 20) begin
      @(posedge scan_clk);
      edges = edges + 1;
    end
    if (pm_stop_ack !== 1'b0) begin
      fail("pm_stop_ack still high 20 scan_clk cycles after the request fell in scan mode");
    end

    // In shift (scan_en 1) each scan_out follows its scan_in through its
    // chain. Chain lengths are not known here, so a pattern held for 512
    // scan_clk cycles, longer than any chain, must come out whole; then its
    // complement, so that every bit is seen at 0 and at 1.
    scan_en = 1'b1;
    pattern = 16'hA5C3;
    for (int phase = 0; phase < 2; phase++) begin
      scan_in = pattern;
      repeat (512) @(negedge scan_clk);
      if (scan_out !== pattern) begin
        fail($sformatf("scan_out %h after 512 shift cycles of scan_in %h", scan_out, pattern));
      end
      pattern = ~pattern;
    end
    scan_en = 1'b0;
    bus_acquire();
    rst_n = 1'b0;
    #20;
    scan_mode = 1'b0;
    for (int index = 0; index < 16; index++) begin
      pattern = 16'h0001 << index;
      check_scan_out(pattern, 16'h0000);
      check_scan_out(~pattern, 16'h0000);
    end
    scan_in = '0;

    // Back to functional clocks through a full power-on reset
    @(negedge scan_clk);
    scan_running = 1'b0;
    bus_on_scan = 1'b0;
    hclk_running = 1'b1;
    core_clock_running = 1'b1;
    #100;
    bus_release();
    pulse_reset(200.0);
    wait_hclk(4);
    monitor_on = 1'b1;
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after scan mode");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after scan mode");
    reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after scan mode");
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after scan mode");
    static_defaults();
    check_static_registers("after scan mode");
  endtask

  // --------------------------------------------------------------------------
  // Test: review cases on stops
  // --------------------------------------------------------------------------

  // R1: core stop requested with hclk stopped and a result waiting for it.
  // R2: a core stop across a chirp start.
  task automatic test_review_stop();
    longint post_delay;
    int     result_chirp;
    longint hclk_edges;

    allow_dropped = 1'b1;
    tone_start(1'b0);
    wait_results(1, 30000);
    result_chirp = int'(last_result_chirp);
    post_delay = results[0].arrival_cycle - chirps[result_chirp].core_cycle;

    // R1: hclk stops before the next post, then the core stop
    wait_chirps(result_chirp + 2);
    wait_until_core(chirps[result_chirp + 1].core_cycle + post_delay - 60);
    bus_acquire();
    hclk_running = 1'b0;
    wait_core(200);
    note("core stop with hclk stopped and a result posted");
    expect_miss(core_cycle);
    stop_position = presented;
    hclk_edges = hclk_cycle;
    core_stop_request(12000);
    if (hclk_cycle != hclk_edges) begin
      fail("hclk ran before pm_stop_ack rose");
    end
    wait_core(longint'(random_range(100, 600)));
    core_stop_release();
    mark_boundary(1'b0, 1'b0, presented - stop_position, 4, 12);
    wait_core(longint'(random_range(50, 300)));
    hclk_running = 1'b1;
    hclk_stop_count = hclk_stop_count + 1;
    bus_release();
    wait_results(2, 400);
    if (results.size() >= 2 && !chirps[result_chirp + 1].matched) begin
      fail("the result posted while hclk was stopped did not arrive");
    end

    // R2: the core stop spans the start of a chirp; it and the chirp whose
    // window R1 abandoned are missed
    wait_until_core(next_chirp_cycle(1) - longint'(random_range(200, 1000)));
    stop_position = presented;
    core_stop_request(12000);
    wait_chirps(chirp_count + 1);
    expect_miss(chirps[chirps.size() - 1].core_cycle);
    wait_core(longint'(random_range(50, 800)));
    core_stop_release();
    mark_boundary(1'b0, 1'b0, presented - stop_position, 4, 12);
    wait_results(3, 26000);
    final_checks();
  endtask

  // R2 and the missing sample: one missing converter sample and a converter
  // clock stop, each inside a window, each costing that chirp and no more;
  // then a long hclk stop
  task automatic test_review_window();
    int result_chirp;

    tone_start(1'b0);
    wait_results(1, 30000);
    result_chirp = int'(last_result_chirp);

    // The window of the chirp after the first result is still open
    wait_until_core(chirps[result_chirp + 1].core_cycle + longint'(random_range(3800, 5800)));
    note("one converter sample missing");
    @(posedge clk_adc);
    skip_next = 1'b1;
    expect_miss(core_cycle);
    mark_boundary(1'b0, 1'b0, 1, 0, 0);

    wait_chirps(result_chirp + 3);
    wait_core(longint'(random_range(500, 5500)));
    note("converter clock stop inside a window");
    expect_miss(core_cycle);
    stop_adc(real'(random_range(100, 1200)));

    wait_results(2, 26000);
    if (results.size() >= 2 && !chirps[result_chirp + 3].matched) begin
      fail("the chirp after the abandoned windows gave no result");
    end
    overrun_sequence();
    final_checks();
  endtask

  // hclk stops for 35 chirp intervals: the first result waits in the
  // handshake and the others are lost and counted, so the overrun count
  // passes 32
  localparam int OVERRUN_CHIRPS = 35;

  task automatic overrun_sequence();
    int results_before;
    allow_overrun = 1'b1;
    results_before = results.size();
    bus_acquire();
    hclk_running = 1'b0;
    note($sformatf("hclk stops for %0d chirp intervals", OVERRUN_CHIRPS));
    wait_chirps(chirp_count + OVERRUN_CHIRPS);
    hclk_running = 1'b1;
    hclk_stop_count = hclk_stop_count + 1;
    bus_release();
    wait_results(results_before + 2, 20000);
    if (largest_overrun < 32) begin
      fail($sformatf("overrun count reached only %0d with hclk stopped", largest_overrun));
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    real period_option;
    real watchdog_ns;
    real adc_start;
    real ref_start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    large_step = $test$plusargs("large_step");
    void'($value$plusargs("cut_lead=%d", cut_lead));
    void'($value$plusargs("cut_reads=%d", cut_reads));
    void'($value$plusargs("sweep_start=%d", sweep_start));
    if ($value$plusargs("period_ns=%f", period_option)) begin
      core_period = period_option;
    end
    if (case_name == "") begin
      case_name = test_name;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    void'(random_next());
    if (test_name == "adc_2to1" || test_name == "buffer_miss") begin
      adc_period = 2.0 * core_period;
    end
    watchdog_ns = 800000.0;
    if (test_name == "reset_sweep") begin
      watchdog_ns = 3400000.0;
    end else if (test_name == "review_window") begin
      watchdog_ns = 4600000.0;
    end else if (test_name == "resets") begin
      watchdog_ns = 2200000.0;
    end else if (test_name == "stop_restart") begin
      watchdog_ns = 1400000.0;
    end else if (test_name == "reset_min") begin
      watchdog_ns = 1600000.0;
    end else if (test_name == "ahb") begin
      watchdog_ns = 600000.0;
    end else if (test_name == "buffer_miss") begin
      watchdog_ns = 1500000.0;
    end
    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));

    // Case runs take the phases that the vectors assume
    if (test_name == "workload" || test_name == "fullscale") begin
      adc_start = 27.0;
      ref_start = 0.0;
      rst_n = 1'b0;
    end else begin
      adc_start = real'(random_range(0, 3000)) / 100.0;
      ref_start = real'(random_range(0, 2000)) / 100.0;
    end
    fork
      run_clock_core(real'(random_range(0, 1000)) / 100.0);
      run_clock_adc(adc_start);
      run_clock_hclk(real'(random_range(0, 1500)) / 100.0);
      run_clock_ref(ref_start);
      run_clock_scan();
      result_loop();
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     test_workload(5);
      "fullscale":    test_workload(2);
      "stop_restart": test_stop_restart();
      "resets":       test_resets();
      "reset_min":    test_reset_min();
      "reset_sweep":  test_reset_sweep();
      "ahb":          test_ahb();
      "adc_2to1":     test_adc_2to1();
      "buffer_miss":  test_buffer_miss();
      "review_stop":  test_review_stop();
      "review_window": test_review_window();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
