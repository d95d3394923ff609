module edge_bucket (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        full,
  input  logic        read_request,
  output logic        empty,
  output logic        read_data_valid,
  output logic [63:0] read_data
);

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        write_enable;
  logic        read_pending;
  logic [31:0] sram_data_lo;
  logic [31:0] sram_data_hi;
  logic        capture_clk;

  // full and empty compare registered pointers, so a slot is never read and written in one cycle
  assign full = (write_pointer[8:0] == read_pointer[8:0]) && (write_pointer[9] != read_pointer[9]);
  assign empty = write_pointer == read_pointer;
  assign write_enable = write_valid && !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 10'd1;
      end
      read_pending <= read_request;
      read_data_valid <= read_pending;
    end
  end

  sram_32x512 u_bucket_lo (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_pointer[8:0]),
    .write_data(write_data[31:0]),
    .read_enable(read_request),
    .read_address(read_pointer[8:0]),
    .read_data(sram_data_lo)
  );

  sram_32x512 u_bucket_hi (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_pointer[8:0]),
    .write_data(write_data[63:32]),
    .read_enable(read_request),
    .read_address(read_pointer[8:0]),
    .read_data(sram_data_hi)
  );

  // read data capture, clocked only after a read
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending || !rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= {sram_data_hi, sram_data_lo};
    end
  end

endmodule
