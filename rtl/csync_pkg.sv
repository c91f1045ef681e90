// ----------------------------------------------------------------------------
// csync_pkg.sv    Shared types of the synchronizer core
// ----------------------------------------------------------------------------

package csync_pkg;

  // Replica set handed from the tracker to the NCO
  typedef struct packed {
    logic [1:0]  id;
    logic [15:0] phase;
    logic [31:0] frequency;
    logic [7:0]  fine;
    logic [31:0] phase_per_cycle;
    logic [31:0] rate_per_cycle;
    logic [31:0] fine_phase;
    logic [31:0] fine_frequency;
  } replica_set_t;

  // Words posted to chirp control
  typedef struct packed {
    logic [1:0]  id;
    logic [8:0]  step;
    logic [7:0]  fine;
    logic [31:0] frequency;
    logic [15:0] phase;
  } chirp_words_t;

  // Estimate of one channel
  typedef struct packed {
    logic [8:0]  bin;
    logic [15:0] fraction;
    logic [15:0] magnitude;
    logic [15:0] phase;
    logic [15:0] doppler;
  } estimate_t;

  // Results of one chirp, posted to the register file
  typedef struct packed {
    logic [15:0] sequence_number;
    logic [15:0] missed;
    logic [15:0] latency;
    logic [3:0]  offset;
    logic [31:0] sample_index;
    logic [15:0] dropped;
    logic [15:0] overrun;
    estimate_t   channel0;
    estimate_t   channel1;
    logic [23:0] timing;
    logic [8:0]  step;
    logic [7:0]  fine;
    logic [31:0] frequency;
    logic [31:0] phase;
  } result_bundle_t;

  // Static configuration from the register file
  typedef struct packed {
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
  } config_t;

endpackage
