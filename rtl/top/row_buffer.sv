module row_buffer
  import raster_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   gray_valid,
  input  logic [127:0] gray_data,
  output logic         band_written,

  input  logic         read_enable,
  input  logic [1:0]   read_row,
  input  logic [8:0]   read_address,
  output logic [31:0]  read_data
);

  localparam logic [8:0] LAST_ADDRESS = 9'(BAND_SLOTS * ROW_WORDS - 1);

  logic [3:0]  input_valid;
  logic [31:0] input_data [4];
  logic [8:0]  write_address [4];
  logic [4:0]  word [4];
  logic [4:0]  rows_ahead [4];
  logic [3:0]  row_done;
  logic        band_complete;
  logic [3:0]  read_pending;
  logic [1:0]  captured_row;
  logic [1:0]  pending_row;
  logic [3:0]  row_read;
  logic [31:0] sram_data [4];
  logic [31:0] captured [4];
  logic [3:0]  capture_clk;

  assign band_complete = (rows_ahead[0] != 5'd0) && (rows_ahead[1] != 5'd0)
                       && (rows_ahead[2] != 5'd0) && (rows_ahead[3] != 5'd0);
  assign band_written = band_complete;

  // partition outputs are registered before the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
      for (int r = 0; r < 4; r++) begin
        input_data[r] <= '0;
      end
    end else begin
      input_valid <= gray_valid;
      for (int r = 0; r < 4; r++) begin
        input_data[r] <= gray_data[32 * r +: 32];
      end
    end
  end

  // slot * 20 + word, kept as a running address
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_done[r] = input_valid[r] && (word[r] == 5'(ROW_WORDS - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        write_address[r] <= '0;
        word[r] <= '0;
        rows_ahead[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (input_valid[r]) begin
          write_address[r] <= (write_address[r] == LAST_ADDRESS) ? 9'd0 : write_address[r] + 9'd1;
          word[r] <= row_done[r] ? 5'd0 : word[r] + 5'd1;
        end
        rows_ahead[r] <= rows_ahead[r] + {4'd0, row_done[r]} - {4'd0, band_complete};
      end
    end
  end

  // read data capture, one gated register a row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      captured_row <= '0;
      pending_row <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        read_pending[r] <= row_read[r];
      end
      if (read_enable) begin
        pending_row <= read_row;
      end
      if (|read_pending) begin
        captured_row <= pending_row;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_read[r] = read_enable && (read_row == 2'(r));
    end
  end

  sram_32x512 u_row_buffer0 (
    .clk(clk),
    .write_enable(input_valid[0]),
    .write_address(write_address[0]),
    .write_data(input_data[0]),
    .read_enable(row_read[0]),
    .read_address(read_address),
    .read_data(sram_data[0])
  );

  sram_32x512 u_row_buffer1 (
    .clk(clk),
    .write_enable(input_valid[1]),
    .write_address(write_address[1]),
    .write_data(input_data[1]),
    .read_enable(row_read[1]),
    .read_address(read_address),
    .read_data(sram_data[1])
  );

  sram_32x512 u_row_buffer2 (
    .clk(clk),
    .write_enable(input_valid[2]),
    .write_address(write_address[2]),
    .write_data(input_data[2]),
    .read_enable(row_read[2]),
    .read_address(read_address),
    .read_data(sram_data[2])
  );

  sram_32x512 u_row_buffer3 (
    .clk(clk),
    .write_enable(input_valid[3]),
    .write_address(write_address[3]),
    .write_data(input_data[3]),
    .read_enable(row_read[3]),
    .read_address(read_address),
    .read_data(sram_data[3])
  );

  for (genvar r = 0; r < 4; r++) begin : g_capture
    clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_pending[r] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(capture_clk[r])
    );

    logic [31:0] data;

    always_ff @(posedge capture_clk[r] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= sram_data[r];
      end
    end

    assign captured[r] = data;
  end

  assign read_data = captured[captured_row];

endmodule
