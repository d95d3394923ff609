module row_finish (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               command_valid,
  input  logic [1:0]         command_kind,
  input  logic [63:0]        command_data,
  input  logic               start,
  output logic [5:0]         read_address,
  output logic               read_clear,
  input  logic [1:0][12:0]   read_data,
  output logic               gray_valid,
  output logic [31:0]        gray_data,
  output logic               saturated
);

  import raster_pkg::*;

  // gray thresholds
  logic        threshold_write;
  logic [11:0] threshold [1:31];

  assign threshold_write = command_valid && command_kind == KIND_CONFIG && command_data[62:59] == PACKET_THRESHOLD;

  for (genvar k = 1; k < 32; k++) begin : g_threshold
    logic entry_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(threshold_write && command_data[20:16] == 5'(k) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    logic [11:0] value;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= 12'(128 * k);
      end else begin
        value <= command_data[11:0];
      end
    end

    assign threshold[k] = value;
  end

  // read sequence, two pixels a cycle
  logic busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_address <= '0;
    end else if (start) begin
      busy <= 1'b1;
      read_address <= '0;
    end else if (busy) begin
      busy <= read_address != 6'd63;
      read_address <= read_address + 6'd1;
    end
  end

  assign read_clear = busy;

  // a band end must never reach a bank that is still being read and cleared; the check also
  // waits two edges after reset, because the synchronized reset itself can start high
  finish_overrun: assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 2)) !(start && busy));

  // pixel pair
  logic        pair_valid;
  logic        pair_first;
  logic [12:0] pixel_even;
  logic [12:0] pixel_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pixel_even <= '0;
      pixel_odd <= '0;
    end else begin
      pair_valid <= busy;
      pair_first <= read_address == '0;
      pixel_even <= read_data[0];
      pixel_odd <= read_data[1];
    end
  end

  // prefix sum
  logic [12:0] running;
  logic [12:0] sum_even;
  logic [12:0] sum_odd;
  logic        coverage_valid;
  logic [12:0] coverage_even;
  logic [12:0] coverage_odd;

  assign sum_even = (pair_first ? '0 : running) + pixel_even;
  assign sum_odd = sum_even + pixel_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      coverage_valid <= 1'b0;
      coverage_even <= '0;
      coverage_odd <= '0;
    end else begin
      coverage_valid <= pair_valid;
      if (pair_valid) begin
        running <= sum_odd;
      end
      coverage_even <= sum_even;
      coverage_odd <= sum_odd;
    end
  end

  // threshold comparison and range check
  logic        compare_valid;
  logic [31:1] above_even;
  logic [31:1] above_odd;
  logic        range_even;
  logic        range_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      above_even <= '0;
      above_odd <= '0;
      range_even <= 1'b0;
      range_odd <= 1'b0;
    end else begin
      compare_valid <= coverage_valid;
      for (int k = 1; k < 32; k++) begin
        above_even[k] <= !coverage_even[12] && coverage_even[11:0] >= threshold[k];
        above_odd[k] <= !coverage_odd[12] && coverage_odd[11:0] >= threshold[k];
      end
      range_even <= coverage_valid && (coverage_even[12] || coverage_even[11:0] > 12'(COVERAGE_MAX));
      range_odd <= coverage_valid && (coverage_odd[12] || coverage_odd[11:0] > 12'(COVERAGE_MAX));
    end
  end

  // gray levels
  logic [4:0] count_even;
  logic [4:0] count_odd;

  always_comb begin
    count_even = '0;
    count_odd = '0;
    for (int k = 1; k < 32; k++) begin
      count_even = count_even + {4'd0, above_even[k]};
      count_odd = count_odd + {4'd0, above_odd[k]};
    end
  end

  logic       level_valid;
  logic [9:0] level_pair;
  logic       level_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_pair <= '0;
      level_range <= 1'b0;
    end else begin
      level_valid <= compare_valid;
      level_pair <= {count_odd, count_even};
      level_range <= range_even || range_odd;
    end
  end

  // packing into 32-bit words, pixel 0 at the low end
  logic [4:0]  fill;
  logic [31:0] pending;
  logic [41:0] packed_bits;
  logic [5:0]  filled;

  assign packed_bits = {10'd0, pending} | ({32'd0, level_pair} << fill);
  assign filled = {1'b0, fill} + 6'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      pending <= '0;
      gray_valid <= 1'b0;
      gray_data <= '0;
      saturated <= 1'b0;
    end else begin
      gray_valid <= level_valid && filled >= 6'd32;
      saturated <= level_range;
      if (level_valid) begin
        if (filled >= 6'd32) begin
          gray_data <= packed_bits[31:0];
          pending <= {22'd0, packed_bits[41:32]};
          fill <= 5'(filled - 6'd32);
        end else begin
          pending <= packed_bits[31:0];
          fill <= filled[4:0];
        end
      end
    end
  end

endmodule
