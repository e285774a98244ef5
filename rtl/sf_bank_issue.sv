// Issue and SRAM port control. After reset the init sweep writes every set of
// the four ways with an all-zero word. Then at each edge the port writes the
// pending update register if the request in the read stage may load a new
// one, else reads for one request from the snoop or local queue (alternating
// when both are ready), else writes a pending update. The issuing request is
// registered into the read stage with its tag parity, forwarding compares,
// pseudo-LRU bits and live-victim compare.
module sf_bank_issue
  import sf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // snoop candidate
  input  logic                           snoop_ready,
  input  logic [TAG_BITS-1:0]            snoop_tag,
  input  logic [SET_BITS-1:0]            snoop_set,
  input  logic [3:0]                     snoop_type,
  input  logic [SEQ_BITS-1:0]            snoop_seq,
  output logic                           snoop_issue,

  // local candidate
  input  logic                           local_ready,
  input  logic [TAG_BITS-1:0]            local_tag,
  input  logic [SET_BITS-1:0]            local_set,
  input  logic [1:0]                     local_op,
  input  logic [1:0]                     local_region,
  input  logic [LOOKUP_TAG_BITS-1:0]     local_lookup_tag,
  input  logic                           local_stale,

  // update register
  input  logic                           update_valid,
  input  logic                           update_pending,
  input  logic [SET_BITS-1:0]            update_set,
  input  logic [1:0]                     update_way,
  input  logic [WORD_BITS-1:0]           update_word,
  output logic                           update_write,

  // live-victim compare of the issuing request
  output logic [TAG_BITS-1:0]            issue_tag,
  output logic [SET_BITS-1:0]            issue_set,
  input  logic [VICTIM_ENTRIES-1:0]      issue_victim_hit,
  input  logic                           issue_victim_clean,

  // pseudo-LRU bits of the issuing set, and the write in flight
  input  logic [2:0]                     plru_read_bits,
  input  logic                           plru_write_valid,
  input  logic [SET_BITS-1:0]            plru_write_set,
  input  logic [2:0]                     plru_write_bits,

  // SRAM port
  output logic [WAYS-1:0]                sram_enable,
  output logic [WAYS-1:0]                sram_write,
  output logic [SET_BITS-1:0]            sram_address,
  output logic [WORD_BITS-1:0]           sram_write_data,

  // init sweep
  output logic                           sweep_active,
  output logic [SET_BITS-1:0]            sweep_set,
  output logic                           sweep_done,

  // request in the read stage
  output logic                           access_valid,
  output logic                           access_snoop,
  output logic [TAG_BITS-1:0]            access_tag,
  output logic                           access_tag_parity,
  output logic [SET_BITS-1:0]            access_set,
  output logic [3:0]                     access_type,
  output logic [1:0]                     access_op,
  output logic [1:0]                     access_region,
  output logic [LOOKUP_TAG_BITS-1:0]     access_lookup_tag,
  output logic [SEQ_BITS-1:0]            access_seq,
  output logic                           access_stale,
  output logic                           access_match_access,
  output logic                           access_match_update,
  output logic [2:0]                     access_plru,
  output logic [VICTIM_ENTRIES-1:0]      access_victim_hit,
  output logic                           access_victim_clean
);

  logic       prefer_local;
  logic       pick_local;
  logic       local_issue;
  logic       access_may_update;
  logic       write_first;
  logic       read_slot;
  logic       issue;
  logic [2:0] issue_plru;

  // init sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_done = sweep_active && sweep_set == '1;

  // A request in the read stage may load the update register at the next edge
  // unless it is an unknown snoop or has already hit a live victim. We do not
  // wait for the loop's result, so a pending word is sometimes written a cycle
  // earlier than needed.
  assign access_may_update = access_valid
                          && !(access_snoop && access_type > SNOOP_INVALIDATE)
                          && access_victim_hit == '0;

  // port schedule
  assign write_first = update_pending && access_may_update;
  assign read_slot = !sweep_active && !write_first;
  assign pick_local = local_ready && (!snoop_ready || prefer_local);
  assign snoop_issue = read_slot && snoop_ready && !pick_local;
  assign local_issue = read_slot && pick_local;
  assign issue = snoop_issue || local_issue;
  assign update_write = !sweep_active && update_pending && (write_first || !issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_local <= 1'b0;
    end else if (issue) begin
      prefer_local <= snoop_issue;
    end
  end

  // SRAM port
  for (genvar w = 0; w < WAYS; w++) begin : g_port
    assign sram_enable[w] = sweep_active || issue || (update_write && update_way == 2'(w));
    assign sram_write[w] = sweep_active || (update_write && update_way == 2'(w));
  end

  always_comb begin
    if (sweep_active) begin
      sram_address = sweep_set;
    end else if (update_write) begin
      sram_address = update_set;
    end else begin
      sram_address = issue_set;
    end
  end

  assign sram_write_data = sweep_active ? '0 : update_word;

  // issuing request
  assign issue_tag = pick_local ? local_tag : snoop_tag;
  assign issue_set = pick_local ? local_set : snoop_set;

  // The pseudo-LRU write registered at the last edge reaches the array only
  // at the next one, so it is forwarded here.
  assign issue_plru = (plru_write_valid && plru_write_set == issue_set) ? plru_write_bits : plru_read_bits;

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      access_snoop <= !pick_local;
      access_tag <= issue_tag;
      access_tag_parity <= ^issue_tag;
      access_set <= issue_set;
      access_type <= snoop_type;
      access_op <= local_op;
      access_region <= local_region;
      access_lookup_tag <= local_lookup_tag;
      access_seq <= snoop_seq;
      access_stale <= local_stale;
      access_match_access <= access_valid && issue_set == access_set;
      access_match_update <= update_valid && issue_set == update_set;
      access_plru <= issue_plru;
      access_victim_hit <= issue_victim_hit;
      access_victim_clean <= issue_victim_clean;
    end
  end

endmodule
