module buffer_gating_proof
  import raster_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   gray_valid,
  input  logic [127:0] gray_data,
  input  logic         read_enable,
  input  logic [1:0]   read_row,
  input  logic [8:0]   read_address
);

  logic        band_written;
  logic [31:0] read_data;
  logic        reference_band_written;
  logic [31:0] reference_read_data;

  row_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gray_valid(gray_valid),
    .gray_data(gray_data),
    .band_written(band_written),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_address(read_address),
    .read_data(read_data)
  );

  row_buffer_reference u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gray_valid(gray_valid),
    .gray_data(gray_data),
    .band_written(reference_band_written),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_address(read_address),
    .read_data(reference_read_data)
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
    same_band_written: assert (band_written == reference_band_written);
    same_read_data: assert (read_data == reference_read_data);
  end

  // every SRAM sees the same writes and reads; its data is written only with write_enable
  logic same_writes;
  logic same_reads;

  assign same_writes = u_buffer.u_row_buffer0.write_enable == u_reference.u_row_buffer0.write_enable
                    && u_buffer.u_row_buffer1.write_enable == u_reference.u_row_buffer1.write_enable
                    && u_buffer.u_row_buffer2.write_enable == u_reference.u_row_buffer2.write_enable
                    && u_buffer.u_row_buffer3.write_enable == u_reference.u_row_buffer3.write_enable
                    && u_buffer.write_address[0] == u_reference.write_address[0]
                    && u_buffer.write_address[1] == u_reference.write_address[1]
                    && u_buffer.write_address[2] == u_reference.write_address[2]
                    && u_buffer.write_address[3] == u_reference.write_address[3]
                    && (!u_buffer.u_row_buffer0.write_enable || u_buffer.u_row_buffer0.write_data == u_reference.u_row_buffer0.write_data)
                    && (!u_buffer.u_row_buffer1.write_enable || u_buffer.u_row_buffer1.write_data == u_reference.u_row_buffer1.write_data)
                    && (!u_buffer.u_row_buffer2.write_enable || u_buffer.u_row_buffer2.write_data == u_reference.u_row_buffer2.write_data)
                    && (!u_buffer.u_row_buffer3.write_enable || u_buffer.u_row_buffer3.write_data == u_reference.u_row_buffer3.write_data);
  assign same_reads = u_buffer.u_row_buffer0.read_enable == u_reference.u_row_buffer0.read_enable
                   && u_buffer.u_row_buffer1.read_enable == u_reference.u_row_buffer1.read_enable
                   && u_buffer.u_row_buffer2.read_enable == u_reference.u_row_buffer2.read_enable
                   && u_buffer.u_row_buffer3.read_enable == u_reference.u_row_buffer3.read_enable;

  always_comb begin
    same_sram_writes: assert (same_writes);
    same_sram_reads: assert (same_reads);
  end

  // helper invariants for the induction
  always_comb begin
    counters_match: assert (u_buffer.input_valid == u_reference.input_valid && u_buffer.word == u_reference.word
                            && u_buffer.rows_ahead == u_reference.rows_ahead);
    reads_match: assert (u_buffer.read_pending == u_reference.read_pending && u_buffer.captured_row == u_reference.captured_row
                         && u_buffer.pending_row == u_reference.pending_row && u_buffer.captured == u_reference.captured);
    inputs_match: assert ((!u_buffer.input_valid[0] || u_buffer.input_data[0] == u_reference.input_data[0])
                          && (!u_buffer.input_valid[1] || u_buffer.input_data[1] == u_reference.input_data[1])
                          && (!u_buffer.input_valid[2] || u_buffer.input_data[2] == u_reference.input_data[2])
                          && (!u_buffer.input_valid[3] || u_buffer.input_data[3] == u_reference.input_data[3]));
  end

  // states the proof is about
  always_comb begin
    if (rst_n && reset_seen) begin
      band_complete: cover (band_written);
      held_while_idle: cover (!u_buffer.input_valid[2] && u_buffer.input_data[2] != u_reference.input_data[2]);
    end
  end

endmodule
