module row_accumulator #(
  parameter int LANES = raster_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LANES:0][9:0]  delta,
  input  logic signed [9:0]    reach,
  input  logic [6:0]           window,
  input  logic                 edge_write,
  input  logic                 band_end,
  input  logic [5:0]           finish_address,
  input  logic                 finish_clear,
  output logic [1:0][12:0]     finish_data,
  output logic                 band_done
);

  localparam int SLOTS = 16;
  localparam logic signed [9:0] LAST_LANE = 10'(LANES - 1);

  // lane enables: the window's pixels up to pmax, and the remainder pixel
  logic [SLOTS-1:0] lane_enable;

  always_comb begin
    lane_enable = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_enable[j] = edge_write && reach >= 10'(j - 1);
    end
    lane_enable[LANES] = edge_write && reach == LAST_LANE;
  end

  // rotate lane j onto slot (window + j) mod 16
  logic [SLOTS-1:0][9:0]  rotated_delta;
  logic [SLOTS-1:0]       rotated_enable;

  always_comb begin
    rotated_delta = '0;
    rotated_delta[LANES:0] = delta;
    rotated_enable = lane_enable;
    for (int b = 0; b < 4; b++) begin
      if (window[b]) begin
        rotated_delta = {rotated_delta, rotated_delta} >> (10 * (SLOTS - (1 << b)));
        rotated_enable = {rotated_enable, rotated_enable} >> (SLOTS - (1 << b));
      end
    end
  end

  // slot group: slots below the window's start fall in the next group
  logic [SLOTS-1:0][2:0] group;
  logic [SLOTS-1:0]      in_row;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (4'(i) < window[3:0]) begin
        group[i] = window[6:4] + 3'd1;
        in_row[i] = window[6:4] != 3'd7;
      end else begin
        group[i] = window[6:4];
        in_row[i] = 1'b1;
      end
    end
  end

  logic [SLOTS-1:0][9:0]  slot_delta;
  logic [SLOTS-1:0]       slot_enable;
  logic [SLOTS-1:0][2:0]  slot_group;
  logic                   slot_band_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delta <= '0;
      slot_enable <= '0;
      slot_group <= '0;
      slot_band_end <= 1'b0;
    end else begin
      slot_delta <= rotated_delta;
      slot_enable <= rotated_enable & in_row;
      slot_group <= group;
      slot_band_end <= band_end;
    end
  end

  // bank roles swap at band end
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      band_done <= 1'b0;
    end else begin
      active <= active ^ slot_band_end;
      band_done <= slot_band_end;
    end
  end

  // banks, one clock gate for each pixel
  logic [12:0]            bank [2][raster_pkg::PIXELS];
  logic [SLOTS-1:0][12:0] view [2];
  logic [SLOTS-1:0][12:0] slot_sum;

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic                   accumulating;
    logic [SLOTS-1:0][2:0]  view_group;
    logic [SLOTS-1:0][12:0] slot_next;

    assign accumulating = active == 1'(k);

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign view_group[i] = accumulating ? slot_group[i] : finish_address[5:3];
      assign view[k][i] = bank[k][SLOTS * view_group[i] + i];
      assign slot_next[i] = accumulating ? slot_sum[i] : '0;
    end

    for (genvar p = 0; p < raster_pkg::PIXELS; p++) begin : g_pixel
      logic write;
      logic pixel_clock;

      assign write = accumulating ? slot_enable[p % SLOTS] && slot_group[p % SLOTS] == 3'(p / SLOTS) : finish_clear && finish_address == 6'(p / 2);

      clock_gate u_gate (
        .clk(clk),
        .enable(write || !rst_n),
        .test_enable(scan_en),
        .gated_clk(pixel_clock)
      );

      logic [12:0] value;

      always_ff @(posedge pixel_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= slot_next[p % SLOTS];
        end
      end

      assign bank[k][p] = value;
    end
  end

  // accumulate into the active bank
  for (genvar i = 0; i < SLOTS; i++) begin : g_sum
    assign slot_sum[i] = (active ? view[1][i] : view[0][i]) + {{3{slot_delta[i][9]}}, slot_delta[i]};
  end

  // finish reads two pixels of the other bank
  logic [SLOTS-1:0][12:0] finish_view;

  assign finish_view = active ? view[0] : view[1];
  assign finish_data = finish_view[2 * finish_address[2:0] +: 2];

endmodule
