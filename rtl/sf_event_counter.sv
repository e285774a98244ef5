// 32-bit event counter on a gated clock
module sf_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 clear,
  input  logic                 freeze,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic enable;
  logic gated_clk;

  // The gate also opens in reset, so that the synchronous reset reaches the
  // counter. A freeze holds the gate closed against steps alone, so a clear
  // and the reset still get through.
  assign enable = (step != '0 && !freeze) || clear || !rst_n;

  sf_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear)
      count <= '0;
    else
      count <= count + 32'(step);
  end

endmodule
