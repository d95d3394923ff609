module prefetch_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count
);

  logic [WIDTH-1:0] entry [3];
  logic [2:0]       valid;
  logic [1:0]       count_after_pop;

  assign head_valid = valid[0];
  assign head_data = entry[0];
  assign count = {1'b0, valid[0]} + {1'b0, valid[1]} + {1'b0, valid[2]};
  assign count_after_pop = count - {1'b0, pop};

  // shift on pop, push into the first free place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 3'b000;
      for (int i = 0; i < 3; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (push && count_after_pop == 2'(i)) begin
          entry[i] <= push_data;
          valid[i] <= 1'b1;
        end else if (pop) begin
          entry[i] <= (i < 2) ? entry[(i + 1) % 3] : entry[i];
          valid[i] <= (i < 2) ? valid[(i + 1) % 3] : 1'b0;
        end
      end
    end
  end

endmodule
