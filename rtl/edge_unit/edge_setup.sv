module edge_setup #(
  parameter int LANES = raster_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         row,
  input  logic               command_valid,
  input  logic [1:0]         command_kind,
  input  logic [4:0]         command_pass,
  input  logic [63:0]        command_data,
  output logic               edge_write,
  output logic               band_end,
  output logic               first_pass,
  output logic signed [9:0]  reach,
  output logic [6:0]         window,
  output logic [4:0]         height,
  output logic [4:0]         dose,
  output logic [8:0]         dose_height,
  output logic               direction,
  output logic [25:0]        first_term,
  output logic [25:0]        last_term,
  output logic [33:0]        interior_base,
  output logic [33:0]        interior_step
);

  import raster_pkg::*;

  localparam logic [19:0] X_LIMIT = 20'(PIXELS << 12);

  // table entry fields
  logic [20:0] entry_x;
  logic [20:0] entry_slope;
  logic [5:0]  entry_offset;
  logic [7:0]  entry_rows;
  logic        entry_direction;
  logic [3:0]  entry_dose;

  assign entry_x = command_data[20:0];
  assign entry_slope = command_data[41:21];
  assign entry_offset = command_data[47:42];
  assign entry_rows = command_data[55:48];
  assign entry_direction = command_data[56];
  assign entry_dose = command_data[60:57];

  // dose table
  logic       dose_write;
  logic [15:0][4:0] dose_table;

  assign dose_write = command_valid && command_kind == KIND_CONFIG && command_data[62:59] == PACKET_DOSE;

  for (genvar i = 0; i < 16; i++) begin : g_dose
    logic entry_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(dose_write && command_data[19:16] == 4'(i) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    logic [4:0] entry_dose_value;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_dose_value <= 5'd31;
      end else begin
        entry_dose_value <= command_data[4:0];
      end
    end

    assign dose_table[i] = entry_dose_value;
  end

  // stage 1: row span, slope magnitude, dose
  logic [5:0]  row_top;
  logic [6:0]  row_bottom;
  logic [8:0]  edge_bottom;
  logic [5:0]  span_top;
  logic [6:0]  span_bottom;
  logic [20:0] magnitude;
  logic [4:0]  exponent;

  assign row_top = {row, 4'b0000};
  assign row_bottom = {1'b0, row_top} + 7'd16;
  assign edge_bottom = {3'b000, entry_offset} + {1'b0, entry_rows};
  assign span_top = entry_offset > row_top ? entry_offset : row_top;
  assign span_bottom = edge_bottom < {2'b00, row_bottom} ? edge_bottom[6:0] : row_bottom;
  assign magnitude = entry_slope[20] ? 21'(-entry_slope) : entry_slope;

  always_comb begin
    exponent = '0;
    for (int b = 1; b < 21; b++) begin
      if (magnitude[b]) begin
        exponent = 5'(b);
      end
    end
  end

  logic        s1_edge;
  logic        s1_band_end;
  logic        s1_crossed;
  logic [4:0]  s1_pass;
  logic [20:0] s1_x;
  logic [20:0] s1_slope;
  logic [5:0]  s1_rise_top;
  logic [6:0]  s1_rise_bottom;
  logic [4:0]  s1_height;
  logic [4:0]  s1_dose;
  logic        s1_direction;
  logic [20:0] s1_magnitude;
  logic [4:0]  s1_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_edge <= 1'b0;
      s1_band_end <= 1'b0;
      s1_crossed <= 1'b0;
      s1_pass <= '0;
      s1_x <= '0;
      s1_slope <= '0;
      s1_rise_top <= '0;
      s1_rise_bottom <= '0;
      s1_height <= '0;
      s1_dose <= '0;
      s1_direction <= 1'b0;
      s1_magnitude <= '0;
      s1_exponent <= '0;
    end else begin
      s1_edge <= command_valid && command_kind == KIND_EDGE;
      s1_band_end <= command_valid && command_kind == KIND_BAND_END;
      s1_crossed <= {1'b0, span_top} < span_bottom;
      s1_pass <= command_pass;
      s1_x <= entry_x;
      s1_slope <= entry_slope;
      s1_rise_top <= span_top - entry_offset;
      s1_rise_bottom <= span_bottom - {1'b0, entry_offset};
      s1_height <= 5'(span_bottom - {1'b0, span_top});
      s1_dose <= dose_table[entry_dose];
      s1_direction <= entry_direction;
      s1_magnitude <= magnitude;
      s1_exponent <= exponent;
    end
  end

  // stage 2: slope products, reciprocal divisor
  logic [20:0] normalized;

  assign normalized = s1_magnitude << (5'd20 - s1_exponent);

  logic        s2_edge;
  logic        s2_band_end;
  logic        s2_crossed;
  logic [4:0]  s2_pass;
  logic [20:0] s2_x;
  logic [20:0] s2_product_top;
  logic [20:0] s2_product_bottom;
  logic [4:0]  s2_height;
  logic [4:0]  s2_dose;
  logic        s2_direction;
  logic [4:0]  s2_exponent;
  logic [11:0] s2_divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_edge <= 1'b0;
      s2_band_end <= 1'b0;
      s2_crossed <= 1'b0;
      s2_pass <= '0;
      s2_x <= '0;
      s2_product_top <= '0;
      s2_product_bottom <= '0;
      s2_height <= '0;
      s2_dose <= '0;
      s2_direction <= 1'b0;
      s2_exponent <= '0;
      s2_divisor <= '0;
    end else begin
      s2_edge <= s1_edge;
      s2_band_end <= s1_band_end;
      s2_crossed <= s1_crossed;
      s2_pass <= s1_pass;
      s2_x <= s1_x;
      s2_product_top <= s1_slope * {15'd0, s1_rise_top};
      s2_product_bottom <= s1_slope * {14'd0, s1_rise_bottom};
      s2_height <= s1_height;
      s2_dose <= s1_dose;
      s2_direction <= s1_direction;
      s2_exponent <= s1_exponent;
      s2_divisor <= normalized[20:9];
    end
  end

  // reciprocal, six stages behind the divisor
  logic [13:0] reciprocal;

  slope_reciprocal u_reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .divisor(s2_divisor),
    .reciprocal(reciprocal)
  );

  // stage 3: intercepts, wrapped and clipped
  logic [20:0] sum_top;
  logic [20:0] sum_bottom;
  logic [19:0] clipped_top;
  logic [19:0] clipped_bottom;

  assign sum_top = s2_x + s2_product_top;
  assign sum_bottom = s2_x + s2_product_bottom;
  assign clipped_top = sum_top[20] ? '0 : (sum_top[19:0] > X_LIMIT ? X_LIMIT : sum_top[19:0]);
  assign clipped_bottom = sum_bottom[20] ? '0 : (sum_bottom[19:0] > X_LIMIT ? X_LIMIT : sum_bottom[19:0]);

  logic        s3_edge;
  logic        s3_band_end;
  logic        s3_crossed;
  logic [4:0]  s3_pass;
  logic [19:0] s3_x_top;
  logic [19:0] s3_x_bottom;
  logic [4:0]  s3_height;
  logic [4:0]  s3_dose;
  logic        s3_direction;
  logic [4:0]  s3_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_edge <= 1'b0;
      s3_band_end <= 1'b0;
      s3_crossed <= 1'b0;
      s3_pass <= '0;
      s3_x_top <= '0;
      s3_x_bottom <= '0;
      s3_height <= '0;
      s3_dose <= '0;
      s3_direction <= 1'b0;
      s3_exponent <= '0;
    end else begin
      s3_edge <= s2_edge;
      s3_band_end <= s2_band_end;
      s3_crossed <= s2_crossed;
      s3_pass <= s2_pass;
      s3_x_top <= clipped_top;
      s3_x_bottom <= clipped_bottom;
      s3_height <= s2_height;
      s3_dose <= s2_dose;
      s3_direction <= s2_direction;
      s3_exponent <= s2_exponent;
    end
  end

  // stage 4: left and right intercepts, then carried until the reciprocal is ready
  typedef struct packed {
    logic       edge_pass;
    logic       band_end;
    logic       crossed;
    logic [4:0] pass;
    logic [7:0] pixel_first;
    logic [7:0] pixel_last;
    logic [11:0] left_fraction;
    logic [11:0] right_fraction;
    logic [4:0] height;
    logic [4:0] dose;
    logic       direction;
    logic [4:0] exponent;
  } span_t;

  localparam int CARRY = 4;

  logic [19:0] x_left;
  logic [19:0] x_right;
  span_t       span [CARRY];

  assign x_left = s3_x_top < s3_x_bottom ? s3_x_top : s3_x_bottom;
  assign x_right = s3_x_top < s3_x_bottom ? s3_x_bottom : s3_x_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span[0] <= '0;
    end else begin
      span[0].edge_pass <= s3_edge;
      span[0].band_end <= s3_band_end;
      span[0].crossed <= s3_crossed;
      span[0].pass <= s3_pass;
      span[0].pixel_first <= x_left[19:12];
      span[0].pixel_last <= x_right[19:12];
      span[0].left_fraction <= x_left[11:0];
      span[0].right_fraction <= x_right[11:0];
      span[0].height <= s3_height;
      span[0].dose <= s3_dose;
      span[0].direction <= s3_direction;
      span[0].exponent <= s3_exponent;
    end
  end

  for (genvar s = 1; s < CARRY; s++) begin : g_carry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        span[s] <= '0;
      end else begin
        span[s] <= span[s-1];
      end
    end
  end

  // stage 8: squares, single-pixel term, pass window
  span_t              last_span;
  logic [12:0]        width_first;
  logic [13:0]        single_width;
  logic [8:0]         lane_offset;
  logic [8:0]         window_full;
  logic signed [9:0]  reach_full;
  logic signed [21:0] anchor;

  assign last_span = span[CARRY-1];
  assign width_first = 13'd4096 - {1'b0, last_span.left_fraction};
  assign single_width = 14'd8192 - {2'b00, last_span.left_fraction} - {2'b00, last_span.right_fraction};
  assign lane_offset = {4'd0, last_span.pass} * 9'(LANES);
  assign window_full = {1'b0, last_span.pixel_first} + lane_offset;
  assign reach_full = $signed({2'b00, last_span.pixel_last}) - $signed({1'b0, window_full});
  assign anchor = $signed({1'b0, lane_offset, 12'h800}) - $signed({10'd0, last_span.left_fraction});

  logic               s8_edge;
  logic               s8_band_end;
  logic               s8_single;
  logic               s8_first_pass;
  logic signed [9:0]  s8_reach;
  logic [6:0]         s8_window;
  logic [24:0]        s8_square_first;
  logic [23:0]        s8_square_last;
  logic [17:0]        s8_single_term;
  logic signed [21:0] s8_anchor;
  logic [4:0]         s8_height;
  logic [4:0]         s8_dose;
  logic [8:0]         s8_dose_height;
  logic               s8_direction;
  logic [4:0]         s8_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_edge <= 1'b0;
      s8_band_end <= 1'b0;
      s8_single <= 1'b0;
      s8_first_pass <= 1'b0;
      s8_reach <= '0;
      s8_window <= '0;
      s8_square_first <= '0;
      s8_square_last <= '0;
      s8_single_term <= '0;
      s8_anchor <= '0;
      s8_height <= '0;
      s8_dose <= '0;
      s8_dose_height <= '0;
      s8_direction <= 1'b0;
      s8_exponent <= '0;
    end else begin
      s8_edge <= last_span.edge_pass && last_span.crossed && reach_full >= 10'sd0 && window_full < 9'(PIXELS);
      s8_band_end <= last_span.band_end;
      s8_single <= last_span.pixel_first == last_span.pixel_last;
      s8_first_pass <= last_span.pass == '0;
      s8_reach <= reach_full;
      s8_window <= window_full[6:0];
      s8_square_first <= {12'd0, width_first} * {12'd0, width_first};
      s8_square_last <= {12'd0, last_span.right_fraction} * {12'd0, last_span.right_fraction};
      s8_single_term <= {13'd0, last_span.height} * {4'd0, single_width};
      s8_anchor <= anchor;
      s8_height <= last_span.height;
      s8_dose <= last_span.dose;
      s8_dose_height <= {4'd0, last_span.dose} * {4'd0, last_span.height};
      s8_direction <= last_span.direction;
      s8_exponent <= last_span.exponent;
    end
  end

  // stage 9: partial products with each half of the reciprocal
  // the three full products did not fit one cycle at ss, so the sum of the halves takes a stage of its own
  logic [6:0] reciprocal_low;
  logic [6:0] reciprocal_high;

  assign reciprocal_low = reciprocal[6:0];
  assign reciprocal_high = reciprocal[13:7];

  logic               s9_edge;
  logic               s9_band_end;
  logic               s9_single;
  logic               s9_first_pass;
  logic signed [9:0]  s9_reach;
  logic [6:0]         s9_window;
  logic [31:0]        s9_first_low;
  logic [31:0]        s9_first_high;
  logic [30:0]        s9_last_low;
  logic [30:0]        s9_last_high;
  logic signed [29:0] s9_interior_low;
  logic signed [29:0] s9_interior_high;
  logic [13:0]        s9_reciprocal;
  logic [17:0]        s9_single_term;
  logic [4:0]         s9_height;
  logic [4:0]         s9_dose;
  logic [8:0]         s9_dose_height;
  logic               s9_direction;
  logic [4:0]         s9_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_edge <= 1'b0;
      s9_band_end <= 1'b0;
      s9_single <= 1'b0;
      s9_first_pass <= 1'b0;
      s9_reach <= '0;
      s9_window <= '0;
      s9_first_low <= '0;
      s9_first_high <= '0;
      s9_last_low <= '0;
      s9_last_high <= '0;
      s9_interior_low <= '0;
      s9_interior_high <= '0;
      s9_reciprocal <= '0;
      s9_single_term <= '0;
      s9_height <= '0;
      s9_dose <= '0;
      s9_dose_height <= '0;
      s9_direction <= 1'b0;
      s9_exponent <= '0;
    end else begin
      s9_edge <= s8_edge;
      s9_band_end <= s8_band_end;
      s9_single <= s8_single;
      s9_first_pass <= s8_first_pass;
      s9_reach <= s8_reach;
      s9_window <= s8_window;
      s9_first_low <= {7'd0, s8_square_first} * {25'd0, reciprocal_low};
      s9_first_high <= {7'd0, s8_square_first} * {25'd0, reciprocal_high};
      s9_last_low <= {7'd0, s8_square_last} * {24'd0, reciprocal_low};
      s9_last_high <= {7'd0, s8_square_last} * {24'd0, reciprocal_high};
      s9_interior_low <= {{8{s8_anchor[21]}}, s8_anchor} * $signed({23'd0, reciprocal_low});
      s9_interior_high <= {{8{s8_anchor[21]}}, s8_anchor} * $signed({23'd0, reciprocal_high});
      s9_reciprocal <= reciprocal;
      s9_single_term <= s8_single_term;
      s9_height <= s8_height;
      s9_dose <= s8_dose;
      s9_dose_height <= s8_dose_height;
      s9_direction <= s8_direction;
      s9_exponent <= s8_exponent;
    end
  end

  // stage 10: sums of the partial products
  logic               s10_edge;
  logic               s10_band_end;
  logic               s10_single;
  logic               s10_first_pass;
  logic signed [9:0]  s10_reach;
  logic [6:0]         s10_window;
  logic [37:0]        s10_product_first;
  logic [36:0]        s10_product_last;
  logic signed [35:0] s10_product_interior;
  logic [13:0]        s10_reciprocal;
  logic [17:0]        s10_single_term;
  logic [4:0]         s10_height;
  logic [4:0]         s10_dose;
  logic [8:0]         s10_dose_height;
  logic               s10_direction;
  logic [4:0]         s10_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_edge <= 1'b0;
      s10_band_end <= 1'b0;
      s10_single <= 1'b0;
      s10_first_pass <= 1'b0;
      s10_reach <= '0;
      s10_window <= '0;
      s10_product_first <= '0;
      s10_product_last <= '0;
      s10_product_interior <= '0;
      s10_reciprocal <= '0;
      s10_single_term <= '0;
      s10_height <= '0;
      s10_dose <= '0;
      s10_dose_height <= '0;
      s10_direction <= 1'b0;
      s10_exponent <= '0;
    end else begin
      s10_edge <= s9_edge;
      s10_band_end <= s9_band_end;
      s10_single <= s9_single;
      s10_first_pass <= s9_first_pass;
      s10_reach <= s9_reach;
      s10_window <= s9_window;
      s10_product_first <= {6'd0, s9_first_low} + {s9_first_high[30:0], 7'd0};
      s10_product_last <= {6'd0, s9_last_low} + {s9_last_high[29:0], 7'd0};
      s10_product_interior <= {{6{s9_interior_low[29]}}, s9_interior_low} + {s9_interior_high[28:0], 7'd0};
      s10_reciprocal <= s9_reciprocal;
      s10_single_term <= s9_single_term;
      s10_height <= s9_height;
      s10_dose <= s9_dose;
      s10_dose_height <= s9_dose_height;
      s10_direction <= s9_direction;
      s10_exponent <= s9_exponent;
    end
  end

  // stage 11: scale by the exponent, first and last terms
  logic [24:0]        first_scaled;
  logic [23:0]        last_scaled;
  logic signed [43:0] interior_fraction;
  logic signed [43:0] interior_shifted;
  logic [33:0]        step_shifted;

  assign first_scaled = s10_product_first[37:13] >> s10_exponent;
  assign last_scaled = s10_product_last[36:13] >> s10_exponent;

  // the anchor is negative when the first pixel starts right of its middle, so the
  // product must be shifted as a signed value; a concatenation alone would be unsigned
  assign interior_fraction = {s10_product_interior, 8'h00};
  assign interior_shifted = interior_fraction >>> s10_exponent;
  assign step_shifted = {s10_reciprocal, 20'h00000} >> s10_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_write <= 1'b0;
      band_end <= 1'b0;
      first_pass <= 1'b0;
      reach <= '0;
      window <= '0;
      height <= '0;
      dose <= '0;
      dose_height <= '0;
      direction <= 1'b0;
      first_term <= '0;
      last_term <= '0;
      interior_base <= '0;
      interior_step <= '0;
    end else begin
      edge_write <= s10_edge;
      band_end <= s10_band_end;
      first_pass <= s10_first_pass;
      reach <= s10_reach;
      window <= s10_window;
      height <= s10_height;
      dose <= s10_dose;
      dose_height <= s10_dose_height;
      direction <= s10_direction;
      first_term <= s10_single ? {8'h00, s10_single_term} : {1'b0, first_scaled};
      last_term <= {8'h00, s10_height, 13'h0000} - {2'b00, last_scaled};
      interior_base <= interior_shifted[33:0];
      interior_step <= step_shifted;
    end
  end

endmodule
