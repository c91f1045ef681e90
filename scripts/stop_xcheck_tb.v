// ----------------------------------------------------------------------------
// stop_xcheck_tb.v    Unknown outputs across clock stops and restarts
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module stop_xcheck_tb;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  reg         clk_core = 1'b0;
  reg         rst_n = 1'b0;
  reg         pm_stop_req = 1'b0;
  wire        pm_stop_ack;
  reg         clk_adc = 1'b0;
  reg         adc_valid = 1'b0;
  reg  [11:0] adc_i0 = 12'h0;
  reg  [11:0] adc_q0 = 12'h0;
  reg  [11:0] adc_i1 = 12'h0;
  reg  [11:0] adc_q1 = 12'h0;
  reg         clk_ref = 1'b0;
  wire        chirp_start;
  wire [7:0]  chirp_fine;
  wire [31:0] chirp_freq;
  wire [15:0] chirp_phase;
  reg         hclk = 1'b0;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'h0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [2:0]  hburst = 3'd0;
  reg  [3:0]  hprot = 4'b0011;
  reg         hmastlock = 1'b0;
  wire        hready;
  reg  [31:0] hwdata = 32'h0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  reg         scan_clk = 1'b0;
  reg         scan_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

  // Only slave on the bus; an unknown ready is seen at the output, not fed back
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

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
  // Clocks
  // --------------------------------------------------------------------------

  integer seed = 1;

  // A stopped clock holds the level of its last edge, high or low, and its
  // first edge after the restart comes at the restart instant.
  reg  adc_run = 1'b1;
  reg  hclk_run = 1'b1;
  real adc_edge = 0.0;
  real hclk_edge = 0.0;

  initial begin
    #1.0;
    forever #6.6665 clk_core = ~clk_core;
  end

  initial begin
    #7.0;
    forever begin
      #20.0;
      if (!adc_run) begin
        wait (adc_run);
      end
      clk_adc = ~clk_adc;
      adc_edge = $realtime;
    end
  end

  initial begin
    #3.0;
    forever begin
      #10.0;
      if (!hclk_run) begin
        wait (hclk_run);
      end
      hclk = ~hclk;
      hclk_edge = $realtime;
    end
  end

  initial begin
    #12.5;
    forever #12.5 clk_ref = ~clk_ref;
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  localparam PORTS = 10;

  reg     checking = 1'b0;
  reg     stopping = 1'b0;
  integer edges = 0;
  integer stop_edges = 0;
  integer unknown_edges = 0;
  integer reported = 0;
  integer wrong_values = 0;
  integer unknown_count [0:PORTS-1];
  real    first_unknown [0:PORTS-1];
  integer port;

  function [8*12-1:0] port_name(input integer index);
    case (index)
      0:       port_name = "pm_stop_ack";
      1:       port_name = "hreadyout";
      2:       port_name = "hresp";
      3:       port_name = "irq";
      4:       port_name = "chirp_start";
      5:       port_name = "scan_out";
      6:       port_name = "hrdata";
      7:       port_name = "chirp_fine";
      8:       port_name = "chirp_freq";
      default: port_name = "chirp_phase";
    endcase
  endfunction

  // A reduction XOR is unknown when any bit is X or Z
  function port_unknown(input integer index);
    case (index)
      0:       port_unknown = (^pm_stop_ack) === 1'bx;
      1:       port_unknown = (^hreadyout) === 1'bx;
      2:       port_unknown = (^hresp) === 1'bx;
      3:       port_unknown = (^irq) === 1'bx;
      4:       port_unknown = (^chirp_start) === 1'bx;
      5:       port_unknown = (^scan_out) === 1'bx;
      6:       port_unknown = (^hrdata) === 1'bx;
      7:       port_unknown = (^chirp_fine) === 1'bx;
      8:       port_unknown = (^chirp_freq) === 1'bx;
      default: port_unknown = (^chirp_phase) === 1'bx;
    endcase
  endfunction

  task check_outputs;
    reg any;
    begin
      any = 1'b0;
      edges = edges + 1;
      if (stopping) begin
        stop_edges = stop_edges + 1;
      end
      for (port = 0; port < PORTS; port = port + 1) begin
        if (port_unknown(port)) begin
          any = 1'b1;
          if (unknown_count[port] == 0) begin
            first_unknown[port] = $realtime;
          end
          unknown_count[port] = unknown_count[port] + 1;
          if (reported < 20) begin
            reported = reported + 1;
            $display("FAIL stop_xcheck: %0s unknown at %0.3f ns", port_name(port), $realtime);
          end
        end
      end
      if (any) begin
        unknown_edges = unknown_edges + 1;
      end
      if (scan_out !== 16'h0000 && (^scan_out) !== 1'bx) begin
        wrong_values = wrong_values + 1;
        $display("FAIL stop_xcheck: scan_out %h with scan_mode low at %0.3f ns", scan_out, $realtime);
      end
    end
  endtask

  // A stopped clock gives no edges, so only the running ones sample
  always @(posedge clk_core or negedge clk_core or posedge clk_adc or negedge clk_adc
           or posedge hclk or negedge hclk or posedge clk_ref or negedge clk_ref) begin
    if (checking) begin
      check_outputs;
    end
  end

  integer chirp_starts = 0;

  always @(posedge clk_ref) begin
    if (checking && chirp_start === 1'b1) begin
      chirp_starts = chirp_starts + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Converter stream
  // --------------------------------------------------------------------------

  reg     stream_on = 1'b0;
  integer offered = 0;

  // A missing sample would abandon the window, so every slot is filled
  always @(posedge clk_adc) begin
    #5.0;
    if (stream_on) begin
      adc_i0 = $random(seed);
      adc_q0 = $random(seed);
      adc_i1 = $random(seed);
      adc_q1 = $random(seed);
      adc_valid = 1'b1;
      offered = offered + 1;
    end else begin
      adc_valid = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------

  reg     bus_busy = 1'b0;
  integer reads = 0;
  integer writes = 0;

  task bus_take;
    begin
      while (bus_busy) begin
        #3.0;
      end
      bus_busy = 1'b1;
    end
  endtask

  // An hclk stop in mid-transfer freezes the bus with its clock
  task ahb_transfer(input write, input [11:0] address, input [31:0] wdata, output [31:0] rdata);
    begin
      @(posedge hclk);
      #1.0;
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      hsize = 3'd2;
      @(posedge hclk);
      #1.0;
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'h0;
      hwrite = 1'b0;
      hwdata = write ? wdata : 32'h0;
      @(negedge hclk);
      rdata = hrdata;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        wrong_values = wrong_values + 1;
        $display("FAIL stop_xcheck: access to %h answered hreadyout %b hresp %b at %0.3f ns", address,
                 hreadyout, hresp, $realtime);
      end
      if (write) begin
        writes = writes + 1;
      end else begin
        reads = reads + 1;
        if ((^rdata) === 1'bx) begin
          wrong_values = wrong_values + 1;
          $display("FAIL stop_xcheck: read of %h returned %h at %0.3f ns", address, rdata, $realtime);
        end
      end
    end
  endtask

  task ahb_write(input [11:0] address, input [31:0] data);
    reg [31:0] ignored;
    begin
      bus_take;
      ahb_transfer(1'b1, address, data, ignored);
      bus_busy = 1'b0;
    end
  endtask

  task ahb_read(input [11:0] address, output [31:0] data);
    begin
      bus_take;
      ahb_transfer(1'b0, address, 32'h0, data);
      bus_busy = 1'b0;
    end
  endtask

  // Registers and results polled through the run, the interrupt cleared
  reg polling = 1'b0;

  initial begin : poll
    reg [31:0] data;
    integer    word;
    wait (polling);
    while (polling) begin
      for (word = 0; word < 5 && polling; word = word + 1) begin
        ahb_read(word * 4, data);
      end
      for (word = 64; word < 80 && polling; word = word + 1) begin
        ahb_read(word * 4, data);
      end
      if (irq === 1'b1 && polling) begin
        ahb_write(12'h00C, 32'h1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stops
  // --------------------------------------------------------------------------

  integer adc_stops = 0;
  integer hclk_stops = 0;
  integer core_stops = 0;
  integer aborted_stops = 0;
  integer active_stops = 0;
  integer hang = 0;

  function real random_ns(input integer low, input integer high);
    begin
      random_ns = low + ($random(seed) & 32'h7FFF_FFFF) % (high - low + 1) + (($random(seed) & 255) % 100) / 100.0;
    end
  endfunction

  task stop_start;
    begin
      active_stops = active_stops + 1;
      stopping = 1'b1;
    end
  endtask

  task stop_end;
    begin
      active_stops = active_stops - 1;
      stopping = active_stops != 0;
    end
  endtask

  task stop_adc(input real length);
    real last;
    begin
      wait (adc_run);
      stop_start;
      adc_run = 1'b0;
      last = adc_edge;
      #(length);
      adc_run = 1'b1;
      @(clk_adc);
      adc_stops = adc_stops + 1;
      $display("[%0.1f ns] clk_adc stops for %0.1f ns, held %b", $realtime, adc_edge - last - 20.0, ~clk_adc);
      stop_end;
    end
  endtask

  task stop_hclk(input real length);
    real last;
    begin
      wait (hclk_run);
      stop_start;
      hclk_run = 1'b0;
      last = hclk_edge;
      #(length);
      hclk_run = 1'b1;
      @(hclk);
      hclk_stops = hclk_stops + 1;
      $display("[%0.1f ns] hclk stops for %0.1f ns, held %b", $realtime, hclk_edge - last - 10.0, ~hclk);
      stop_end;
    end
  endtask

  // Request at a random phase of clk_core; a request dropped after a few
  // cycles may come before or after the acknowledge
  task stop_core(input integer hold_cycles, input integer abort_cycles);
    real    phase;
    integer waited;
    begin
      stop_start;
      @(posedge clk_core);
      phase = random_ns(0, 12);
      #(phase);
      pm_stop_req = 1'b1;
      $display("[%0.1f ns] pm_stop_req rises %0.2f ns after a clk_core edge", $realtime, phase);
      waited = 0;
      if (abort_cycles > 0) begin
        repeat (abort_cycles) @(posedge clk_core);
        if (pm_stop_ack === 1'b1) begin
          $display("[%0.1f ns] acknowledge came before the request fell", $realtime);
        end else begin
          aborted_stops = aborted_stops + 1;
        end
      end else begin
        while (pm_stop_ack !== 1'b1 && waited < 12000) begin
          @(posedge clk_core);
          waited = waited + 1;
        end
        if (pm_stop_ack !== 1'b1) begin
          hang = hang + 1;
          $display("FAIL stop_xcheck: no pm_stop_ack within %0d clk_core cycles at %0.3f ns", waited, $realtime);
        end else begin
          core_stops = core_stops + 1;
          $display("[%0.1f ns] core stopped %0d cycles after the request", $realtime, waited);
        end
        repeat (hold_cycles) @(posedge clk_core);
      end
      @(posedge clk_core);
      phase = random_ns(0, 12);
      #(phase);
      pm_stop_req = 1'b0;
      $display("[%0.1f ns] pm_stop_req falls %0.2f ns after a clk_core edge", $realtime, phase);
      waited = 0;
      while (pm_stop_ack !== 1'b0 && waited < 100) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (pm_stop_ack !== 1'b0) begin
        hang = hang + 1;
        $display("FAIL stop_xcheck: pm_stop_ack still %b 100 clk_core cycles after the release", pm_stop_ack);
      end
      stop_end;
    end
  endtask

  // A negative delay would wrap to a huge one, so a late target is not waited for
  task wait_until(input real target);
    begin
      if (target > $realtime) begin
        #(target - $realtime);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer seed_given;
  real    reset_ns;
  real    check_start;
  real    run_us;
  real    release_ns;
  real    window_end_ns;

  reg full = 1'b0;

  // Converter stops before the first chirp, and in the long run also after
  // its window, which a stop inside it would abandon
  task adc_stopper;
    integer stop;
    begin
      for (stop = 0; stop < 8; stop = stop + 1) begin
        if (full && stop >= 4) begin
          wait_until(window_end_ns + 1000.0 + (stop - 4) * 12000.0 + random_ns(0, 8000));
        end else begin
          wait_until(release_ns + 8000.0 + stop * (full ? 18000.0 : 11000.0) + random_ns(0, 8000));
        end
        stop_adc(random_ns(20, 600));
      end
    end
  endtask

  task hclk_stopper;
    integer stop;
    real    spacing;
    begin
      spacing = (run_us * 1000.0 - 20000.0) / 10.0;
      for (stop = 0; stop < 10; stop = stop + 1) begin
        wait_until(release_ns + 5000.0 + stop * spacing + random_ns(0, 8000));
        stop_hclk(random_ns(30, 2000));
      end
    end
  endtask

  // Core stops: with the core idle, dropped before the acknowledge and with
  // hclk stopped as well. The short run ends with a stop over the first chirp
  // start. The long run instead requests one during the transform of the
  // first frame, so the drain holds the acknowledge until the pipeline is
  // idle, and the second chirp start falls inside that stop.
  task core_stopper;
    begin
      wait_until(release_ns + 30000.0 + random_ns(0, 5000));
      stop_core(200 + ($random(seed) & 1023), 0);
      wait_until(release_ns + 50000.0 + random_ns(0, 5000));
      stop_core(0, 1 + ($random(seed) & 3));
      wait_until(release_ns + 70000.0 + random_ns(0, 5000));
      fork
        stop_hclk(random_ns(500, 2000));
        stop_core(200 + ($random(seed) & 255), 0);
      join
      if (full) begin
        wait_until(release_ns + 195000.0 + random_ns(0, 3000));
        stop_core(400 + ($random(seed) & 511), 0);
      end else begin
        wait_until(release_ns + 98000.0 + random_ns(0, 1500));
        stop_core(200 + ($random(seed) & 511), 0);
      end
      stop_core(0, 2);
    end
  endtask

  initial begin
    for (port = 0; port < PORTS; port = port + 1) begin
      unknown_count[port] = 0;
      first_unknown[port] = 0.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    seed_given = seed;
    full = $test$plusargs("full");
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 500.0;
    end
    // The first chirp starts 100 us after release, and its frame is
    // transformed from about 186 us
    if (!$value$plusargs("run_us=%f", run_us)) begin
      run_us = full ? 265.0 : 112.0;
    end

    // Power-on reset over many cycles of every clock
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    release_ns = $realtime;
    window_end_ns = release_ns + 100000.0 + 85000.0;

    // Synchronizers release within a few cycles of the slowest clock
    #400.0;
    check_start = $realtime;
    checking = 1'b1;

    // Tracking on with the gains of the tone tests, then enable and stream
    ahb_write(12'h034, 32'd2000);
    ahb_write(12'h038, {16'd4, 16'd64});
    ahb_write(12'h03C, 32'h0040_0000);
    ahb_write(12'h040, 32'h0000_2A5F);
    ahb_write(12'h030, 32'h1);
    ahb_write(12'h010, 32'h1);
    ahb_write(12'h004, 32'h1);
    @(posedge clk_adc);
    #1.0;
    stream_on = 1'b1;
    polling = 1'b1;

    fork
      adc_stopper;
      hclk_stopper;
      core_stopper;
    join
    wait_until(release_ns + run_us * 1000.0);
    polling = 1'b0;
    while (bus_busy) begin
      #10.0;
    end
    @(posedge hclk);
    checking = 1'b0;

    // Figures and verdict
    $display("stop_xcheck: %0s run, seed %0d, rst_n released at %0.1f ns, outputs judged from %0.1f to %0.1f ns",
             full ? "long" : "short", seed_given, release_ns, check_start, $realtime);
    $display("stop_xcheck: clock stops: clk_adc %0d, hclk %0d, clk_core %0d, %0d requests dropped before the acknowledge",
             adc_stops, hclk_stops, core_stops, aborted_stops);
    $display("stop_xcheck: %0d chirp_start pulses, %0d samples offered, %0d reads, %0d writes",
             chirp_starts, offered, reads, writes);
    $display("stop_xcheck: unknown outputs: %0d at %0d checked edges", unknown_edges, edges);
    $display("stop_xcheck: %0d of the checked edges fell inside a stop", stop_edges);
    $display("FIGURE stop_unknown_outputs %0d", unknown_edges);
    $display("FIGURE stop_checked_edges %0d", edges);
    $display("FIGURE stop_edges_in_stops %0d", stop_edges);
    for (port = 0; port < PORTS; port = port + 1) begin
      if (unknown_count[port] > 0) begin
        $display("FAIL stop_xcheck: %0s unknown at %0d edges, first at %0.3f ns", port_name(port),
                 unknown_count[port], first_unknown[port]);
      end
    end
    if (adc_stops < 8 || hclk_stops < 10 || core_stops < 3 || aborted_stops < 1) begin
      $display("FAIL stop_xcheck: too few stops were made");
    end else if (edges < 10000 || stop_edges < 1000 || reads < 100 || chirp_starts < 1) begin
      $display("FAIL stop_xcheck: only %0d edges, %0d in stops, %0d reads and %0d chirp starts were checked",
               edges, stop_edges, reads, chirp_starts);
    end else if (unknown_edges == 0 && wrong_values == 0 && hang == 0) begin
      $display("PASS stop_xcheck: no output unknown at %0d edges across %0d stops",
               edges, adc_stops + hclk_stops + core_stops + aborted_stops);
    end
    $finish;
  end

endmodule
