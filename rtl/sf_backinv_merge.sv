// Back-invalidate merge. Each bank sends at most BACKINV_SLOTS back-invalidates
// that the port has not yet accepted, so a FIFO of that depth per bank never
// overflows. A round-robin pick over the banks loads the back-invalidate
// register, which puts the bank number back into the line address, and the
// bank gets a done pulse once the port has accepted it.
module sf_backinv_merge
  import sf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // bank returns, {tag, set, line}
  input  logic [BANKS-1:0]                        bank_valid,
  input  logic [TAG_BITS+SET_BITS+LINE_BITS-1:0] bank_line [BANKS],
  output logic [BANKS-1:0]                        bank_done,

  // back-invalidate port
  output logic                                    backinv_valid,
  input  logic                                    backinv_ready,
  output logic [BACKINV_ADDR_BITS-1:0]            backinv_addr
);

  localparam int ENTRY_BITS = TAG_BITS + SET_BITS + LINE_BITS;

  logic [BANKS-1:0]      waiting;
  logic [ENTRY_BITS-1:0] head_entry [BANKS];
  logic [BANKS-1:0]      grant;
  logic [BANKS-1:0]      pop;
  logic [ENTRY_BITS-1:0] granted_entry;
  logic [BANK_BITS-1:0]  granted_bank;
  logic [BANK_BITS-1:0]  backinv_bank;
  logic                  advance;

  assign advance = !backinv_valid || backinv_ready;
  assign pop = advance ? grant : '0;

  // per-bank FIFOs
  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    sf_return_fifo #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (BACKINV_SLOTS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (bank_valid[b]),
      .push_data (bank_line[b]),
      .pop       (pop[b]),
      .not_empty (waiting[b]),
      .head_data (head_entry[b])
    );
  end

  // bank pick
  sf_round_robin #(
    .WIDTH (BANKS)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting),
    .advance (advance),
    .grant   (grant)
  );

  always_comb begin
    granted_entry = '0;
    granted_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted_entry = granted_entry | ({ENTRY_BITS{grant[b]}} & head_entry[b]);
      granted_bank = granted_bank | ({BANK_BITS{grant[b]}} & BANK_BITS'(b));
    end
  end

  // back-invalidate register, address bits 45 to 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backinv_valid <= 1'b0;
      backinv_addr <= '0;
      backinv_bank <= '0;
      bank_done <= '0;
    end else begin
      if (advance)
        backinv_valid <= waiting != '0;
      if (advance && waiting != '0) begin
        backinv_addr <= {granted_entry[ENTRY_BITS-1:LINE_BITS], granted_bank, granted_entry[LINE_BITS-1:0]};
        backinv_bank <= granted_bank;
      end
      bank_done <= BANKS'(backinv_valid && backinv_ready) << backinv_bank;
    end
  end

endmodule
