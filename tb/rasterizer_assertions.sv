// interior term of a lane, within 0 to 8192 * 16 for records that keep to the clipping rule
module lane_area_check (
  input logic               clk,
  input logic               rst_n,
  input logic               below,
  input logic               first,
  input logic signed [9:0]  reach,
  input logic signed [9:0]  position,
  input logic [33:0]        interior
);

  logic selected;

  assign selected = !below && !first && reach > position;

  interior_area_bit21: assert property (@(posedge clk) disable iff (!rst_n) !(selected && interior[29]))
    else $error("lane %0d: interior area %07h has bit 21 set", position, interior[33:8]);

  longint selected_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && selected)
      selected_cycles++;
  end

  // one lane of each partition reports, the lane of the drawn mutant
  final begin
    if (position == 10'sd6)
      $display("ASSERT %m: interior term selected in %0d cycles, bit 21 never set", selected_cycles);
  end

endmodule

// survivor queue, bits 63:61 of every table entry are 0
module survivor_entry_check (
  input logic        clk,
  input logic        rst_n,
  input logic [65:0] entries [3],
  input logic        push
);

  logic [2:0] bit62;

  assign bit62 = {entries[2][62], entries[1][62], entries[0][62]};

  survivor_bit62: assert property (@(posedge clk) disable iff (!rst_n) bit62 == 3'b000)
    else $error("survivor queue entry bit 62 set: %b", bit62);

  longint pushes = 0;

  always @(posedge clk) begin
    if (rst_n && push)
      pushes++;
  end

  final $display("ASSERT %m: %0d survivor pushes, entry bit 62 never set", pushes);

endmodule

// busy, an open stripe or band keeps a later term high
module busy_term_check (
  input logic clk,
  input logic rst_n,
  input logic stripe_open,
  input logic band_open,
  input logic drained,
  input logic bands_pending,
  input logic table_busy,
  input logic feeder_busy
);

  logic open;
  logic others;

  assign open = stripe_open || band_open;
  assign others = !drained || bands_pending || table_busy || feeder_busy;

  busy_open_covered: assert property (@(posedge clk) disable iff (!rst_n) !(open && !others))
    else $error("stripe_open %b band_open %b with drained, no band pending and table and feeder idle",
                stripe_open, band_open);

  longint open_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && open)
      open_cycles++;
  end

  final $display("ASSERT %m: stripe or band open in %0d cycles, busy held by a later term in all", open_cycles);

endmodule

// dose or threshold packet inside a stripe, never taken by the table
module dropped_config_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] held_count,
  input logic       is_packet,
  input logic [3:0] kind,
  input logic       stripe_open,
  input logic       config_ready
);

  logic dropped;

  assign dropped = held_count != 2'd0 && is_packet && stripe_open
                 && (kind == raster_pkg::PACKET_DOSE || kind == raster_pkg::PACKET_THRESHOLD);

  dropped_config_not_ready: assert property (@(posedge clk) disable iff (!rst_n) !(dropped && config_ready))
    else $error("configuration packet of kind %0d inside a stripe while the table is ready for it", kind);

  longint dropped_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && dropped)
      dropped_cycles++;
  end

  final $display("ASSERT %m: configuration inside a stripe in %0d cycles, the table never ready", dropped_cycles);

endmodule

