// Victim way for an allocating lookup
module sf_victim_select
  import sf_pkg::*;
(
  input  logic [WAYS-1:0]                 way_valid,
  input  logic [WAYS-1:0]                 way_good,
  // counts are not used by the present rules
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WAYS-1:0][COUNT_BITS-1:0] way_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]                      plru,
  output logic [WAYS-1:0]                 victim,
  output logic                            found
);

  logic [WAYS-1:0] free;
  logic [WAYS-1:0] plru_way;
  logic [WAYS-1:0] plru_choice;

  // free ways
  assign free = ~way_valid & way_good;

  // way named by the pseudo-LRU bits
  assign plru_way[0] = !plru[0] && !plru[1];
  assign plru_way[1] = !plru[0] && plru[1];
  assign plru_way[2] = plru[0] && !plru[2];
  assign plru_way[3] = plru[0] && plru[2];
  assign plru_choice = plru_way & way_good;

  // rules in order
  always_comb begin
    if (free != '0) begin
      victim = free & (~free + 1'b1);
    end else if (plru_choice != '0) begin
      victim = plru_choice;
    end else begin
      victim = way_good & (~way_good + 1'b1);
    end
  end

  assign found = (way_good != '0);

endmodule
