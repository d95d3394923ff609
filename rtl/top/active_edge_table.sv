module active_edge_table
  import raster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        bucket_read_request,
  input  logic        bucket_empty,
  input  logic        bucket_data_valid,
  input  logic [63:0] bucket_data,

  input  logic        stripe_start,
  input  logic        band_open,
  input  logic [15:0] current_band,
  input  logic        last_band,
  output logic        inputs_done,
  input  logic        band_end_grant,
  output logic        band_end_sent,

  input  logic        config_valid,
  input  logic [63:0] config_data,
  output logic        config_ready,

  output logic        bc_valid,
  output logic [1:0]  bc_kind,
  output logic [4:0]  bc_pass,
  output logic [63:0] bc_data,

  output logic        table_overflow,
  output logic        busy
);

  // edge continues past the band
  function automatic logic survives(input logic [5:0] offset, input logic [7:0] rows_left);
    return ({3'd0, offset} + {1'b0, rows_left}) > 9'd64;
  endfunction

  // 3:2 compressor, modulo 2**21
  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] sum;
    logic [20:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b0};
    return {carry, sum};
  endfunction

  // carry-select sum modulo 2**21, so that the carry chain is half as long
  function automatic logic [20:0] add_select(input logic [20:0] a, input logic [20:0] b);
    logic [11:0] low;
    logic [9:0]  high_without;
    logic [9:0]  high_with;
    low = {1'b0, a[10:0]} + {1'b0, b[10:0]};
    high_without = a[20:11] + b[20:11];
    high_with = a[20:11] + b[20:11] + 10'd1;
    return {low[11] ? high_with : high_without, low[10:0]};
  endfunction

  logic        current_half;
  logic        write_switched;
  logic        stripe_closing;
  logic [8:0]  write_count;
  logic        advance;
  logic        hold;

  // survivor read side
  logic [8:0]  expected [2];
  logic [8:0]  committed [2];
  logic        read_half;
  logic [8:0]  read_pointer;
  logic        read_now;
  logic        read_switch;
  logic        read_possible;
  logic [2:0]  read_room;
  logic        inflight;
  logic        inflight_half;
  logic        captured_valid;
  logic        captured_half;
  logic [31:0] table_data_lo;
  logic [31:0] table_data_hi;
  logic [31:0] captured_lo;
  logic [31:0] captured_hi;
  logic        capture_clk;

  logic        survivor_push;
  logic [65:0] survivor_push_data;
  logic        survivor_pop;
  logic        survivor_valid;
  logic [65:0] survivor_head;
  logic [1:0]  survivor_count;

  // new edge side
  logic        bucket_inflight;
  logic [2:0]  bucket_room;
  logic        new_pop;
  logic        new_valid;
  logic [64:0] new_head;
  logic [1:0]  new_count;
  logic        ahead;

  // merge
  logic        survivor_ready;
  logic        survivor_done;
  logic        survivor_pending;
  logic        new_ready;
  logic        new_done;
  logic        new_is_marker;
  logic        new_is_stripe_end;
  logic [15:0] new_marker_band;
  logic        marker_current;
  logic        marker_next;
  logic        consume_marker;
  logic        survivor_first;
  logic        issue_survivor;
  logic        issue_new;
  logic        issue;
  logic [63:0] issue_entry;
  logic        issue_survives;
  logic        issue_keep;
  logic        issue_drop;
  logic        inject_config;
  logic        write_half;

  // pipeline stages
  logic        p0_valid;
  logic [1:0]  p0_kind;
  logic [63:0] p0_data;
  logic        p0_write;
  logic [7:0]  p0_address;
  logic        p0_half;

  logic        p1_valid;
  logic [1:0]  p1_kind;
  logic [63:0] p1_data;
  logic        p1_write;
  logic [7:0]  p1_address;
  logic        p1_half;
  logic [3:0]  p1_crossed;
  logic [20:0] p1_sum [5];
  logic [20:0] p1_carry [5];
  logic [7:0]  p1_rows_after;

  logic        p2_valid;
  logic [1:0]  p2_kind;
  logic [63:0] p2_data;
  logic [3:0]  p2_crossed;
  logic [7:0]  p2_pixel [5];

  logic        p3_valid;
  logic [1:0]  p3_kind;
  logic [63:0] p3_data;
  logic [4:0]  p3_last_pass;

  logic [4:0]  bc_last_pass;

  logic        write_valid;
  logic        write_half_reg;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] advanced_entry;
  logic        forward;

  logic [6:0]  span [5];
  logic [3:0]  crossed_next;
  logic [20:0] sum_next [5];
  logic [20:0] carry_next [5];
  logic [20:0] intercept [5];
  logic [7:0]  pixel_next [5];
  logic [4:0]  row_last_pass [4];
  logic [4:0]  upper_last_pass;
  logic [4:0]  lower_last_pass;
  logic [4:0]  last_pass_next;
  logic [3:0]  stage_enable;
  logic [3:0]  stage_clk;

  assign advance = !hold;

  // survivor queue, fed by table reads or by the entry being written
  assign read_switch = (read_half == current_half) && (read_pointer == expected[current_half]);

  // the pop comes late from the merge, so it only selects between two precomputed credits
  assign read_possible = !read_switch && (read_pointer < committed[read_half]);
  assign read_room = {1'b0, survivor_count} + {2'd0, inflight} + {2'd0, captured_valid};
  assign read_now = read_possible && (survivor_pop ? (read_room < 3'd4) : (read_room < 3'd3));

  assign forward = advance && p1_valid && p1_write && (read_half == p1_half) && (read_pointer == {1'b0, p1_address})
                 && !read_switch && !inflight && !captured_valid && (survivor_count != 2'd3);

  assign survivor_push = forward || captured_valid;
  assign survivor_push_data = forward ? {p1_half, survives(advanced_entry[47:42], advanced_entry[55:48]), advanced_entry}
                                      : {captured_half, survives(captured_hi[15:10], captured_hi[23:16]), captured_hi, captured_lo};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_pointer <= '0;
      inflight <= 1'b0;
      inflight_half <= 1'b0;
      captured_valid <= 1'b0;
      captured_half <= 1'b0;
    end else begin
      if (stripe_start) begin
        read_half <= 1'b0;
        read_pointer <= '0;
      end else if (read_switch) begin
        read_half <= !read_half;
        read_pointer <= '0;
      end else if (read_now || forward) begin
        read_pointer <= read_pointer + 9'd1;
      end
      inflight <= read_now;
      inflight_half <= read_half;
      captured_valid <= inflight;
      captured_half <= inflight_half;
    end
  end

  // local copy of the band parity, so the sequencer's counter does not carry this fanout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_half <= 1'b0;
      write_switched <= 1'b0;
      stripe_closing <= 1'b0;
    end else begin
      if (stripe_start) begin
        current_half <= 1'b0;
      end else if (band_end_grant) begin
        current_half <= !current_half;
      end
      write_switched <= band_end_grant;
      stripe_closing <= band_end_grant && last_band;
    end
  end

  // the half that the next band writes is emptied in the cycle after the band end
  assign write_count = write_switched ? 9'd0 : expected[write_half];

  // half counts: entries assigned at issue, entries whose write has been presented
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected[0] <= '0;
      expected[1] <= '0;
      committed[0] <= '0;
      committed[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (stripe_start) begin
          expected[h] <= '0;
        end else if (write_half == 1'(h) && (issue_keep || write_switched)) begin
          expected[h] <= write_count + {8'd0, issue_keep};
        end
        if (stripe_start || (write_switched && write_half == 1'(h))) begin
          committed[h] <= '0;
        end else if (write_valid && write_half_reg == 1'(h)) begin
          committed[h] <= committed[h] + 9'd1;
        end
      end
    end
  end

  sram_32x512 u_table_lo (
    .clk(clk),
    .write_enable(write_valid),
    .write_address({write_half_reg, write_address}),
    .write_data(write_data[31:0]),
    .read_enable(read_now),
    .read_address({read_half, read_pointer[7:0]}),
    .read_data(table_data_lo)
  );

  sram_32x512 u_table_hi (
    .clk(clk),
    .write_enable(write_valid),
    .write_address({write_half_reg, write_address}),
    .write_data(write_data[63:32]),
    .read_enable(read_now),
    .read_address({read_half, read_pointer[7:0]}),
    .read_data(table_data_hi)
  );

  // a survivor is read only after its write has been presented, so no address is read and written at once
  table_collision: assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 2))
    !(read_now && write_valid && ({read_half, read_pointer[7:0]} == {write_half_reg, write_address})));

  // read data capture, clocked only after a read
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(inflight || !rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_lo <= '0;
      captured_hi <= '0;
    end else begin
      captured_lo <= table_data_lo;
      captured_hi <= table_data_hi;
    end
  end

  prefetch_queue #(.WIDTH(66)) u_survivor_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(survivor_push),
    .push_data(survivor_push_data),
    .pop(survivor_pop),
    .head_valid(survivor_valid),
    .head_data(survivor_head),
    .count(survivor_count)
  );

  // new edge queue
  assign bucket_room = {1'b0, new_count} + {2'd0, bucket_inflight} + {2'd0, bucket_data_valid};
  assign bucket_read_request = !bucket_empty && (new_pop ? (bucket_room < 3'd4) : (bucket_room < 3'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket_inflight <= 1'b0;
    end else begin
      bucket_inflight <= bucket_read_request;
    end
  end

  prefetch_queue #(.WIDTH(65)) u_new_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(bucket_data_valid),
    .push_data({survives(bucket_data[47:42], bucket_data[55:48]), bucket_data}),
    .pop(new_pop),
    .head_valid(new_valid),
    .head_data(new_head),
    .count(new_count)
  );

  // merge on the registered heads
  assign new_is_marker = new_valid && new_head[63];
  assign new_is_stripe_end = new_is_marker && new_head[62];
  assign new_marker_band = new_head[15:0];
  assign marker_current = new_is_marker && !new_is_stripe_end && (new_marker_band == current_band);
  assign marker_next = new_is_marker && !new_is_stripe_end && ({1'b0, new_marker_band} == {1'b0, current_band} + 17'd1);

  assign survivor_ready = survivor_valid && (survivor_head[65] == current_half);
  assign survivor_pending = (inflight && inflight_half == current_half) || (captured_valid && captured_half == current_half)
                          || survivor_ready;
  assign survivor_done = ((read_half != current_half) || read_switch) && !survivor_pending;
  assign new_ready = new_valid && !new_head[63] && !ahead;
  assign new_done = ahead || (new_is_marker && (new_is_stripe_end || (new_marker_band > current_band)));

  assign survivor_first = $signed(survivor_head[20:0]) <= $signed(new_head[20:0]);
  assign issue_survivor = band_open && advance && survivor_ready && (new_done || (new_ready && survivor_first));
  assign issue_new = band_open && advance && new_ready && (survivor_done || (survivor_ready && !survivor_first));
  assign issue = issue_survivor || issue_new;
  assign inputs_done = band_open && advance && survivor_done && new_done;
  assign consume_marker = band_open && !ahead && (marker_current || marker_next);

  assign survivor_pop = issue_survivor;
  assign new_pop = issue_new || consume_marker || stripe_closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= 1'b0;
    end else begin
      if (stripe_start || band_end_grant) begin
        ahead <= 1'b0;
      end else if (consume_marker && marker_next) begin
        ahead <= 1'b1;
      end
    end
  end

  // table writes go to the other half, except in the stripe's last band
  assign write_half = !current_half;
  assign issue_entry = issue_survivor ? survivor_head[63:0] : new_head[63:0];
  assign issue_survives = issue_survivor ? survivor_head[64] : new_head[64];
  assign issue_keep = issue && issue_survives && !last_band && !write_count[8];
  assign issue_drop = issue && issue_survives && !last_band && write_count[8];
  assign table_overflow = issue_drop;

  assign config_ready = !band_open && advance;
  assign inject_config = config_valid && config_ready;

  // stage 0: issued command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_kind <= '0;
      p0_data <= '0;
      p0_write <= 1'b0;
      p0_address <= '0;
      p0_half <= 1'b0;
    end else if (advance) begin
      p0_valid <= issue || band_end_grant || inject_config;
      p0_write <= issue_keep;
      p0_address <= write_count[7:0];
      p0_half <= write_half;
      if (issue) begin
        p0_kind <= KIND_EDGE;
        p0_data <= issue_entry;
      end else if (band_open) begin
        p0_kind <= KIND_BAND_END;
        p0_data <= '0;
      end else begin
        p0_kind <= KIND_CONFIG;
        p0_data <= config_data;
      end
    end
  end

  // stage 1: row spans, and slope times span in carry-save form
  always_comb begin
    span[0] = '0;
    for (int r = 1; r < 5; r++) begin
      logic signed [7:0] distance;
      logic [6:0] above;
      distance = 8'(16 * r) - {2'b00, p0_data[47:42]};
      above = distance[7] ? 7'd0 : distance[6:0];
      span[r] = ({1'b0, above} < p0_data[55:48]) ? above : p0_data[54:48];
    end
    for (int r = 0; r < 4; r++) begin
      crossed_next[r] = span[r] < span[r + 1];
    end
  end

  // a span of 64 has no other bit set, so its term shares the place of the bit 0 term
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [20:0] term [6];
      logic [41:0] level1a;
      logic [41:0] level1b;
      logic [41:0] level2;
      logic [41:0] level3;
      term[0] = span[r][6] ? (p0_data[41:21] << 6) : (span[r][0] ? p0_data[41:21] : 21'd0);
      for (int i = 1; i < 6; i++) begin
        term[i] = span[r][i] ? (p0_data[41:21] << i) : 21'd0;
      end
      level1a = compress(term[0], term[1], term[2]);
      level1b = compress(term[3], term[4], term[5]);
      level2 = compress(level1a[20:0], level1a[41:21], level1b[20:0]);
      level3 = compress(level2[20:0], level2[41:21], level1b[41:21]);
      sum_next[r] = level3[20:0];
      carry_next[r] = level3[41:21];
    end
  end

  // each stage's data registers are clocked only when a command moves into them
  always_comb begin
    stage_enable[0] = advance && p0_valid;
    stage_enable[1] = advance && p1_valid;
    stage_enable[2] = advance && p2_valid;
    stage_enable[3] = advance && p3_valid;
  end

  for (genvar i = 0; i < 4; i++) begin : g_stage_gate
    clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_enable[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clk[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      p1_kind <= '0;
      p1_data <= '0;
      p1_write <= 1'b0;
      p1_address <= '0;
      p1_half <= 1'b0;
      p1_crossed <= '0;
      p1_rows_after <= '0;
      for (int r = 0; r < 5; r++) begin
        p1_sum[r] <= '0;
        p1_carry[r] <= '0;
      end
    end else begin
      p1_kind <= p0_kind;
      p1_data <= p0_data;
      p1_write <= p0_write;
      p1_address <= p0_address;
      p1_half <= p0_half;
      p1_crossed <= crossed_next;
      p1_rows_after <= p0_data[55:48] + {2'b00, p0_data[47:42]} - 8'd64;
      for (int r = 0; r < 5; r++) begin
        p1_sum[r] <= sum_next[r];
        p1_carry[r] <= carry_next[r];
      end
    end
  end

  // stage 2: intercepts, modulo 2**21, clipped to the sub-stripe as pixel numbers
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [41:0] operands;
      operands = compress(p1_data[20:0], p1_sum[r], p1_carry[r]);
      intercept[r] = add_select(operands[20:0], operands[41:21]);
      if (intercept[r][20]) begin
        pixel_next[r] = 8'd0;
      end else if (intercept[r][19]) begin
        pixel_next[r] = 8'd128;
      end else begin
        pixel_next[r] = {1'b0, intercept[r][18:12]};
      end
    end
  end

  // survivor moved to the next band's top row
  assign advanced_entry = {3'b000, p1_data[60:56], p1_rows_after, 6'd0, p1_data[41:21], intercept[4]};

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      p2_kind <= '0;
      p2_data <= '0;
      p2_crossed <= '0;
      for (int r = 0; r < 5; r++) begin
        p2_pixel[r] <= '0;
      end
    end else begin
      p2_kind <= p1_kind;
      p2_data <= p1_data;
      p2_crossed <= p1_crossed;
      for (int r = 0; r < 5; r++) begin
        p2_pixel[r] <= pixel_next[r];
      end
    end
  end

  // survivor write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= advance && p1_valid && p1_write;
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      write_half_reg <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_half_reg <= p1_half;
      write_address <= p1_address;
      write_data <= advanced_entry;
    end
  end

  // stage 3: pass count, the largest ceil(N / LANES) over the rows crossed
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [8:0] forward_difference;
      logic [7:0] backward_difference;
      logic [7:0] pixels;
      forward_difference = {1'b0, p2_pixel[r + 1]} - {1'b0, p2_pixel[r]};
      backward_difference = p2_pixel[r] - p2_pixel[r + 1];
      pixels = forward_difference[8] ? backward_difference : forward_difference[7:0];
      row_last_pass[r] = p2_crossed[r] ? 5'(pixels / 8'(LANES)) : 5'd0;
    end
    upper_last_pass = (row_last_pass[0] > row_last_pass[1]) ? row_last_pass[0] : row_last_pass[1];
    lower_last_pass = (row_last_pass[2] > row_last_pass[3]) ? row_last_pass[2] : row_last_pass[3];
    last_pass_next = (upper_last_pass > lower_last_pass) ? upper_last_pass : lower_last_pass;
    if (p2_kind != KIND_EDGE) begin
      last_pass_next = '0;
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      p3_kind <= '0;
      p3_data <= '0;
      p3_last_pass <= '0;
    end else begin
      p3_kind <= p2_kind;
      p3_data <= p2_data;
      p3_last_pass <= last_pass_next;
    end
  end

  // broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_pass <= '0;
    end else if (advance) begin
      bc_valid <= p3_valid;
      bc_pass <= '0;
    end else begin
      bc_pass <= bc_pass + 5'd1;
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      bc_kind <= '0;
      bc_data <= '0;
      bc_last_pass <= '0;
    end else begin
      bc_kind <= p3_kind;
      bc_data <= p3_data;
      bc_last_pass <= p3_last_pass;
    end
  end

  // a multi-pass edge holds the bus and stalls everything behind it. The stall is a
  // register of its own because it enables every pipeline stage and the merge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (advance) begin
      hold <= p3_valid && (p3_last_pass != 5'd0);
    end else begin
      hold <= (bc_pass + 5'd1) != bc_last_pass;
    end
  end

  assign band_end_sent = advance && p3_valid && (p3_kind == KIND_BAND_END);
  assign busy = p0_valid || p1_valid || p2_valid || p3_valid || bc_valid;

endmodule
