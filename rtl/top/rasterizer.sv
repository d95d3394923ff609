module rasterizer
  import raster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_data,
  input  logic        s_valid,
  output logic        s_ready,

  output logic [15:0] status,
  output logic        irq,

  output logic [3:0]  phy_lane_p,
  output logic [3:0]  phy_lane_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic         rst_sync_n;

  logic         bucket_write_valid;
  logic [63:0]  bucket_write_data;
  logic         bucket_full;
  logic         bucket_read_request;
  logic         bucket_empty;
  logic         bucket_data_valid;
  logic [63:0]  bucket_data;

  logic         config_valid;
  logic [63:0]  config_data;
  logic         config_ready;
  logic         drained;
  logic         stripe_start;
  logic [15:0]  stripe_band_count;
  logic         stripe_open;

  logic         mask_write;
  logic         status_clear;
  logic [13:0]  packet_bits;
  logic         late;
  logic         config_dropped;
  logic         bad_packet;
  logic         no_stripe;

  logic         band_open;
  logic [15:0]  current_band;
  logic         last_band;
  logic         inputs_done;
  logic         band_end_grant;
  logic         band_end_sent;
  logic [4:0]   allocate_slot;
  logic         bands_pending;
  logic         table_overflow;
  logic         table_busy;

  logic         bc_valid;
  logic [1:0]   bc_kind;
  logic [4:0]   bc_pass;
  logic [63:0]  bc_data;

  logic [3:0]   gray_valid;
  logic [127:0] gray_data;
  logic [3:0]   saturated;
  logic         band_written;
  logic         slot_freed;

  logic         read_enable;
  logic [1:0]   read_row;
  logic [8:0]   read_address;
  logic [31:0]  read_data;

  logic [31:0]  phy_data;
  logic         phy_valid;
  logic         phy_ready;
  logic         phy_lock;
  logic         lock;
  logic         lock_lost;
  logic         stripe_done;
  logic         feeder_busy;
  logic [4:0]   bands_ready;
  logic         underrun;
  logic [7:0]   events;

  always_comb begin
    events = '0;
    events[STATUS_TABLE_OVERFLOW] = table_overflow;
    events[STATUS_SATURATED] = |saturated;
    events[STATUS_LATE] = late;
    events[STATUS_CONFIG_DROPPED] = config_dropped;
    events[STATUS_BAD_PACKET] = bad_packet;
    events[STATUS_NO_STRIPE] = no_stripe;
    events[STATUS_LOCK_LOST] = lock_lost;
    events[STATUS_STRIPE_DONE] = stripe_done;
  end

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  stream_ingest u_stream_ingest (
    .clk(clk),
    .rst_n(rst_sync_n),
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

  edge_bucket u_edge_bucket (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .write_valid(bucket_write_valid),
    .write_data(bucket_write_data),
    .full(bucket_full),
    .read_request(bucket_read_request),
    .empty(bucket_empty),
    .read_data_valid(bucket_data_valid),
    .read_data(bucket_data)
  );

  active_edge_table u_active_edge_table (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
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
    .rst_n(rst_sync_n),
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

  edge_unit u_edge_unit0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .row(2'd0),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_pass(bc_pass),
    .bc_data(bc_data),
    .gray_valid(gray_valid[0]),
    .gray_data(gray_data[31:0]),
    .saturated(saturated[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  edge_unit u_edge_unit1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .row(2'd1),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_pass(bc_pass),
    .bc_data(bc_data),
    .gray_valid(gray_valid[1]),
    .gray_data(gray_data[63:32]),
    .saturated(saturated[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  edge_unit u_edge_unit2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .row(2'd2),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_pass(bc_pass),
    .bc_data(bc_data),
    .gray_valid(gray_valid[2]),
    .gray_data(gray_data[95:64]),
    .saturated(saturated[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  edge_unit u_edge_unit3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .row(2'd3),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_pass(bc_pass),
    .bc_data(bc_data),
    .gray_valid(gray_valid[3]),
    .gray_data(gray_data[127:96]),
    .saturated(saturated[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // top chains are stitched by the flow
  assign scan_out[11:8] = 4'd0;

  row_buffer u_row_buffer (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .gray_valid(gray_valid),
    .gray_data(gray_data),
    .band_written(band_written),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_address(read_address),
    .read_data(read_data)
  );

  phy_feeder u_phy_feeder (
    .clk(clk),
    .rst_n(rst_sync_n),
    .band_end_grant(band_end_grant),
    .grant_last_band(last_band),
    .grant_slot(allocate_slot),
    .band_written(band_written),
    .slot_freed(slot_freed),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_address(read_address),
    .read_data(read_data),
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

  serdes_phy u_phy (
    .clk(clk),
    .data(phy_data),
    .valid(phy_valid),
    .ready(phy_ready),
    .lock(phy_lock),
    .lane_p(phy_lane_p),
    .lane_n(phy_lane_n)
  );

  status_block u_status_block (
    .clk(clk),
    .rst_n(rst_sync_n),
    .events(events),
    .lock(lock),
    .busy(stripe_open || band_open || !drained || bands_pending || table_busy || feeder_busy),
    .bands_waiting(bands_ready),
    .underrun_event(underrun),
    .mask_write(mask_write),
    .status_clear(status_clear),
    .packet_bits(packet_bits),
    .status(status),
    .irq(irq)
  );

endmodule
