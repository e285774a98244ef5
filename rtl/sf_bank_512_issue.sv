// Issue and SRAM port control for a bank of two halves, each with its own
// four SRAMs and update register. One request a cycle is read, in the half
// that its set names, while either half may write its pending update in the
// same cycle if that half is not read. A half writes first, and its reads wait,
// when the request in the read stage may load a new word into that half's
// update register, so each update register stays the only unwritten word of
// its half.
module sf_bank_512_issue
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // snoop candidate
  input  logic                          snoop_ready,
  input  logic [TAG_BITS-1:0]           snoop_tag,
  input  logic [SET_BITS-1:0]           snoop_set,
  input  logic [3:0]                    snoop_type,
  input  logic [SEQ_BITS-1:0]           snoop_seq,
  output logic                          snoop_issue,

  // local candidate
  input  logic                          local_ready,
  input  logic [TAG_BITS-1:0]           local_tag,
  input  logic [SET_BITS-1:0]           local_set,
  input  logic [1:0]                    local_op,
  input  logic [1:0]                    local_region,
  input  logic [LOOKUP_TAG_BITS-1:0]    local_lookup_tag,
  input  logic                          local_stale,

  // update registers
  input  logic [1:0]                    update_valid,
  input  logic [1:0]                    update_pending,
  input  logic [1:0][SET_BITS-1:0]      update_set,
  input  logic [1:0][1:0]               update_way,
  input  logic [1:0][WORD_BITS-1:0]     update_word,
  output logic [1:0]                    update_write,

  // live-victim compare of the issuing request
  output logic [TAG_BITS-1:0]           issue_tag,
  output logic [SET_BITS-1:0]           issue_set,
  input  logic [VICTIM_ENTRIES-1:0]     issue_victim_hit,
  input  logic                          issue_victim_clean,

  // pseudo-LRU bits of the issuing set, and the writes in flight
  input  logic [1:0][2:0]               plru_read_bits,
  input  logic [1:0]                    plru_write_valid,
  input  logic [1:0][SET_BITS-1:0]      plru_write_set,
  input  logic [1:0][2:0]               plru_write_bits,

  // SRAM ports
  output logic [1:0][WAYS-1:0]          sram_enable,
  output logic [1:0][WAYS-1:0]          sram_write,
  output logic [1:0][SET_BITS-1:0]      sram_address,
  output logic [1:0][WORD_BITS-1:0]     sram_write_data,

  // init sweep
  output logic                          sweep_active,
  output logic [SET_BITS-1:0]           sweep_set,
  output logic                          sweep_done,

  // request in the read stage
  output logic [1:0]                    access_valid,
  output logic                          access_snoop,
  output logic [TAG_BITS-1:0]           access_tag,
  output logic                          access_tag_parity,
  output logic [SET_BITS-1:0]           access_set,
  output logic [3:0]                    access_type,
  output logic [1:0]                    access_op,
  output logic [1:0]                    access_region,
  output logic [LOOKUP_TAG_BITS-1:0]    access_lookup_tag,
  output logic [SEQ_BITS-1:0]           access_seq,
  output logic                          access_stale,
  output logic                          access_match_access,
  output logic [1:0]                    access_match_update,
  output logic [2:0]                    access_plru,
  output logic [VICTIM_ENTRIES-1:0]     access_victim_hit,
  output logic                          access_victim_clean
);

  logic            snoop_half;
  logic            local_half;
  logic            issue_half;
  logic            access_half;
  logic            prefer_local;
  logic            pick_local;
  logic            local_issue;
  logic            access_may_update;
  logic [1:0]      write_first;
  logic [1:0]      read_half;
  logic            issue;
  logic [1:0][2:0] half_plru;

  // The half is the lowest bit of the tag field, which carries addr[20].
  assign snoop_half = snoop_tag[0];
  assign local_half = local_tag[0];
  assign access_half = access_tag[0];

  // init sweep, both halves at once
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

  // A request in the read stage may load its half's update register at the
  // next edge unless it is an unknown snoop or has already hit a live victim.
  assign access_may_update = !(access_snoop && access_type > SNOOP_INVALIDATE)
                          && access_victim_hit == '0;

  for (genvar h = 0; h < 2; h++) begin : g_write_first
    assign write_first[h] = update_pending[h] && access_valid[h] && access_may_update;
  end

  // port schedule
  // The pick alternates as in the product's bank. A picked request whose half
  // writes first does not issue, and the other candidate does not take its
  // place, so the alternation is kept.
  assign pick_local = local_ready && (!snoop_ready || prefer_local);
  assign snoop_issue = !sweep_active && snoop_ready && !pick_local && !write_first[snoop_half];
  assign local_issue = !sweep_active && pick_local && !write_first[local_half];
  assign issue = snoop_issue || local_issue;
  assign issue_half = pick_local ? local_half : snoop_half;

  for (genvar h = 0; h < 2; h++) begin : g_schedule
    assign read_half[h] = (snoop_issue && snoop_half == 1'(h)) || (local_issue && local_half == 1'(h));
    assign update_write[h] = !sweep_active && update_pending[h] && (write_first[h] || !read_half[h]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_local <= 1'b0;
    end else if (issue) begin
      prefer_local <= snoop_issue;
    end
  end

  // SRAM ports
  // A half's read and its write never fall in one cycle, so the address takes
  // the issuing set whenever the half is read.
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar w = 0; w < WAYS; w++) begin : g_port
      assign sram_enable[h][w] = sweep_active || read_half[h] || (update_write[h] && update_way[h] == 2'(w));
      assign sram_write[h][w] = sweep_active || (update_write[h] && update_way[h] == 2'(w));
    end

    always_comb begin
      if (sweep_active) begin
        sram_address[h] = sweep_set;
      end else if (read_half[h]) begin
        sram_address[h] = issue_set;
      end else begin
        sram_address[h] = update_set[h];
      end
    end

    assign sram_write_data[h] = sweep_active ? '0 : update_word[h];
  end

  // issuing request
  assign issue_tag = pick_local ? local_tag : snoop_tag;
  assign issue_set = pick_local ? local_set : snoop_set;

  // The pseudo-LRU write registered at the last edge reaches its half's array
  // only at the next one, so it is forwarded here.
  for (genvar h = 0; h < 2; h++) begin : g_plru
    assign half_plru[h] = (plru_write_valid[h] && plru_write_set[h] == issue_set) ? plru_write_bits[h] : plru_read_bits[h];
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
    end else begin
      access_valid <= read_half;
    end
  end

  // Forwarding stays within a half, so the compares take the half bit with
  // the set. The half's SRAM word holds the tag without the half bit, and its
  // parity is taken over that tag alone.
  always_ff @(posedge clk) begin
    if (issue) begin
      access_snoop <= !pick_local;
      access_tag <= issue_tag;
      access_tag_parity <= ^issue_tag[TAG_BITS-1:1];
      access_set <= issue_set;
      access_type <= snoop_type;
      access_op <= local_op;
      access_region <= local_region;
      access_lookup_tag <= local_lookup_tag;
      access_seq <= snoop_seq;
      access_stale <= local_stale;
      access_match_access <= access_valid != '0 && issue_half == access_half && issue_set == access_set;
      for (int h = 0; h < 2; h++) begin
        access_match_update[h] <= update_valid[h] && issue_half == 1'(h) && issue_set == update_set[h];
      end
      access_plru <= half_plru[issue_half];
      access_victim_hit <= issue_victim_hit;
      access_victim_clean <= issue_victim_clean;
    end
  end

endmodule
