module stream_ingest
  import raster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_data,
  input  logic        s_valid,
  output logic        s_ready,

  output logic        bucket_write_valid,
  output logic [63:0] bucket_write_data,
  input  logic        bucket_full,

  output logic        config_valid,
  output logic [63:0] config_data,
  input  logic        config_ready,
  input  logic        drained,
  output logic        stripe_start,
  output logic [15:0] stripe_band_count,
  output logic        stripe_open,

  output logic        mask_write,
  output logic        status_clear,
  output logic [13:0] packet_bits,
  output logic        late,
  output logic        config_dropped,
  output logic        bad_packet,
  output logic        no_stripe
);

  logic [63:0] held_word [2];
  logic [1:0]  held_count;
  logic        accept;
  logic        head_done;
  logic [1:0]  count_next;
  logic [4:0]  next_head;
  logic [4:0]  head_kind;
  logic [4:0]  second_kind;
  logic [4:0]  input_kind;
  logic [63:0] head;

  logic [15:0] band_count;
  logic [15:0] last_band;
  logic [15:0] marker_band;
  logic        marker_valid;

  logic        output_valid;
  logic [63:0] output_data;
  logic        output_free;

  logic        is_packet;
  logic [3:0]  kind;
  logic [7:0]  record_height;
  logic [14:0] record_x;
  logic [14:0] clipped_x;
  logic [7:0]  band_step;
  logic [16:0] record_band_sum;
  logic [15:0] record_band;
  logic        beyond_count;
  logic        need_marker;
  logic [15:0] marker_packet_band;
  logic [63:0] record_entry;
  logic [63:0] band_marker_entry;

  logic        load_entry;
  logic        load_marker;
  logic        load_stripe_end;
  logic        forward;

  assign accept = s_valid && s_ready;
  assign head = held_word[0];

  // head decode
  assign is_packet = head[63];
  assign kind = head[62:59];
  assign record_height = head[48:41];
  assign record_x = head[40:26];
  assign clipped_x = (record_x > 15'd16384) ? 15'd16384 : record_x;
  assign band_step = head[62:55] - last_band[7:0];
  // the band is summed in 17 bits, so that a band past 65535 is beyond every band count; an accepted record's band
  // is below the band count and fits 16 bits
  assign record_band_sum = {1'b0, last_band} + {9'd0, band_step};
  assign record_band = record_band_sum[15:0];
  assign beyond_count = record_band_sum >= {1'b0, band_count};
  assign need_marker = !marker_valid || (marker_band != record_band);
  assign marker_packet_band = head[15:0];
  assign output_free = !output_valid || !bucket_full;

  assign record_entry = {3'b000, head[3:0], head[4], record_height, head[54:49], head[25:5], 1'b0, clipped_x, 5'd0};
  assign band_marker_entry = {1'b1, 1'b0, 46'd0, record_band};

  assign config_data = head;

  // packet and record handling
  always_comb begin
    head_done = 1'b0;
    load_entry = 1'b0;
    load_marker = 1'b0;
    load_stripe_end = 1'b0;
    forward = 1'b0;
    mask_write = 1'b0;
    status_clear = 1'b0;
    late = 1'b0;
    config_dropped = 1'b0;
    bad_packet = 1'b0;
    no_stripe = 1'b0;
    if (held_count != 2'd0) begin
      if (!is_packet) begin
        if (!stripe_open) begin
          no_stripe = 1'b1;
          head_done = 1'b1;
        end else if (record_height == 8'd0) begin
          head_done = 1'b1;
        end else if (beyond_count) begin
          late = 1'b1;
          head_done = 1'b1;
        end else if (need_marker) begin
          load_marker = output_free;
        end else begin
          load_entry = output_free;
          head_done = output_free;
        end
      end else begin
        case (kind)
          PACKET_STRIPE_START: begin
            if (stripe_open) begin
              bad_packet = 1'b1;
              head_done = 1'b1;
            end else begin
              forward = drained;
              head_done = drained && config_ready;
            end
          end
          PACKET_STRIPE_END: begin
            if (!stripe_open) begin
              no_stripe = 1'b1;
              head_done = 1'b1;
            end else begin
              load_stripe_end = output_free;
              head_done = output_free;
            end
          end
          PACKET_BAND_MARKER: begin
            if (!stripe_open) begin
              no_stripe = 1'b1;
            end else if (marker_packet_band < last_band) begin
              late = 1'b1;
            end
            head_done = 1'b1;
          end
          PACKET_DOSE, PACKET_THRESHOLD: begin
            if (stripe_open) begin
              config_dropped = 1'b1;
              head_done = 1'b1;
            end else begin
              forward = drained;
              head_done = drained && config_ready;
            end
          end
          PACKET_IRQ_MASK: begin
            mask_write = 1'b1;
            head_done = 1'b1;
          end
          PACKET_STATUS_CLEAR: begin
            status_clear = 1'b1;
            head_done = 1'b1;
          end
          default: begin
            bad_packet = 1'b1;
            head_done = 1'b1;
          end
        endcase
      end
    end
  end

  assign packet_bits = head[13:0];
  assign config_valid = forward;
  assign stripe_start = forward && config_ready && (kind == PACKET_STRIPE_START);
  assign stripe_band_count = (head[15:0] == 16'd0) ? 16'd1 : head[15:0];

  assign head_kind = held_word[0][63:59];
  assign second_kind = held_word[1][63:59];
  assign input_kind = s_data[63:59];

  // ready for the next word only when the word behind it will not wait for a drain
  assign count_next = held_count + {1'b0, accept} - {1'b0, head_done};

  always_comb begin
    next_head = head_kind;
    if (head_done) begin
      next_head = (held_count == 2'd2) ? second_kind : input_kind;
    end else if (held_count == 2'd0) begin
      next_head = input_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word[0] <= '0;
      held_word[1] <= '0;
      held_count <= 2'd0;
      s_ready <= 1'b0;
    end else begin
      if (head_done) begin
        held_word[0] <= held_word[1];
      end
      if (accept) begin
        if (held_count == 2'd0 || (held_count == 2'd1 && head_done)) begin
          held_word[0] <= s_data;
        end else begin
          held_word[1] <= s_data;
        end
      end
      held_count <= count_next;
      if (count_next == 2'd0) begin
        s_ready <= 1'b1;
      end else if (count_next == 2'd1) begin
        s_ready <= !(next_head[4] && (next_head[3:0] == PACKET_STRIPE_START || next_head[3:0] == PACKET_DOSE || next_head[3:0] == PACKET_THRESHOLD));
      end else begin
        s_ready <= 1'b0;
      end
    end
  end

  // stripe state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_open <= 1'b0;
      band_count <= 16'd1;
      last_band <= '0;
      marker_band <= '0;
      marker_valid <= 1'b0;
    end else begin
      if (stripe_start) begin
        stripe_open <= 1'b1;
        band_count <= stripe_band_count;
        last_band <= '0;
        marker_valid <= 1'b0;
      end
      if (load_stripe_end) begin
        stripe_open <= 1'b0;
      end
      if (load_marker) begin
        marker_band <= record_band;
        marker_valid <= 1'b1;
      end
      if (load_entry) begin
        last_band <= record_band;
      end
      if (is_packet && kind == PACKET_BAND_MARKER && held_count != 2'd0 && stripe_open && marker_packet_band >= last_band) begin
        last_band <= marker_packet_band;
      end
    end
  end

  // bucket write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_data <= '0;
    end else begin
      if (load_entry) begin
        output_data <= record_entry;
      end else if (load_marker) begin
        output_data <= band_marker_entry;
      end else if (load_stripe_end) begin
        output_data <= {2'b11, 62'd0};
      end
      if (load_entry || load_marker || load_stripe_end) begin
        output_valid <= 1'b1;
      end else if (!bucket_full) begin
        output_valid <= 1'b0;
      end
    end
  end

  assign bucket_write_valid = output_valid;
  assign bucket_write_data = output_data;

endmodule
