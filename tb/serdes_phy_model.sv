module serdes_phy (
  input  logic        clk,
  input  logic [31:0] data,
  input  logic        valid,
  output logic        ready,
  output logic        lock,
  output logic [3:0]  lane_p,
  output logic [3:0]  lane_n
);

  import phy_sim_pkg::*;

  // a plain number in 1 ns units, because yosys reads this model as a box and cannot parse a time literal
  localparam real READY_DELAY = 3.5;

  logic [31:0] fifo[$];
  logic [31:0] serial_word = '0;
  int unsigned drain_wait = 0;
  int unsigned lane_step = 0;
  logic ready_next;

  initial begin
    ready = 1'b1;
    lane_p = 4'h0;
    lane_n = 4'hf;
  end

  assign lock = lock_level;

  // the real part clocks its registers 0.9 ns after the pin; the model samples at the edge
  always @(posedge clk) begin
    phy_edges++;
    ready_sampled = ready;

    // drain
    if (!stall && fifo.size() > 0) begin
      if (drain_wait + 1 >= drain_period) begin
        drain_wait = 0;
        serial_word = fifo.pop_front();
        lane_step = 0;
      end else begin
        drain_wait++;
      end
    end

    // take
    if (valid === 1'b1) begin
      if (fifo.size() >= FIFO_DEPTH) begin
        overflows++;
        $error("serdes_phy: fifo overflow, word %08h arrived as word %0d after ready fell", data, words_after_fall + 1);
      end else begin
        fifo.push_back(data);
      end
      received.push_back(data);
      received_time.push_back($realtime);
      received_edge.push_back(phy_edges);
      words_taken++;
      if (ready == 1'b0) begin
        words_after_fall++;
        if (words_after_fall > most_words_after_fall)
          most_words_after_fall = words_after_fall;
      end
    end
    fifo_words = fifo.size();

    // stop request
    ready_next = (FIFO_DEPTH - fifo.size()) > SPACE_LOW;
    if (ready == 1'b1 && !ready_next) begin
      ready_falls++;
      words_after_fall = 0;
      last_fall_time = $realtime;
      words_at_last_fall = words_taken;
    end
    if (ready == 1'b0 && ready_next)
      after_fall_counts.push_back(words_after_fall);
    ready <= #(READY_DELAY) ready_next;

    // lanes
    lane_p <= serial_word[4 * (lane_step % 8) +: 4];
    lane_n <= ~serial_word[4 * (lane_step % 8) +: 4];
    lane_step++;
  end

endmodule
