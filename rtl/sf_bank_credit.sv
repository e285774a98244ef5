// Credit return for one bank queue
module sf_bank_credit
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic grant,
  input  logic freed,
  output logic credit
);

  localparam int OWED_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [OWED_BITS-1:0] owed;
  logic                 send;

  // A freed entry returns its credit at once. Credits still owed from the
  // grant after the init sweep go out one a cycle in the other cycles.
  assign send = freed || owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= send;
      if (grant) begin
        owed <= OWED_BITS'(QUEUE_DEPTH);
      end else if (!freed && owed != '0) begin
        owed <= owed - 1'b1;
      end
    end
  end

endmodule
