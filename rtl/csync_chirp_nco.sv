// ----------------------------------------------------------------------------
// csync_chirp_nco.sv    Chirp replica phase ramp and quadrature table
// ----------------------------------------------------------------------------

module csync_chirp_nco
  import csync_pkg::*;
  import csync_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  rate,
  input  logic         chirp_event,
  input  logic [1:0]   event_id,
  input  replica_set_t replica_set,
  input  logic         replica_clear,
  input  logic         replica_load_next,
  output logic         replica_ready,
  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic [3:0]   sample_offset,
  input  logic [11:0]  sample_i0,
  input  logic [11:0]  sample_q0,
  input  logic [11:0]  sample_i1,
  input  logic [11:0]  sample_q1,
  output logic         nco_valid,
  output logic         nco_first,
  output logic [11:0]  nco_cos,
  output logic [11:0]  nco_sin,
  output logic [11:0]  nco_i0,
  output logic [11:0]  nco_q0,
  output logic [11:0]  nco_i1,
  output logic [11:0]  nco_q1
);

  // Words of a replica set as held here. The fine corrections are taken off
  // the start phase and frequency when the set is loaded.
  typedef struct packed {
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [31:0] phase_per_sample;
    logic [31:0] rate_per_sample;
  } ramp_set_t;

  function automatic logic [11:0] sine_entry(input logic [7:0] index);
    return SINE_TABLE[12*index +: 12];
  endfunction

  // Two offset bits times a per-sample word, from bit position LOW upward
  function automatic logic [31:0] advance(input logic [1:0] offset, input logic [31:0] value, input int low);
    logic [31:0] sum;
    sum = '0;
    for (int b = 0; b < 2; b++) begin
      if (offset[b]) begin
        sum = sum + (value << (low + b));
      end
    end
    return sum;
  endfunction

  // --------------------------------------------------------------------------
  // Replica sets
  // --------------------------------------------------------------------------

  ramp_set_t   loaded_set;
  ramp_set_t   current_set;
  ramp_set_t   next_set;
  logic [1:0]  current_id;
  logic [1:0]  next_id;
  logic        current_valid;
  logic        next_valid;
  logic        take_next;
  logic        keep_current;
  logic        current_clk;
  logic        next_clk;

  assign loaded_set.phase            = {replica_set.phase, 16'h0000} - replica_set.fine_phase;
  assign loaded_set.frequency        = replica_set.frequency - replica_set.fine_frequency;
  assign loaded_set.phase_per_sample = replica_set.phase_per_cycle;
  assign loaded_set.rate_per_sample  = replica_set.rate_per_cycle;

  // Each chirp event names the words that chirp control applied. A chirp
  // whose words match neither set gets no replica and is not captured.
  assign take_next     = chirp_event & next_valid & (event_id == next_id);
  assign keep_current  = chirp_event & current_valid & (event_id == current_id);
  assign replica_ready = (take_next | keep_current) & ~replica_clear;

  csync_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take_next),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_set <= '0;
      current_id  <= '0;
    end else begin
      current_set <= next_set;
      current_id  <= next_id;
    end
  end

  csync_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (replica_load_next),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_set <= '0;
      next_id  <= '0;
    end else begin
      next_set <= loaded_set;
      next_id  <= replica_set.id;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else if (replica_clear) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      if (chirp_event) begin
        current_valid <= replica_ready;
      end
      if (replica_load_next) begin
        next_valid <= 1'b1;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  // A sample is taken in its sample_valid cycle (start), the offset advance is
  // finished one cycle later (finish) and the table is read and the ramp
  // stepped one cycle after that (step). The offset advance is split over two
  // cycles because a six-operand 32-bit sum does not fit one cycle at the slow
  // corner. Both halves read the current set, which cannot change then because
  // the chirp event comes before the chirp's first sample.
  logic       start;
  logic       finish;
  logic       step;
  logic       sample_q;
  logic       first_q;
  logic       step_first;
  logic [1:0] offset_high;

  assign start  = sample_valid & sample_first;
  assign finish = sample_q & first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q    <= 1'b0;
      first_q     <= 1'b0;
      step        <= 1'b0;
      step_first  <= 1'b0;
      nco_valid   <= 1'b0;
      nco_first   <= 1'b0;
      offset_high <= '0;
    end else begin
      sample_q   <= sample_valid;
      first_q    <= sample_first;
      step       <= sample_q;
      step_first <= finish;
      nco_valid  <= step;
      nco_first  <= step & step_first;
      if (start) begin
        offset_high <= sample_offset[3:2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase and frequency ramp
  // --------------------------------------------------------------------------

  logic        ramp_clk;
  logic [31:0] phase;
  logic [31:0] frequency;
  logic [31:0] phase_addend;
  logic [31:0] frequency_addend;

  // Low offset bits at the start, high bits in the finish cycle
  assign phase_addend     = finish ? advance(offset_high, current_set.phase_per_sample, 2) : frequency;
  assign frequency_addend = finish ? advance(offset_high, current_set.rate_per_sample, 2) : rate;

  csync_clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (start | finish | step),
    .test_enable (scan_en),
    .gclk        (ramp_clk)
  );

  always_ff @(posedge ramp_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= '0;
      frequency <= '0;
    end else if (start) begin
      phase     <= current_set.phase + advance(sample_offset[1:0], current_set.phase_per_sample, 0);
      frequency <= current_set.frequency + advance(sample_offset[1:0], current_set.rate_per_sample, 0);
    end else begin
      phase     <= phase + phase_addend;
      frequency <= frequency + frequency_addend;
    end
  end

  // --------------------------------------------------------------------------
  // Sample registers
  // --------------------------------------------------------------------------

  // The second stage holds a sample from its step until the next step, two
  // cycles at least, so the mixer can read channel 1 a cycle after nco_valid.
  logic        sample_clk;
  logic        output_clk;
  logic [11:0] held_i0;
  logic [11:0] held_q0;
  logic [11:0] held_i1;
  logic [11:0] held_q1;

  csync_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i0 <= '0;
      held_q0 <= '0;
      held_i1 <= '0;
      held_q1 <= '0;
    end else begin
      held_i0 <= sample_i0;
      held_q0 <= sample_q0;
      held_i1 <= sample_i1;
      held_q1 <= sample_q1;
    end
  end

  csync_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // --------------------------------------------------------------------------
  // Quadrature lookup
  // --------------------------------------------------------------------------

  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [11:0] rising;
  logic [11:0] falling;
  logic [11:0] sine_magnitude;
  logic [11:0] cosine_magnitude;

  assign quadrant = phase[31:30];
  assign index    = phase[29:22];
  assign rising   = sine_entry(index);
  assign falling  = sine_entry(~index);

  assign sine_magnitude   = quadrant[0] ? falling : rising;
  assign cosine_magnitude = quadrant[0] ? rising : falling;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_sin <= '0;
      nco_cos <= '0;
      nco_i0  <= '0;
      nco_q0  <= '0;
      nco_i1  <= '0;
      nco_q1  <= '0;
    end else begin
      nco_sin <= quadrant[1] ? -sine_magnitude : sine_magnitude;
      nco_cos <= (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;
      nco_i0  <= held_i0;
      nco_q0  <= held_q0;
      nco_i1  <= held_i1;
      nco_q1  <= held_q1;
    end
  end

endmodule
