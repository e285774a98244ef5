// Pseudo-LRU bits of every set, in flops with a clock gate for each group of sets
module sf_plru_array
  import sf_pkg::*;
#(
  parameter int GROUP_SETS = 8
) (
  input  logic                clk,
  input  logic                test_mode,
  input  logic                write_enable,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [2:0]          write_bits,
  input  logic [SET_BITS-1:0] read_set,
  output logic [2:0]          read_bits
);

  localparam int GROUPS = SETS / GROUP_SETS;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [2:0] bits [SETS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && write_set[SET_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g)),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    for (genvar m = 0; m < GROUP_SETS; m++) begin : g_set
      logic [2:0] set_bits;

      always_ff @(posedge group_clk) begin
        if (write_enable && write_set == SET_BITS'(g * GROUP_SETS + m)) begin
          set_bits <= write_bits;
        end
      end

      assign bits[g * GROUP_SETS + m] = set_bits;
    end
  end

  assign read_bits = bits[read_set];

endmodule
