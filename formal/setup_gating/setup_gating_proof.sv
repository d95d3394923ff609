module setup_gating_proof
  import raster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  row,
  input  logic        command_valid,
  input  logic [1:0]  command_kind,
  input  logic [4:0]  command_pass,
  input  logic [63:0] command_data
);

  typedef struct packed {
    logic              edge_write;
    logic              band_end;
    logic              first_pass;
    logic signed [9:0] reach;
    logic [6:0]        window;
    logic [4:0]        height;
    logic [4:0]        dose;
    logic [8:0]        dose_height;
    logic              direction;
    logic [25:0]       first_term;
    logic [25:0]       last_term;
    logic [33:0]       interior_base;
    logic [33:0]       interior_step;
  } setup_t;

  setup_t gated;
  setup_t reference;

  edge_setup #(
    .LANES(LANES)
  ) u_setup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row(row),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_pass(command_pass),
    .command_data(command_data),
    .edge_write(gated.edge_write),
    .band_end(gated.band_end),
    .first_pass(gated.first_pass),
    .reach(gated.reach),
    .window(gated.window),
    .height(gated.height),
    .dose(gated.dose),
    .dose_height(gated.dose_height),
    .direction(gated.direction),
    .first_term(gated.first_term),
    .last_term(gated.last_term),
    .interior_base(gated.interior_base),
    .interior_step(gated.interior_step)
  );

  edge_setup_reference #(
    .LANES(LANES)
  ) u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row(row),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_pass(command_pass),
    .command_data(command_data),
    .edge_write(reference.edge_write),
    .band_end(reference.band_end),
    .first_pass(reference.first_pass),
    .reach(reference.reach),
    .window(reference.window),
    .height(reference.height),
    .dose(reference.dose),
    .dose_height(reference.dose_height),
    .direction(reference.direction),
    .first_term(reference.first_term),
    .last_term(reference.last_term),
    .interior_base(reference.interior_base),
    .interior_step(reference.interior_step)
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

  // the valids in every cycle, and every field while edge_write is set, because the lanes read them only then
  always_comb begin
    same_edge_write: assert (gated.edge_write == reference.edge_write);
    same_band_end: assert (gated.band_end == reference.band_end);
    same_fields: assert (!gated.edge_write || gated == reference);
  end

  // helper invariants for the induction: the ungated stages match, and a held stage matches while its edge bit is set
  always_comb begin
    doses_match: assert (u_setup.dose_table == u_reference.dose_table);
    s1_matches: assert (u_setup.s1_edge == u_reference.s1_edge && u_setup.s1_band_end == u_reference.s1_band_end
                        && u_setup.s1_crossed == u_reference.s1_crossed && u_setup.s1_pass == u_reference.s1_pass
                        && u_setup.s1_x == u_reference.s1_x && u_setup.s1_slope == u_reference.s1_slope
                        && u_setup.s1_rise_top == u_reference.s1_rise_top && u_setup.s1_rise_bottom == u_reference.s1_rise_bottom
                        && u_setup.s1_height == u_reference.s1_height && u_setup.s1_dose == u_reference.s1_dose
                        && u_setup.s1_direction == u_reference.s1_direction && u_setup.s1_magnitude == u_reference.s1_magnitude
                        && u_setup.s1_exponent == u_reference.s1_exponent);
    s2_matches: assert (u_setup.s2_edge == u_reference.s2_edge && u_setup.s2_band_end == u_reference.s2_band_end
                        && u_setup.s2_crossed == u_reference.s2_crossed && u_setup.s2_pass == u_reference.s2_pass
                        && u_setup.s2_x == u_reference.s2_x && u_setup.s2_height == u_reference.s2_height
                        && u_setup.s2_dose == u_reference.s2_dose && u_setup.s2_direction == u_reference.s2_direction
                        && u_setup.s2_exponent == u_reference.s2_exponent && u_setup.s2_divisor == u_reference.s2_divisor);
    s2_products_match: assert (u_setup.s2_product_top == u_reference.s2_product_top
                               && u_setup.s2_product_bottom == u_reference.s2_product_bottom);
    s3_matches: assert (u_setup.s3_edge == u_reference.s3_edge && u_setup.s3_band_end == u_reference.s3_band_end
                        && u_setup.s3_crossed == u_reference.s3_crossed && u_setup.s3_pass == u_reference.s3_pass
                        && u_setup.s3_x_top == u_reference.s3_x_top && u_setup.s3_x_bottom == u_reference.s3_x_bottom
                        && u_setup.s3_height == u_reference.s3_height && u_setup.s3_dose == u_reference.s3_dose
                        && u_setup.s3_direction == u_reference.s3_direction && u_setup.s3_exponent == u_reference.s3_exponent);
    spans_match: assert (u_setup.span == u_reference.span);
    reciprocals_match: assert (u_setup.u_reciprocal.stage_divisor == u_reference.u_reciprocal.stage_divisor
                               && u_setup.u_reciprocal.stage_remainder == u_reference.u_reciprocal.stage_remainder
                               && u_setup.u_reciprocal.stage_quotient == u_reference.u_reciprocal.stage_quotient
                               && u_setup.u_reciprocal.stage_power == u_reference.u_reciprocal.stage_power);
    valids_match: assert (u_setup.s8_edge == u_reference.s8_edge && u_setup.s8_band_end == u_reference.s8_band_end
                          && u_setup.s9_edge == u_reference.s9_edge && u_setup.s9_band_end == u_reference.s9_band_end
                          && u_setup.s10_edge == u_reference.s10_edge && u_setup.s10_band_end == u_reference.s10_band_end);
    s8_matches: assert (!u_setup.s8_edge || (u_setup.s8_single == u_reference.s8_single
                        && u_setup.s8_first_pass == u_reference.s8_first_pass && u_setup.s8_reach == u_reference.s8_reach
                        && u_setup.s8_window == u_reference.s8_window && u_setup.s8_anchor == u_reference.s8_anchor
                        && u_setup.s8_height == u_reference.s8_height && u_setup.s8_dose == u_reference.s8_dose
                        && u_setup.s8_direction == u_reference.s8_direction && u_setup.s8_exponent == u_reference.s8_exponent));
    s8_products_match: assert (!u_setup.s8_edge || (u_setup.s8_square_first == u_reference.s8_square_first
                               && u_setup.s8_square_last == u_reference.s8_square_last
                               && u_setup.s8_single_term == u_reference.s8_single_term
                               && u_setup.s8_dose_height == u_reference.s8_dose_height));
    s9_matches: assert (!u_setup.s9_edge || (u_setup.s9_single == u_reference.s9_single
                        && u_setup.s9_first_pass == u_reference.s9_first_pass && u_setup.s9_reach == u_reference.s9_reach
                        && u_setup.s9_window == u_reference.s9_window && u_setup.s9_reciprocal == u_reference.s9_reciprocal
                        && u_setup.s9_single_term == u_reference.s9_single_term && u_setup.s9_height == u_reference.s9_height
                        && u_setup.s9_dose == u_reference.s9_dose && u_setup.s9_dose_height == u_reference.s9_dose_height
                        && u_setup.s9_direction == u_reference.s9_direction && u_setup.s9_exponent == u_reference.s9_exponent));
    s9_products_match: assert (!u_setup.s9_edge || (u_setup.s9_first_low == u_reference.s9_first_low
                               && u_setup.s9_first_high == u_reference.s9_first_high && u_setup.s9_last_low == u_reference.s9_last_low
                               && u_setup.s9_last_high == u_reference.s9_last_high
                               && u_setup.s9_interior_low == u_reference.s9_interior_low
                               && u_setup.s9_interior_high == u_reference.s9_interior_high));
    s10_matches: assert (!u_setup.s10_edge || (u_setup.s10_single == u_reference.s10_single
                         && u_setup.s10_first_pass == u_reference.s10_first_pass && u_setup.s10_reach == u_reference.s10_reach
                         && u_setup.s10_window == u_reference.s10_window && u_setup.s10_product_first == u_reference.s10_product_first
                         && u_setup.s10_product_last == u_reference.s10_product_last
                         && u_setup.s10_product_interior == u_reference.s10_product_interior
                         && u_setup.s10_reciprocal == u_reference.s10_reciprocal && u_setup.s10_single_term == u_reference.s10_single_term
                         && u_setup.s10_height == u_reference.s10_height && u_setup.s10_dose == u_reference.s10_dose
                         && u_setup.s10_dose_height == u_reference.s10_dose_height && u_setup.s10_direction == u_reference.s10_direction
                         && u_setup.s10_exponent == u_reference.s10_exponent));
  end

  // states the proof is about
  always_comb begin
    if (rst_n && reset_seen) begin
      edge_written: cover (gated.edge_write && gated.interior_step != 34'd0);
      held_while_idle: cover (!gated.edge_write && gated.first_term != reference.first_term);
    end
  end

endmodule
