// Round-robin pick that starts after the last granted requester
module sf_round_robin #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;

  // lowest request above the last grant, else the lowest request
  assign masked = request & above_last;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      above_last <= '0;
    else if (advance && request != '0)
      above_last <= ~((grant << 1) - 1'b1);
  end

endmodule
