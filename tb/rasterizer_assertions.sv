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
