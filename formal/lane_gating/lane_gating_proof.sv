module lane_gating_proof
  import raster_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write,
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
  input  logic [8:0]        previous_level
);

  // stage valids as the edge unit keeps them beside the lanes
  logic area_write;
  logic level_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_write <= 1'b0;
      level_write <= 1'b0;
    end else begin
      area_write <= write;
      level_write <= area_write;
    end
  end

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

  // every lane position, each beside its release 1.1 counterpart
  for (genvar k = -1; k < LANES; k++) begin : g_lane
    logic [8:0] level;
    logic [9:0] delta;
    logic [9:0] remainder;
    logic [8:0] reference_level;
    logic [9:0] reference_delta;
    logic [9:0] reference_remainder;

    coverage_lane #(
      .LANES(LANES),
      .INDEX(k)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .area_load(write),
      .level_load(area_write),
      .first_pass(first_pass),
      .reach(reach),
      .height(height),
      .first_term(first_term),
      .last_term(last_term),
      .interior_base(interior_base),
      .interior_step(interior_step),
      .dose(dose),
      .direction(direction),
      .dose_height(dose_height),
      .previous_level(previous_level),
      .level(level),
      .delta(delta),
      .remainder(remainder)
    );

    coverage_lane_reference #(
      .LANES(LANES),
      .INDEX(k)
    ) u_reference (
      .clk(clk),
      .rst_n(rst_n),
      .first_pass(first_pass),
      .reach(reach),
      .height(height),
      .first_term(first_term),
      .last_term(last_term),
      .interior_base(interior_base),
      .interior_step(interior_step),
      .dose(dose),
      .direction(direction),
      .dose_height(dose_height),
      .previous_level(previous_level),
      .level(reference_level),
      .delta(reference_delta),
      .remainder(reference_remainder)
    );

    // the accumulator reads a lane only while the level stage holds an edge
    always_comb begin
      if (level_write) begin
        same_level: assert (level == reference_level);
        same_delta: assert (delta == reference_delta);
        same_remainder: assert (remainder == reference_remainder);
      end
    end

    // helper invariant for the induction
    always_comb begin
      if (area_write) begin
        area_matches: assert (u_lane.area_q == u_reference.area_q);
      end
    end

    // states the proof is about
    always_comb begin
      if (rst_n && reset_seen) begin
        level_written: cover (level_write && level != 9'd0);
        held_while_idle: cover (!level_write && level != reference_level);
      end
    end
  end

endmodule
