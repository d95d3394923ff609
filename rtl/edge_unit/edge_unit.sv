module edge_unit #(
  parameter int LANES = raster_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  row,
  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [4:0]  bc_pass,
  input  logic [63:0] bc_data,
  output logic        gray_valid,
  output logic [31:0] gray_data,
  output logic        saturated,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // chains are stitched in the netlist
  assign scan_out = '0;

  // broadcast registers at the pins
  logic        command_valid;
  logic [1:0]  command_kind;
  logic [4:0]  command_pass;
  logic [63:0] command_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_kind <= '0;
      command_pass <= '0;
      command_data <= '0;
    end else begin
      command_valid <= bc_valid;
      command_kind <= bc_kind;
      command_pass <= bc_pass;
      command_data <= bc_data;
    end
  end

  // edge setup
  logic              setup_write;
  logic              setup_band_end;
  logic              first_pass;
  logic signed [9:0] setup_reach;
  logic [6:0]        setup_window;
  logic [4:0]        height;
  logic [4:0]        setup_dose;
  logic [8:0]        setup_dose_height;
  logic              setup_direction;
  logic [25:0]       first_term;
  logic [25:0]       last_term;
  logic [33:0]       interior_base;
  logic [33:0]       interior_step;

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
    .edge_write(setup_write),
    .band_end(setup_band_end),
    .first_pass(first_pass),
    .reach(setup_reach),
    .window(setup_window),
    .height(height),
    .dose(setup_dose),
    .dose_height(setup_dose_height),
    .direction(setup_direction),
    .first_term(first_term),
    .last_term(last_term),
    .interior_base(interior_base),
    .interior_step(interior_step)
  );

  // control beside the two lane stages
  logic              area_write;
  logic              area_band_end;
  logic signed [9:0] area_reach;
  logic [6:0]        area_window;
  logic [4:0]        area_dose;
  logic [8:0]        area_dose_height;
  logic              area_direction;
  logic              level_write;
  logic              level_band_end;
  logic signed [9:0] level_reach;
  logic [6:0]        level_window;
  logic [8:0]        level_dose_height;
  logic              level_direction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_write <= 1'b0;
      area_band_end <= 1'b0;
      area_reach <= '0;
      area_window <= '0;
      area_dose <= '0;
      area_dose_height <= '0;
      area_direction <= 1'b0;
      level_write <= 1'b0;
      level_band_end <= 1'b0;
      level_reach <= '0;
      level_window <= '0;
      level_dose_height <= '0;
      level_direction <= 1'b0;
    end else begin
      area_write <= setup_write;
      area_band_end <= setup_band_end;
      area_reach <= setup_reach;
      area_window <= setup_window;
      area_dose <= setup_dose;
      area_dose_height <= setup_dose_height;
      area_direction <= setup_direction;
      level_write <= area_write;
      level_band_end <= area_band_end;
      level_reach <= area_reach;
      level_window <= area_window;
      level_dose_height <= area_dose_height;
      level_direction <= area_direction;
    end
  end

  // coverage lanes; lane -1 evaluates the pixel before the window
  logic [8:0]        level [-1:LANES-1];
  logic [LANES:0][9:0] delta;

  for (genvar k = -1; k < LANES; k++) begin : g_lane
    logic [9:0] lane_delta;
    logic [9:0] lane_remainder;

    coverage_lane #(
      .LANES(LANES),
      .INDEX(k)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .first_pass(first_pass),
      .reach(setup_reach),
      .height(height),
      .first_term(first_term),
      .last_term(last_term),
      .interior_base(interior_base),
      .interior_step(interior_step),
      .dose(area_dose),
      .direction(level_direction),
      .dose_height(level_dose_height),
      .previous_level(k < 0 ? 9'd0 : level[k < 0 ? -1 : k - 1]),
      .level(level[k]),
      .delta(lane_delta),
      .remainder(lane_remainder)
    );

    if (k >= 0) begin : g_delta
      assign delta[k] = lane_delta;
    end

    if (k == LANES - 1) begin : g_remainder
      assign delta[LANES] = lane_remainder;
    end
  end

  // accumulator and finish
  logic [5:0]        finish_address;
  logic              finish_clear;
  logic [1:0][12:0]  finish_data;
  logic              band_done;

  row_accumulator #(
    .LANES(LANES)
  ) u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .delta(delta),
    .reach(level_reach),
    .window(level_window),
    .edge_write(level_write),
    .band_end(level_band_end),
    .finish_address(finish_address),
    .finish_clear(finish_clear),
    .finish_data(finish_data),
    .band_done(band_done)
  );

  row_finish u_finish (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_data(command_data),
    .start(band_done),
    .read_address(finish_address),
    .read_clear(finish_clear),
    .read_data(finish_data),
    .gray_valid(gray_valid),
    .gray_data(gray_data),
    .saturated(saturated)
  );

endmodule