// band count of status[12:8] against the bands finished at the partition outputs and the words at the PHY
module band_count_check (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  gray_valid,
  input logic        phy_valid,
  input logic [15:0] status
);

  localparam int ROW_WORDS = 20;
  localparam int BAND_WORDS = 80;
  localparam int SLOTS = 16;
  localparam int RESET_QUIET = 10;

  longint edge_number = 0;
  int quiet = RESET_QUIET;
  int row_words [4];
  longint rows_done [4];
  longint bands_done = 0;
  longint phy_words = 0;
  int count = 0;
  bit join_at [SLOTS];
  bit leave_at [SLOTS];
  int waiting_at [SLOTS];
  longint checked = 0;
  int mismatches = 0;
  int most = 0;
  longint least_done;
  longint counted;

  // Inputs are sampled at edge e, so they hold cycle e - 1. A band that ends in cycle e - 1 joins at edge
  // e + 2, and a band whose 80th word is at the PHY in cycle e - 1 was read in cycle e - 4 and left at edge
  // e - 3, so the count is known three edges late and is held against status[12:8] one cycle after it.
  always @(posedge clk) begin
    edge_number++;
    waiting_at[edge_number % SLOTS] = int'(status[12:8]);
    if (!rst_n) begin
      quiet = RESET_QUIET;
      count = 0;
      bands_done = 0;
      phy_words = 0;
      for (int r = 0; r < 4; r++) begin
        row_words[r] = 0;
        rows_done[r] = 0;
      end
      for (int i = 0; i < SLOTS; i++) begin
        join_at[i] = 1'b0;
        leave_at[i] = 1'b0;
      end
    end else begin
      if (quiet > 0)
        quiet--;

      // rows and bands at the partition outputs
      for (int r = 0; r < 4; r++)
        if (gray_valid[r]) begin
          row_words[r]++;
          if (row_words[r] == ROW_WORDS) begin
            row_words[r] = 0;
            rows_done[r]++;
          end
        end
      least_done = rows_done[0];
      for (int r = 1; r < 4; r++)
        if (rows_done[r] < least_done)
          least_done = rows_done[r];
      if (least_done > bands_done) begin
        bands_done++;
        join_at[(edge_number + 2) % SLOTS] = 1'b1;
      end

      // words at the PHY
      if (phy_valid === 1'b1) begin
        phy_words++;
        if (phy_words % BAND_WORDS == 0 && edge_number > 3)
          leave_at[(edge_number - 3) % SLOTS] = 1'b1;
      end

      // count after edge e - 3, shown in cycle e - 2
      if (edge_number > 3) begin
        counted = edge_number - 3;
        count = count + int'(join_at[counted % SLOTS]) - int'(leave_at[counted % SLOTS]);
        join_at[counted % SLOTS] = 1'b0;
        leave_at[counted % SLOTS] = 1'b0;
        if (count > most)
          most = count;
        if (quiet == 0) begin
          checked++;
          if (waiting_at[(edge_number - 1) % SLOTS] != count) begin
            mismatches++;
            if (mismatches <= 5)
              $error("band count %0d after edge %0d, status[12:8] reads %0d in the cycle after", count, counted,
                     waiting_at[(edge_number - 1) % SLOTS]);
          end
        end
      end
    end
  end

  final $display("ASSERT %m: band count checked in %0d cycles, at most %0d, %0d mismatches", checked, most,
                 mismatches);

endmodule

// band written only after its band end has left the table, which the config_ready proof assumes
module band_written_check (
  input logic clk,
  input logic rst_n,
  input logic band_end_sent,
  input logic band_written
);

  int unwritten = 0;
  int most = 0;
  longint written = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      unwritten = 0;
    end else begin
      written_after_end: assert (!band_written || unwritten > 0)
        else $error("band_written with no band end sent and unwritten");
      unwritten = unwritten + int'(band_end_sent) - int'(band_written);
      written += longint'(band_written);
      if (unwritten > most)
        most = unwritten;
    end
  end

  final $display("ASSERT %m: %0d bands written, each behind its band end, at most %0d band ends unwritten", written,
                 most);

endmodule

// The sign-off testbench may not reach inside the design, so these checks are bound only when this file is
// compiled with the testbench outside sign-off.
bind coverage_lane lane_area_check u_area_check (
  .clk(clk),
  .rst_n(rst_n),
  .below(below),
  .first(first),
  .reach(reach),
  .position(POSITION),
  .interior(interior)
);

bind active_edge_table survivor_entry_check u_survivor_check (
  .clk(clk),
  .rst_n(rst_n),
  .entries(u_survivor_queue.entry),
  .push(survivor_push)
);

bind rasterizer busy_term_check u_busy_check (
  .clk(clk),
  .rst_n(rst_sync_n),
  .stripe_open(stripe_open),
  .band_open(band_open),
  .drained(drained),
  .bands_pending(bands_pending),
  .table_busy(table_busy),
  .feeder_busy(feeder_busy)
);

bind stream_ingest dropped_config_check u_config_check (
  .clk(clk),
  .rst_n(rst_n),
  .held_count(held_count),
  .is_packet(is_packet),
  .kind(kind),
  .stripe_open(stripe_open),
  .config_ready(config_ready)
);

bind rasterizer band_count_check u_band_count_check (
  .clk(clk),
  .rst_n(rst_n),
  .gray_valid({u_edge_unit3.gray_valid, u_edge_unit2.gray_valid, u_edge_unit1.gray_valid, u_edge_unit0.gray_valid}),
  .phy_valid(u_phy.valid),
  .status(status)
);

bind rasterizer band_written_check u_band_written_check (
  .clk(clk),
  .rst_n(rst_sync_n),
  .band_end_sent(band_end_sent),
  .band_written(band_written)
);
