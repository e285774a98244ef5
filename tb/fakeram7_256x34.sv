// Behavioural model of the kit's 256x34 single-port SRAM, with a parity fault hook
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  // Read data of an idle or writing macro is not defined. We return a word
  // with bad parity there, so a design that uses a word it did not read sees
  // an error in two-state simulators as well.
  localparam logic [33:0] UNDEFINED_WORD = 34'h3_0000_0001;

  logic [33:0] memory [0:255];
  logic        inject_seen;
  int          bank_index;
  int          way_index;
  int          half_index;

  // array access
  // A rising inject_enable flips one stored bit at the next clock edge. A
  // write to the same word at that edge wins.
  always_ff @(posedge clk) begin
    inject_seen <= sf_fault_pkg::inject_enable;
    if (sf_fault_pkg::inject_enable && !inject_seen
        && sf_fault_pkg::inject_bank == bank_index && sf_fault_pkg::inject_way == way_index
        && sf_fault_pkg::inject_set / 256 == half_index) begin
      memory[sf_fault_pkg::inject_set[7:0]][sf_fault_pkg::inject_bit] <= !memory[sf_fault_pkg::inject_set[7:0]][sf_fault_pkg::inject_bit];
    end
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= UNDEFINED_WORD;
    end
  end

  // position from the instance path
  // The bank is the digit after "u_bank" and the way is the last digit
  // before "u_macro", so no parameter has to be passed down through the
  // design. The path may go on below u_macro, to the block that asks. In the
  // derivative's bank, "u_upper" in the path marks the macros of sets 256
  // to 511.
  initial begin : find_position
    string path;
    int bank_at;
    int macro_at;
    path = $sformatf("%m");
    bank_index = -1;
    way_index = -1;
    half_index = 0;
    bank_at = -1;
    macro_at = path.len();
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "9") begin
        bank_at = i + 6;
      end
      if (path.substr(i, i + 6) == "u_macro" && macro_at == path.len()) begin
        macro_at = i;
      end
    end
    if (bank_at >= 0) begin
      bank_index = path[bank_at] - "0";
      for (int i = bank_at + 1; i < macro_at; i++) begin
        if (path[i] >= "0" && path[i] <= "9") begin
          way_index = path[i] - "0";
        end
        if (i + 6 < macro_at && path.substr(i, i + 6) == "u_upper") begin
          half_index = 1;
        end
      end
    end
  end

endmodule
