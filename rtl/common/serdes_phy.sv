// black box: the PHY's views come from its own team
(* blackbox *)
module serdes_phy (
  input  logic        clk,
  input  logic [31:0] data,
  input  logic        valid,
  output logic        ready,
  output logic        lock,
  output logic [3:0]  lane_p,
  output logic [3:0]  lane_n
);
endmodule
