module coverage_lane #(
  parameter int LANES = raster_pkg::LANES,
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              first_pass,
  input  logic signed [9:0] reach,
  input  logic [4:0]        height,
  input  logic [25:0]       first_term,
  input  logic [25:0]       last_term,
  input  logic [33:0]       interior_base,
  input  logic [33:0]       interior_step,
  input  logic [4:0]        dose,
  input  logic              direction,
  input  logic [8:0]        dose_height,
  input  logic [8:0]        previous_level,
  output logic [8:0]        level,
  output logic [9:0]        delta,
  output logic [9:0]        remainder
);

  localparam logic signed [9:0] POSITION = 10'(INDEX);

  // interior term of pixel window + INDEX
  logic [33:0] step_multiple;
  logic [33:0] interior;

  always_comb begin
    step_multiple = '0;
    for (int b = 0; b < 4; b++) begin
      if (INDEX > 0 && INDEX[b]) begin
        step_multiple = step_multiple + (interior_step << b);
      end
    end
  end

  if (INDEX < 0) begin : g_before
    assign interior = interior_base - interior_step;
  end else begin : g_after
    assign interior = interior_base + step_multiple;
  end

  // area selection
  logic        below;
  logic        first;
  logic [25:0] area;

  assign below = INDEX < 0 && first_pass;
  assign first = INDEX == 0 && first_pass;

  always_comb begin
    if (below) begin
      area = '0;
    end else if (first) begin
      area = first_term;
    end else if (reach == POSITION) begin
      area = last_term;
    end else if (reach > POSITION) begin
      area = interior[33:8];
    end else begin
      area = {8'h00, height, 13'h0000};
    end
  end

  logic [25:0] area_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_q <= '0;
    end else begin
      area_q <= area;
    end
  end

  // dose weighting, rounded once; within the clipping rule a level is at most 31 * 16 = 496,
  // so 9 bits are kept and every delta fits in 10
  logic [21:0] weighted;

  assign weighted = 22'(area_q * {21'd0, dose}) + 22'd4096;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= weighted[21:13];
    end
  end

  // signed deltas
  assign delta = direction ? {1'b0, previous_level} - {1'b0, level} : {1'b0, level} - {1'b0, previous_level};

  if (INDEX == LANES - 1) begin : g_remainder
    assign remainder = direction ? {1'b0, level} - {1'b0, dose_height} : {1'b0, dose_height} - {1'b0, level};
  end else begin : g_no_remainder
    assign remainder = '0;
  end

endmodule
