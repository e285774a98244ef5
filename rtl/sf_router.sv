// Address router between the input stages and the bank queues. Each cycle it
// looks at the head of the snoop stage and of the local stage, selects the
// bank from address bits 11 to 9 and loads the request into the router
// register with a valid for that bank only. A request issues when its bank has
// a queue credit. A snoop also needs a free reorder-buffer entry and takes the
// next sequence number, and a lookup also needs one of its bank's decision
// slots.
module sf_router
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // snoop stage head
  input  logic                       snoop_valid,
  output logic                       snoop_taken,
  input  logic [TAG_BITS-1:0]        snoop_tag,
  input  logic [SET_BITS-1:0]        snoop_set,
  input  logic [BANK_BITS-1:0]       snoop_bank,
  input  logic [3:0]                 snoop_type,

  // local stage head
  input  logic                       local_valid,
  output logic                       local_taken,
  input  logic [TAG_BITS-1:0]        local_tag,
  input  logic [SET_BITS-1:0]        local_set,
  input  logic [BANK_BITS-1:0]       local_bank,
  input  logic [1:0]                 local_op,
  input  logic [1:0]                 local_region,
  input  logic [LOOKUP_TAG_BITS-1:0] local_lookup_tag,
  input  logic                       local_stale,

  // returned resources
  input  logic [SEQ_BITS:0]          response_retired,
  input  logic [BANKS-1:0]           decision_release,
  input  logic [BANKS-1:0]           snoop_credit,
  input  logic [BANKS-1:0]           local_credit,

  // router register, shared by the banks
  output logic [BANKS-1:0]           bank_snoop_valid,
  output logic [TAG_BITS-1:0]        bank_snoop_tag,
  output logic [SET_BITS-1:0]        bank_snoop_set,
  output logic [3:0]                 bank_snoop_type,
  output logic [SEQ_BITS-1:0]        bank_snoop_seq,
  output logic [BANKS-1:0]           bank_local_valid,
  output logic [TAG_BITS-1:0]        bank_local_tag,
  output logic [SET_BITS-1:0]        bank_local_set,
  output logic [1:0]                 bank_local_op,
  output logic [1:0]                 bank_local_region,
  output logic [LOOKUP_TAG_BITS-1:0] bank_local_lookup_tag,
  output logic                       bank_local_stale,

  output logic                       banks_ready
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_BITS = $clog2(DECISION_SLOTS + 1);

  logic [CREDIT_BITS-1:0] snoop_credits [BANKS];
  logic [CREDIT_BITS-1:0] local_credits [BANKS];
  logic [SLOT_BITS-1:0]   decision_slots [BANKS];
  logic [BANKS-1:0]       bank_granted;
  logic [BANKS-1:0]       snoop_issue;
  logic [BANKS-1:0]       local_issue;
  logic [BANKS-1:0]       lookup_issue;
  logic [SEQ_BITS:0]      snoop_sequence;
  logic                   reorder_full;
  logic                   local_lookup;

  // snoop issue
  assign reorder_full = snoop_sequence[SEQ_BITS] != response_retired[SEQ_BITS]
                     && snoop_sequence[SEQ_BITS-1:0] == response_retired[SEQ_BITS-1:0];
  assign snoop_taken = snoop_valid && snoop_credits[snoop_bank] != '0 && !reorder_full;
  assign snoop_issue = snoop_taken ? BANKS'(1) << snoop_bank : '0;

  // local issue
  assign local_lookup = !local_op[1];
  assign local_taken = local_valid
                    && local_credits[local_bank] != '0
                    && (!local_lookup || decision_slots[local_bank] != '0);
  assign local_issue = local_taken ? BANKS'(1) << local_bank : '0;
  assign lookup_issue = local_lookup ? local_issue : '0;

  // credits and decision slots
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        snoop_credits[b] <= '0;
        local_credits[b] <= '0;
        decision_slots[b] <= SLOT_BITS'(DECISION_SLOTS);
      end else begin
        snoop_credits[b] <= snoop_credits[b] + CREDIT_BITS'(snoop_credit[b]) - CREDIT_BITS'(snoop_issue[b]);
        local_credits[b] <= local_credits[b] + CREDIT_BITS'(local_credit[b]) - CREDIT_BITS'(local_issue[b]);
        decision_slots[b] <= decision_slots[b] + SLOT_BITS'(decision_release[b]) - SLOT_BITS'(lookup_issue[b]);
      end
    end
  end

  // end of reset, once every bank has granted its full queues
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_granted[b] = snoop_credits[b] == CREDIT_BITS'(QUEUE_DEPTH)
                     && local_credits[b] == CREDIT_BITS'(QUEUE_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      banks_ready <= 1'b0;
    else if (bank_granted == '1)
      banks_ready <= 1'b1;
  end

  // router register valids and sequence number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_snoop_valid <= '0;
      bank_local_valid <= '0;
      snoop_sequence <= '0;
    end else begin
      bank_snoop_valid <= snoop_issue;
      bank_local_valid <= local_issue;
      if (snoop_taken)
        snoop_sequence <= snoop_sequence + 1'b1;
    end
  end

  // router register fields
  always_ff @(posedge clk) begin
    if (snoop_taken) begin
      bank_snoop_tag <= snoop_tag;
      bank_snoop_set <= snoop_set;
      bank_snoop_type <= snoop_type;
      bank_snoop_seq <= snoop_sequence[SEQ_BITS-1:0];
    end
    if (local_taken) begin
      bank_local_tag <= local_tag;
      bank_local_set <= local_set;
      bank_local_op <= local_op;
      bank_local_region <= local_region;
      bank_local_lookup_tag <= local_lookup_tag;
      bank_local_stale <= local_stale;
    end
  end

endmodule
