module finish_gating_proof
  import raster_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              command_valid,
  input  logic [1:0]        command_kind,
  input  logic [63:0]       command_data,
  input  logic              start,
  input  logic [1:0][12:0]  read_data
);

  logic [5:0]  read_address;
  logic        read_clear;
  logic        gray_valid;
  logic [31:0] gray_data;
  logic        saturated;
  logic [5:0]  reference_read_address;
  logic        reference_read_clear;
  logic        reference_gray_valid;
  logic [31:0] reference_gray_data;
  logic        reference_saturated;

  row_finish u_finish (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_data(command_data),
    .start(start),
    .read_address(read_address),
    .read_clear(read_clear),
    .read_data(read_data),
    .gray_valid(gray_valid),
    .gray_data(gray_data),
    .saturated(saturated)
  );

  row_finish_reference u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_data(command_data),
    .start(start),
    .read_address(reference_read_address),
    .read_clear(reference_read_clear),
    .read_data(read_data),
    .gray_valid(reference_gray_valid),
    .gray_data(reference_gray_data),
    .saturated(reference_saturated)
  );

  // the initial state is free, so the run starts in reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // functional mode, with a reset first; in scan shift every gate is open
  always_comb begin
    functional_mode: assume (!scan_en);
    reset_first: assume (reset_seen || !rst_n);
  end

  // every port in every cycle
  always_comb begin
    same_read_address: assert (read_address == reference_read_address);
    same_read_clear: assert (read_clear == reference_read_clear);
    same_gray_valid: assert (gray_valid == reference_gray_valid);
    same_gray_data: assert (gray_data == reference_gray_data);
    same_saturated: assert (saturated == reference_saturated);
  end

  // helper invariants for the induction: a held register matches the reference while its stage is valid
  logic same_thresholds;

  always_comb begin
    same_thresholds = 1'b1;
    for (int k = 1; k < 32; k++) begin
      same_thresholds = same_thresholds && u_finish.threshold[k] == u_reference.threshold[k];
    end
  end

  always_comb begin
    thresholds_match: assert (same_thresholds);
    valids_match: assert (u_finish.busy == u_reference.busy && u_finish.pair_valid == u_reference.pair_valid
                          && u_finish.coverage_valid == u_reference.coverage_valid
                          && u_finish.compare_valid == u_reference.compare_valid
                          && u_finish.level_valid == u_reference.level_valid);
    ranges_match: assert (u_finish.range_even == u_reference.range_even && u_finish.range_odd == u_reference.range_odd
                          && u_finish.level_range == u_reference.level_range);
    running_matches: assert (u_finish.running == u_reference.running);
    packing_matches: assert (u_finish.fill == u_reference.fill && u_finish.pending == u_reference.pending);
    pair_matches: assert (!u_finish.pair_valid || (u_finish.pair_first == u_reference.pair_first
                          && u_finish.pixel_even == u_reference.pixel_even && u_finish.pixel_odd == u_reference.pixel_odd));
    coverage_matches: assert (!u_finish.coverage_valid || (u_finish.coverage_even == u_reference.coverage_even
                              && u_finish.coverage_odd == u_reference.coverage_odd));
    compare_matches: assert (!u_finish.compare_valid || (u_finish.above_even == u_reference.above_even
                             && u_finish.above_odd == u_reference.above_odd));
    level_matches: assert (!u_finish.level_valid || u_finish.level_pair == u_reference.level_pair);
  end

  // states the proof is about
  always_comb begin
    if (rst_n && reset_seen) begin
      word_sent: cover (gray_valid);
      held_while_idle: cover (!u_finish.coverage_valid && u_finish.coverage_even != u_reference.coverage_even);
    end
  end

endmodule
