module band_sequencer
  import raster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stripe_start,
  input  logic [15:0] stripe_band_count,

  input  logic        inputs_done,
  output logic        band_end_grant,
  output logic        band_open,
  output logic [15:0] current_band,
  output logic        last_band,
  input  logic        band_end_sent,

  input  logic        band_written,
  input  logic        slot_freed,
  output logic [4:0]  allocate_slot,
  output logic        drained,
  output logic        bands_pending
);

  // a band end enters the table pipeline this many cycles before it reaches the bus
  localparam int BAND_END_LATENCY = 4;
  localparam int INTERVAL_READY = MIN_BAND_INTERVAL - BAND_END_LATENCY;

  logic [15:0] band_count;
  logic [6:0]  interval;
  logic        end_in_flight;
  logic [4:0]  slots_used;
  logic [4:0]  unwritten;
  logic        slot_free;

  assign slot_free = slots_used < 5'(BAND_SLOTS);
  assign band_end_grant = band_open && inputs_done && slot_free && !end_in_flight && (interval >= 7'(INTERVAL_READY));
  assign drained = !band_open && (unwritten == 5'd0);
  assign bands_pending = slots_used != 5'd0;

  // band count within the stripe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_open <= 1'b0;
      band_count <= 16'd1;
      current_band <= '0;
      last_band <= 1'b0;
    end else begin
      if (stripe_start) begin
        band_open <= 1'b1;
        band_count <= stripe_band_count;
        current_band <= '0;
        last_band <= stripe_band_count == 16'd1;
      end else if (band_end_grant) begin
        if (last_band) begin
          band_open <= 1'b0;
          current_band <= '0;
        end else begin
          current_band <= current_band + 16'd1;
        end
        last_band <= ({1'b0, current_band} + 17'd2) == {1'b0, band_count};
      end
    end
  end

  // band interval measured on the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 7'(INTERVAL_READY);
      end_in_flight <= 1'b0;
    end else begin
      if (band_end_sent) begin
        interval <= 7'd1;
      end else if (interval != 7'd127) begin
        interval <= interval + 7'd1;
      end
      if (band_end_grant) begin
        end_in_flight <= 1'b1;
      end else if (band_end_sent) begin
        end_in_flight <= 1'b0;
      end
    end
  end

  // row buffer slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_used <= '0;
      unwritten <= '0;
      allocate_slot <= '0;
    end else begin
      slots_used <= slots_used + {4'd0, band_end_grant} - {4'd0, slot_freed};
      unwritten <= unwritten + {4'd0, band_end_grant} - {4'd0, band_written};
      if (band_end_grant) begin
        allocate_slot <= (allocate_slot == 5'(BAND_SLOTS - 1)) ? 5'd0 : allocate_slot + 5'd1;
      end
    end
  end

endmodule
