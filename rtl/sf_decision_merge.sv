// Decision merge. Each bank returns its lookups' decisions in order into a
// FIFO of its own, which cannot overflow because the router reserves an entry
// when it issues the lookup. A round-robin pick over the banks with a waiting
// decision loads the decision register. Once the port has accepted the
// decision, the bank gets a done pulse, and the same pulse returns the slot to
// the router.
module sf_decision_merge
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       force_broadcast,

  // bank returns
  input  logic [BANKS-1:0]           bank_valid,
  input  logic [BANKS-1:0]           bank_broadcast,
  input  logic [LOOKUP_TAG_BITS-1:0] bank_lookup_tag [BANKS],
  output logic [BANKS-1:0]           bank_done,

  // decision port
  output logic                       decision_valid,
  input  logic                       decision_ready,
  output logic                       decision_broadcast,
  output logic [LOOKUP_TAG_BITS-1:0] decision_tag
);

  localparam int ENTRY_BITS = LOOKUP_TAG_BITS + 1;

  logic [BANKS-1:0]      waiting;
  logic [ENTRY_BITS-1:0] head_entry [BANKS];
  logic [BANKS-1:0]      grant;
  logic [BANKS-1:0]      pop;
  logic [ENTRY_BITS-1:0] granted_entry;
  logic [BANK_BITS-1:0]  granted_bank;
  logic [BANK_BITS-1:0]  decision_bank;
  logic                  advance;

  assign advance = !decision_valid || decision_ready;
  assign pop = advance ? grant : '0;

  // per-bank FIFOs
  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    sf_return_fifo #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (DECISION_SLOTS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (bank_valid[b]),
      .push_data ({bank_broadcast[b], bank_lookup_tag[b]}),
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

  // decision register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_broadcast <= 1'b0;
      decision_tag <= '0;
      decision_bank <= '0;
      bank_done <= '0;
    end else begin
      if (advance)
        decision_valid <= waiting != '0;
      if (advance && waiting != '0) begin
        decision_broadcast <= granted_entry[ENTRY_BITS-1] || force_broadcast;
        decision_tag <= granted_entry[LOOKUP_TAG_BITS-1:0];
        decision_bank <= granted_bank;
      end
      bank_done <= BANKS'(decision_valid && decision_ready) << decision_bank;
    end
  end

endmodule
