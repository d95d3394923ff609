module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // assertion is synchronized too, so the reset reaches every flop at a clock edge
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // scan shift takes the port directly
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
