module accumulator_gating_proof
  import raster_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES:0][9:0] delta,
  input  logic signed [9:0]   reach,
  input  logic [6:0]          window,
  input  logic                edge_write,
  input  logic                band_end,
  input  logic [5:0]          finish_address,
  input  logic                finish_clear
);

  localparam int SLOTS = 16;

  logic [1:0][12:0] finish_data;
  logic             band_done;
  logic [1:0][12:0] reference_finish_data;
  logic             reference_band_done;

  row_accumulator #(
    .LANES(LANES)
  ) u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .delta(delta),
    .reach(reach),
    .window(window),
    .edge_write(edge_write),
    .band_end(band_end),
    .finish_address(finish_address),
    .finish_clear(finish_clear),
    .finish_data(finish_data),
    .band_done(band_done)
  );

  row_accumulator_reference #(
    .LANES(LANES)
  ) u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .delta(delta),
    .reach(reach),
    .window(window),
    .edge_write(edge_write),
    .band_end(band_end),
    .finish_address(finish_address),
    .finish_clear(finish_clear),
    .finish_data(reference_finish_data),
    .band_done(reference_band_done)
  );

  // the initial state is free, so checks start after a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // functional mode; in scan shift every gate is open
  always_comb begin
    functional_mode: assume (!scan_en);
  end

  // every port in every cycle
  always_comb begin
    if (rst_n && reset_seen) begin
      same_finish_data: assert (finish_data == reference_finish_data);
      same_band_done: assert (band_done == reference_band_done);
    end
  end

  // helper invariants for the induction: both banks match, and a held slot matches while its enable is set
  logic same_banks;
  logic same_slots;

  always_comb begin
    same_banks = 1'b1;
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < PIXELS; p++) begin
        same_banks = same_banks && u_accumulator.bank[k][p] == u_reference.bank[k][p];
      end
    end
    same_slots = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      same_slots = same_slots && (!u_accumulator.slot_enable[i] || (u_accumulator.slot_delta[i] == u_reference.slot_delta[i]
                                  && u_accumulator.slot_group[i] == u_reference.slot_group[i]));
    end
  end

  always_comb begin
    if (rst_n && reset_seen) begin
      banks_match: assert (same_banks);
      controls_match: assert (u_accumulator.active == u_reference.active && u_accumulator.slot_band_end == u_reference.slot_band_end
                              && u_accumulator.slot_enable == u_reference.slot_enable);
      slots_match: assert (same_slots);
    end
  end

  // states the proof is about
  always_comb begin
    if (rst_n && reset_seen) begin
      pixel_read: cover (finish_data[0] != 13'd0);
      held_while_idle: cover (u_accumulator.slot_enable[3] == 1'b0 && u_accumulator.slot_delta[3] != u_reference.slot_delta[3]);
    end
  end

endmodule
