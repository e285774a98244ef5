// FIFO for one bank's returns, written straight from the bank's output register
module sf_return_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // DEPTH is a power of two, so the pointers wrap by themselves and their
  // extra top bit tells a full FIFO from an empty one.
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [WIDTH-1:0]      entries [DEPTH];

  assign not_empty = write_pointer != read_pointer;
  assign head_data = entries[read_pointer[POINTER_BITS-1:0]];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer[POINTER_BITS-1:0]] <= push_data;
  end

endmodule
