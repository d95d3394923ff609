module phy_feeder
  import raster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        band_end_grant,
  input  logic        grant_last_band,
  input  logic [4:0]  grant_slot,
  input  logic        band_written,
  output logic        slot_freed,

  output logic        read_enable,
  output logic [1:0]  read_row,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,

  output logic [31:0] phy_data,
  output logic        phy_valid,
  input  logic        phy_ready,
  input  logic        phy_lock,

  output logic        lock,
  output logic        lock_lost,
  output logic        stripe_done,
  output logic        busy,
  output logic [4:0]  bands_ready,
  output logic        underrun
);

  localparam logic [8:0] LAST_BASE = 9'(BAND_SLOTS * ROW_WORDS - ROW_WORDS);

  logic              ready_seen;
  logic              lock_before;
  logic [4:0]        slot;
  logic [1:0]        row;
  logic [4:0]        word;
  logic [8:0]        base;
  logic [8:0]        next_base;
  logic              band_last_word;
  logic [BAND_SLOTS-1:0] stripe_last;
  logic [1:0]        word_sent;
  logic [1:0]        stripe_last_word;
  logic              in_flight;

  // stop request registered next to the PHY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= phy_ready;
    end
  end

  sync_2ff u_lock_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(phy_lock),
    .data_out(lock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_before <= 1'b0;
    end else begin
      lock_before <= lock;
    end
  end

  assign lock_lost = lock_before && !lock;

  // 80 reads a band in row order
  assign read_enable = (bands_ready != 5'd0) && ready_seen && lock;
  assign read_row = row;
  assign band_last_word = (row == 2'd3) && (word == 5'(ROW_WORDS - 1));
  assign slot_freed = read_enable && band_last_word;
  assign next_base = (base == LAST_BASE) ? 9'd0 : base + 9'(ROW_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bands_ready <= '0;
      slot <= '0;
      row <= '0;
      word <= '0;
      base <= '0;
      read_address <= '0;
    end else begin
      bands_ready <= bands_ready + {4'd0, band_written} - {4'd0, slot_freed};
      if (read_enable) begin
        if (word == 5'(ROW_WORDS - 1)) begin
          word <= '0;
          row <= row + 2'd1;
          if (row == 2'd3) begin
            slot <= (slot == 5'(BAND_SLOTS - 1)) ? 5'd0 : slot + 5'd1;
            base <= next_base;
            read_address <= next_base;
          end else begin
            read_address <= base;
          end
        end else begin
          word <= word + 5'd1;
          read_address <= read_address + 9'd1;
        end
      end
    end
  end

  // last band of each stripe, by slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_last <= '0;
    end else if (band_end_grant) begin
      stripe_last[grant_slot] <= grant_last_band;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sent <= '0;
      stripe_last_word <= '0;
    end else begin
      word_sent <= {word_sent[0], read_enable};
      stripe_last_word <= {stripe_last_word[0], read_enable && band_last_word && stripe_last[slot]};
    end
  end

  assign stripe_done = stripe_last_word[1];
  assign busy = (bands_ready != 5'd0) || (word_sent != 2'd0);

  // stripe in flight from the read after its first word to its last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (read_enable) begin
      in_flight <= !(band_last_word && stripe_last[slot]);
    end
  end

  // ready and locked in mid-stripe with no band to read
  assign underrun = in_flight && (bands_ready == 5'd0) && ready_seen && lock;

  // PHY data and valid change only at a clock edge, so these flops have no reset.
  // valid is loaded low from word_sent, which the synchronized reset clears.
  always_ff @(posedge clk) begin
    phy_valid <= word_sent[1];
    phy_data <= read_data;
  end

endmodule
