package phy_sim_pkg;

  // fifo depth, and the space left at which ready falls
  localparam int FIFO_DEPTH = 16;
  localparam int SPACE_LOW = 6;

  // words taken at the pins, oldest first, with the number of the rising edge that took each; the testbench
  // pops them
  logic [31:0] received[$];
  realtime received_time[$];
  longint unsigned received_edge[$];
  longint unsigned words_taken = 0;
  longint unsigned phy_edges = 0;

  // ready as the top registers it at the latest edge, which is ready in the cycle before
  bit ready_sampled = 1'b1;

  // drain control: one word every drain_period cycles unless stalled
  bit stall = 1'b0;
  int unsigned drain_period = 1;

  // level driven on the lock pin
  bit lock_level = 1'b1;

  // stop rule: words taken while ready is low, per fall of ready
  int unsigned ready_falls = 0;
  int unsigned words_after_fall = 0;
  int unsigned most_words_after_fall = 0;
  int unsigned after_fall_counts[$];
  realtime last_fall_time = 0;
  longint unsigned words_at_last_fall = 0;
  int unsigned overflows = 0;
  int unsigned fifo_words = 0;

  function automatic void clear_counters();
    after_fall_counts.delete();
    ready_falls = 0;
    words_after_fall = 0;
    most_words_after_fall = 0;
    overflows = 0;
  endfunction

endpackage
