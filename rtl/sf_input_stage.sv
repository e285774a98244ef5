// Registered skid buffer in front of the router. The output register is the
// first pipeline stage, and a second register catches the transfer that
// arrives while the output is stalled, so the ready can come from a flop.
// Each entry carries a mark, which is loaded with the transfer and can be set
// later while the entry waits.
module sf_input_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_mark,

  // router side
  output logic             out_valid,
  input  logic             out_taken,
  output logic [WIDTH-1:0] out_data,
  output logic             out_mark,

  // marks set on the waiting entries
  output logic [WIDTH-1:0] skid_data,
  input  logic             set_out_mark,
  input  logic             set_skid_mark
);

  logic accept;
  logic advance;
  logic skid_valid;
  logic skid_valid_next;
  logic skid_mark;

  assign accept = in_valid && in_ready;
  assign advance = !out_valid || out_taken;

  // skid register state
  always_comb begin
    skid_valid_next = skid_valid;
    if (advance)
      skid_valid_next = 1'b0;
    else if (accept)
      skid_valid_next = 1'b1;
  end

  // valid and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance)
        out_valid <= skid_valid || accept;
      skid_valid <= skid_valid_next;
      in_ready <= enable && !skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (advance && skid_valid)
      out_data <= skid_data;
    else if (advance && accept)
      out_data <= in_data;
    if (!skid_valid)
      skid_data <= in_data;
  end

  // marks
  always_ff @(posedge clk) begin
    if (advance && skid_valid)
      out_mark <= skid_mark || set_skid_mark;
    else if (advance && accept)
      out_mark <= in_mark;
    else if (set_out_mark)
      out_mark <= 1'b1;
    if (!skid_valid)
      skid_mark <= in_mark;
    else if (set_skid_mark)
      skid_mark <= 1'b1;
  end

endmodule
