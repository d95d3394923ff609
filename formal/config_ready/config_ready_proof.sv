module config_ready_proof
  import raster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_data,
  input  logic        s_valid,
  input  logic        bucket_full,
  input  logic        bucket_empty,
  input  logic        bucket_data_valid,
  input  logic [63:0] bucket_data,
  input  logic        band_written,
  input  logic [31:0] row_read_data,
  input  logic        phy_ready,
  input  logic        phy_lock
);

  logic        s_ready;
  logic        bucket_write_valid;
  logic [63:0] bucket_write_data;
  logic        bucket_read_request;
  logic        config_valid;
  logic [63:0] config_data;
  logic        config_ready;
  logic        drained;
  logic        stripe_start;
  logic [15:0] stripe_band_count;
  logic        stripe_open;
  logic        mask_write;
  logic        status_clear;
  logic [13:0] packet_bits;
  logic        late;
  logic        config_dropped;
  logic        bad_packet;
  logic        no_stripe;
  logic        band_open;
  logic [15:0] current_band;
  logic        last_band;
  logic        inputs_done;
  logic        band_end_grant;
  logic        band_end_sent;
  logic [4:0]  allocate_slot;
  logic        bands_pending;
  logic        bc_valid;
  logic [1:0]  bc_kind;
  logic [4:0]  bc_pass;
  logic [63:0] bc_data;
  logic        table_overflow;
  logic        table_busy;
  logic        slot_freed;
  logic        read_enable;
  logic [1:0]  read_row;
  logic [8:0]  read_address;
  logic [31:0] phy_data;
  logic        phy_valid;
  logic        lock;
  logic        lock_lost;
  logic        stripe_done;
  logic        feeder_busy;
  logic [4:0]  bands_ready;
  logic        underrun;

  stream_ingest u_stream_ingest (
    .clk(clk),
    .rst_n(rst_n),
    .s_data(s_data),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .bucket_write_valid(bucket_write_valid),
    .bucket_write_data(bucket_write_data),
    .bucket_full(bucket_full),
    .config_valid(config_valid),
    .config_data(config_data),
    .config_ready(config_ready),
    .drained(drained),
    .stripe_start(stripe_start),
    .stripe_band_count(stripe_band_count),
    .stripe_open(stripe_open),
    .mask_write(mask_write),
    .status_clear(status_clear),
    .packet_bits(packet_bits),
    .late(late),
    .config_dropped(config_dropped),
    .bad_packet(bad_packet),
    .no_stripe(no_stripe)
  );

  active_edge_table u_active_edge_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bucket_read_request(bucket_read_request),
    .bucket_empty(bucket_empty),
    .bucket_data_valid(bucket_data_valid),
    .bucket_data(bucket_data),
    .stripe_start(stripe_start),
    .band_open(band_open),
    .current_band(current_band),
    .last_band(last_band),
    .inputs_done(inputs_done),
    .band_end_grant(band_end_grant),
    .band_end_sent(band_end_sent),
    .config_valid(config_valid),
    .config_data(config_data),
    .config_ready(config_ready),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_pass(bc_pass),
    .bc_data(bc_data),
    .table_overflow(table_overflow),
    .busy(table_busy)
  );

  band_sequencer u_band_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .stripe_start(stripe_start),
    .stripe_band_count(stripe_band_count),
    .inputs_done(inputs_done),
    .band_end_grant(band_end_grant),
    .band_open(band_open),
    .current_band(current_band),
    .last_band(last_band),
    .band_end_sent(band_end_sent),
    .band_written(band_written),
    .slot_freed(slot_freed),
    .allocate_slot(allocate_slot),
    .drained(drained),
    .bands_pending(bands_pending)
  );

  phy_feeder u_phy_feeder (
    .clk(clk),
    .rst_n(rst_n),
    .band_end_grant(band_end_grant),
    .grant_last_band(last_band),
    .grant_slot(allocate_slot),
    .band_written(band_written),
    .slot_freed(slot_freed),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_address(read_address),
    .read_data(row_read_data),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .phy_ready(phy_ready),
    .phy_lock(phy_lock),
    .lock(lock),
    .lock_lost(lock_lost),
    .stripe_done(stripe_done),
    .busy(feeder_busy),
    .bands_ready(bands_ready),
    .underrun(underrun)
  );

  // the initial state is free, so checks start after a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // band ends not yet written back, bands written and not yet freed
  logic [5:0] ends_unwritten;
  logic [5:0] written_unfreed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ends_unwritten <= '0;
      written_unfreed <= '0;
    end else begin
      ends_unwritten <= ends_unwritten + {5'd0, band_end_sent} - {5'd0, band_written};
      written_unfreed <= written_unfreed + {5'd0, band_written} - {5'd0, slot_freed};
    end
  end

  // interface assumption, not proved here and checked in simulation instead
  always_comb begin
    if (rst_n) begin
      band_written_after_end: assume (!band_written || ends_unwritten != 6'd0);
    end
  end

  // held dose or threshold packet with no stripe
  logic config_head;

  assign config_head = u_stream_ingest.held_count != 2'd0 && u_stream_ingest.is_packet && !stripe_open
                     && (u_stream_ingest.kind == PACKET_DOSE || u_stream_ingest.kind == PACKET_THRESHOLD);

  always_comb begin
    if (rst_n && reset_seen) begin
      config_ready_when_drained: assert (!(config_head && drained && !config_ready));
    end
  end

  // states the proof is about
  always_comb begin
    if (rst_n && reset_seen) begin
      config_taken: cover (config_head && drained && config_ready);
      closed_while_holding: cover (!u_band_sequencer.band_open && u_active_edge_table.hold);
      config_waits_for_drain: cover (config_head && !drained && u_band_sequencer.end_in_flight);
    end
  end

  // helper invariants for the induction
  logic [3:0] band_end_at;
  logic [3:0] edge_at;
  logic       hold;

  assign band_end_at = {u_active_edge_table.p3_valid && u_active_edge_table.p3_kind == KIND_BAND_END,
                        u_active_edge_table.p2_valid && u_active_edge_table.p2_kind == KIND_BAND_END,
                        u_active_edge_table.p1_valid && u_active_edge_table.p1_kind == KIND_BAND_END,
                        u_active_edge_table.p0_valid && u_active_edge_table.p0_kind == KIND_BAND_END};
  assign edge_at = {u_active_edge_table.p3_valid && u_active_edge_table.p3_kind == KIND_EDGE,
                    u_active_edge_table.p2_valid && u_active_edge_table.p2_kind == KIND_EDGE,
                    u_active_edge_table.p1_valid && u_active_edge_table.p1_kind == KIND_EDGE,
                    u_active_edge_table.p0_valid && u_active_edge_table.p0_kind == KIND_EDGE};
  assign hold = u_active_edge_table.hold;

  always_comb begin
    if (rst_n && reset_seen) begin
      // counts: granted bands are in flight or sent, and every slot in use is unwritten or unfreed
      unwritten_split: assert ({1'b0, u_band_sequencer.unwritten} == ends_unwritten + {5'd0, u_band_sequencer.end_in_flight});
      slots_split: assert ({1'b0, u_band_sequencer.slots_used} == {1'b0, u_band_sequencer.unwritten} + written_unfreed);
      slots_bound: assert (u_band_sequencer.slots_used <= 5'd25);
      feeder_count: assert ({1'b0, bands_ready} == written_unfreed);
      ghost_bound: assert (ends_unwritten <= 6'd25 && written_unfreed <= 6'd25);

      // a band end in flight is exactly one band end in the table pipeline
      end_in_pipeline: assert (u_band_sequencer.end_in_flight == (band_end_at != 4'd0));
      one_end: assert ((band_end_at & (band_end_at - 4'd1)) == 4'd0);

      // only an edge holds the bus
      pass_only_edge: assert (!(u_active_edge_table.p3_valid && u_active_edge_table.p3_last_pass != 5'd0)
                              || u_active_edge_table.p3_kind == KIND_EDGE);
      hold_only_edge: assert (!hold || (u_active_edge_table.bc_valid && u_active_edge_table.bc_kind == KIND_EDGE));

      // once the last band has closed, every edge still in the table is ahead of its band end
      closed_no_new_edge: assert (u_band_sequencer.band_open || !edge_at[0]);
      closed_edge1: assert (u_band_sequencer.band_open || !edge_at[1] || band_end_at[0]);
      closed_edge2: assert (u_band_sequencer.band_open || !edge_at[2] || band_end_at[1:0] != 2'd0);
      closed_edge3: assert (u_band_sequencer.band_open || !edge_at[3] || band_end_at[2:0] != 3'd0);
      closed_hold: assert (u_band_sequencer.band_open || !hold || band_end_at != 4'd0);
    end
  end

endmodule
