// Tag compare and update loop. The four ways read at the last edge are
// checked for parity and compared with the request's tag in parallel, with
// the update register's word forwarded into its way. We compute the next
// state and count of every way at once and select the hit way's at the end,
// so the loop from the SRAM data to the update register stays short. The same
// edge loads the bank's response, decision and error outputs and the
// pseudo-LRU write.
module sf_bank_update
  import sf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // request in the read stage
  input  logic                            access_valid,
  input  logic                            access_snoop,
  input  logic [TAG_BITS-1:0]             access_tag,
  input  logic                            access_tag_parity,
  input  logic [SET_BITS-1:0]             access_set,
  input  logic [3:0]                      access_type,
  input  logic [1:0]                      access_op,
  input  logic [1:0]                      access_region,
  input  logic [LOOKUP_TAG_BITS-1:0]      access_lookup_tag,
  input  logic [SEQ_BITS-1:0]             access_seq,
  input  logic                            access_stale,
  input  logic                            access_match_access,
  input  logic                            access_match_update,
  input  logic [2:0]                      access_plru,
  input  logic [VICTIM_ENTRIES-1:0]       access_victim_hit,
  input  logic                            access_victim_clean,

  // victim created at the request's issue edge
  input  logic [VICTIM_ENTRIES-1:0]       new_victim_hit,
  input  logic                            new_victim_clean,

  // SRAM read data
  input  logic [WAYS-1:0][WORD_BITS-1:0]  way_data,

  // update register
  input  logic                            update_write,
  output logic                            update_valid,
  output logic                            update_pending,
  output logic [SET_BITS-1:0]             update_set,
  output logic [1:0]                      update_way,
  output logic [WORD_BITS-1:0]            update_word,

  // pseudo-LRU write, one cycle after the loop
  output logic                            plru_write_valid,
  output logic [SET_BITS-1:0]             plru_write_set,
  output logic [2:0]                      plru_write_bits,

  // new victim
  output logic                            victim_capture,
  output logic                            victim_create,
  output logic [TAG_BITS-1:0]             victim_tag,
  output logic                            victim_clean,

  // local queue
  output logic                            local_complete,
  output logic                            local_cancel,
  output logic [VICTIM_ENTRIES-1:0]       local_wait,

  // bank outputs
  output logic                            response_out_valid,
  output logic [SEQ_BITS-1:0]             response_out_seq,
  output logic [1:0]                      response_out_region,
  output logic                            decision_out_valid,
  output logic                            decision_out_broadcast,
  output logic [LOOKUP_TAG_BITS-1:0]      decision_out_lookup_tag,
  output logic                            decision_sent,
  output logic                            error_valid,
  output logic [SET_BITS-1:0]             error_set,
  output logic [1:0]                      error_way
);

  localparam int FIELD_BITS = STATE_BITS + COUNT_BITS;

  // request kind
  logic snoop_known;
  logic snoop_read;
  logic lookup;
  logic write_lookup;
  logic upgrade;
  logic fill;
  logic evict;

  assign snoop_known = access_snoop && access_type <= SNOOP_INVALIDATE;
  assign snoop_read = (access_type == SNOOP_READ);
  assign lookup = !access_snoop && !access_op[1];
  assign write_lookup = !access_snoop && access_op == OP_WRITE_LOOKUP;
  assign upgrade = write_lookup && access_region[0];
  assign fill = !access_snoop && access_op == OP_FILL;
  assign evict = !access_snoop && access_op == OP_EVICT;

  // A fill's code 3 follows a direct decision and brings no news of others.
  logic fill_clean;
  logic fill_dirty;

  assign fill_clean = (access_region == RESPONSE_CLEAN);
  assign fill_dirty = (access_region == RESPONSE_DIRTY);

  // live victims
  logic [VICTIM_ENTRIES-1:0] victim_mask;
  logic                      on_victim;
  logic                      on_victim_clean;
  logic                      active;

  assign victim_mask = access_victim_hit | new_victim_hit;
  assign on_victim = (victim_mask != '0);
  assign on_victim_clean = (access_victim_hit != '0) ? access_victim_clean : new_victim_clean;
  assign active = access_valid
               && !on_victim
               && (access_snoop ? snoop_known : !access_stale);

  // forwarding
  // We check parity and compare tags on the SRAM data itself and bring in the
  // forwarded way's results only at the end, because the update register's
  // word always has good parity and its tag compare needs no SRAM data.
  logic                            update_loaded;
  logic                            forward;
  logic [WAYS-1:0]                 forward_way;
  logic                            update_tag_match;
  logic [WAYS-1:0][WORD_BITS-1:0]  word;

  assign forward = update_valid && (update_loaded ? access_match_access : access_match_update);
  assign update_tag_match = (update_word[WORD_BITS-1 -: TAG_BITS] == access_tag);

  for (genvar w = 0; w < WAYS; w++) begin : g_forward
    assign forward_way[w] = forward && update_way == 2'(w);
    assign word[w] = forward_way[w] ? update_word : way_data[w];
  end

  // every way at once
  logic [WAYS-1:0]                  way_good;
  logic [WAYS-1:0]                  way_valid;
  logic [WAYS-1:0]                  way_match;
  logic [WAYS-1:0]                  way_changed;
  logic [WAYS-1:0]                  way_broadcast;
  logic [WAYS-1:0][1:0]             way_response;
  logic [WAYS-1:0][COUNT_BITS-1:0]  way_count;
  logic [WAYS-1:0][FIELD_BITS-1:0]  way_next;
  logic [WAYS-1:0]                  way_next_parity;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [STATE_BITS-1:0] state;
    logic [COUNT_BITS-1:0] count;
    logic [STATE_BITS-1:0] next_state;
    logic [COUNT_BITS-1:0] next_count;
    logic                  clean_here_shared;
    logic                  others_kept;

    logic                  tag_equal;

    assign state = word[w][COUNT_BITS+1 +: STATE_BITS];
    assign count = word[w][1 +: COUNT_BITS];

    // parity and compare
    assign way_good[w] = forward_way[w] || ~^way_data[w];
    assign tag_equal = forward_way[w] ? update_tag_match : way_data[w][WORD_BITS-1 -: TAG_BITS] == access_tag;
    assign way_valid[w] = (state != REGION_INVALID);
    assign way_match[w] = way_valid[w] && way_good[w] && tag_equal;
    assign way_count[w] = count;

    // next state
    // A read snoop that finds no lines here makes the others' part dirty like
    // a write, because the reader may then take the region as its own alone.
    assign others_kept = snoop_read && count != '0;

    always_comb begin
      next_state = state;
      if (snoop_known) begin
        case (state)
          REGION_PENDING_CLEAN: next_state = REGION_CLEAN_DIRTY;
          REGION_PENDING_DIRTY: next_state = REGION_DIRTY_DIRTY;
          REGION_CLEAN_CLEAN:   next_state = others_kept ? REGION_CLEAN_CLEAN : REGION_CLEAN_DIRTY;
          REGION_DIRTY_INVALID: next_state = others_kept ? REGION_DIRTY_CLEAN : REGION_DIRTY_DIRTY;
          REGION_DIRTY_CLEAN:   next_state = others_kept ? REGION_DIRTY_CLEAN : REGION_DIRTY_DIRTY;
          default:              next_state = state;
        endcase
      end else if (write_lookup) begin
        case (state)
          REGION_PENDING_CLEAN: next_state = REGION_PENDING_DIRTY;
          REGION_CLEAN_CLEAN:   next_state = REGION_DIRTY_CLEAN;
          REGION_CLEAN_DIRTY:   next_state = REGION_DIRTY_DIRTY;
          default:              next_state = state;
        endcase
      end else if (fill) begin
        // pending regions take code 3 as dirty
        case (state)
          REGION_PENDING_CLEAN: next_state = access_region[1] ? REGION_CLEAN_DIRTY : REGION_CLEAN_CLEAN;
          REGION_PENDING_DIRTY: next_state = access_region[1] ? REGION_DIRTY_DIRTY
                                           : access_region[0] ? REGION_DIRTY_CLEAN : REGION_DIRTY_INVALID;
          REGION_CLEAN_CLEAN:   next_state = fill_dirty ? REGION_CLEAN_DIRTY : state;
          REGION_DIRTY_INVALID: next_state = fill_dirty ? REGION_DIRTY_DIRTY
                                           : fill_clean ? REGION_DIRTY_CLEAN : state;
          REGION_DIRTY_CLEAN:   next_state = fill_dirty ? REGION_DIRTY_DIRTY : state;
          default:              next_state = state;
        endcase
      end
    end

    // next count, saturating at 8 and 0
    always_comb begin
      next_count = count;
      if (lookup && !upgrade && !count[COUNT_BITS-1]) begin
        next_count = count + 1'b1;
      end else if (evict && count != '0) begin
        next_count = count - 1'b1;
      end
    end

    assign way_next[w] = {next_state, next_count};
    assign way_next_parity[w] = ^way_next[w];
    assign way_changed[w] = (way_next[w] != {state, count});

    // decision and response if this way hits
    assign clean_here_shared = (state == REGION_CLEAN_CLEAN || state == REGION_CLEAN_DIRTY);
    always_comb begin
      if (write_lookup) begin
        way_broadcast[w] = (state != REGION_DIRTY_INVALID);
      end else begin
        way_broadcast[w] = !(state == REGION_CLEAN_CLEAN
                          || state == REGION_DIRTY_INVALID
                          || state == REGION_DIRTY_CLEAN);
      end
    end
    always_comb begin
      if (count == '0) begin
        way_response[w] = RESPONSE_NONE;
      end else if (clean_here_shared) begin
        way_response[w] = RESPONSE_CLEAN;
      end else begin
        way_response[w] = RESPONSE_DIRTY;
      end
    end
  end

  // hit way
  logic                  hit;
  logic [FIELD_BITS-1:0] hit_next;
  logic                  hit_changed;
  logic                  hit_parity;
  logic                  hit_broadcast;
  logic [1:0]            hit_response;

  assign hit = (way_match != '0);
  assign hit_changed = ((way_match & way_changed) != '0);
  assign hit_parity = ((way_match & way_next_parity) != '0);
  assign hit_broadcast = ((way_match & way_broadcast) != '0);

  always_comb begin
    hit_next = '0;
    hit_response = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_next = hit_next | (way_next[w] & {FIELD_BITS{way_match[w]}});
      hit_response = hit_response | (way_response[w] & {2{way_match[w]}});
    end
  end

  // parity errors
  logic [WAYS-1:0] way_bad;
  logic            any_bad;
  logic [1:0]      bad_way;

  assign way_bad = ~way_good;
  assign any_bad = (way_bad != '0);

  always_comb begin
    if (way_bad[0]) begin
      bad_way = 2'd0;
    end else if (way_bad[1]) begin
      bad_way = 2'd1;
    end else if (way_bad[2]) begin
      bad_way = 2'd2;
    end else begin
      bad_way = 2'd3;
    end
  end

  // victim selection
  logic [2:0]            plru;
  logic [WAYS-1:0]       victim;
  logic                  victim_found;
  logic                  allocate;
  logic [WORD_BITS-1:0]  victim_word;
  logic [STATE_BITS-1:0] victim_state;
  logic [COUNT_BITS-1:0] victim_count;

  // Local operations issue one at a time, so the pseudo-LRU write of an
  // earlier lookup is always registered before the next one issues, and the
  // bits taken at issue are current.
  assign plru = access_plru;

  sf_victim_select u_victim_select (
    .way_valid (way_valid),
    .way_good  (way_good),
    .way_count (way_count),
    .plru      (plru),
    .victim    (victim),
    .found     (victim_found)
  );

  assign allocate = lookup && !upgrade && !hit && victim_found;

  always_comb begin
    victim_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_word = victim_word | (word[w] & {WORD_BITS{victim[w]}});
    end
  end

  assign victim_state = victim_word[COUNT_BITS+1 +: STATE_BITS];
  assign victim_count = victim_word[1 +: COUNT_BITS];
  assign victim_capture = access_valid && lookup && !upgrade;
  assign victim_create = active && allocate && victim_state != REGION_INVALID && victim_count != '0;
  assign victim_tag = victim_word[WORD_BITS-1 -: TAG_BITS];
  assign victim_clean = (victim_state == REGION_CLEAN_CLEAN || victim_state == REGION_CLEAN_DIRTY);

  // new word
  logic [STATE_BITS-1:0] allocate_state;
  logic [FIELD_BITS-1:0] new_fields;
  logic                  new_parity;
  logic [WAYS-1:0]       touched;
  logic                  update_load;

  assign allocate_state = write_lookup ? REGION_PENDING_DIRTY : REGION_PENDING_CLEAN;
  assign new_fields = hit ? hit_next : {allocate_state, COUNT_BITS'(1)};

  // The tag's parity was taken at issue, so only the new state and count
  // are folded in here.
  assign new_parity = access_tag_parity ^ (hit ? hit_parity : ^{allocate_state, COUNT_BITS'(1)});
  assign touched = hit ? way_match : victim;
  assign update_load = active && (hit ? hit_changed : allocate);

  // pseudo-LRU update of a lookup
  logic       touch;
  logic [2:0] touched_plru;

  assign touch = active && lookup && (hit || allocate);

  always_comb begin
    touched_plru = plru;
    if (touched[0] || touched[1]) begin
      touched_plru[0] = 1'b1;
      touched_plru[1] = touched[0];
    end else begin
      touched_plru[0] = 1'b0;
      touched_plru[2] = touched[2];
    end
  end

  // outputs of the request
  logic       response_valid;
  logic [1:0] response_region;
  logic       decision_valid;
  logic       error_found;

  assign response_valid = access_valid && access_snoop;
  assign decision_valid = access_valid && lookup && !on_victim;
  assign decision_sent = decision_valid;
  assign error_found = access_valid && any_bad && (access_snoop ? snoop_known : !on_victim && !access_stale);
  assign local_complete = access_valid && !access_snoop && !on_victim;
  assign local_cancel = access_valid && !access_snoop && on_victim;
  assign local_wait = victim_mask;

  always_comb begin
    if (!snoop_known || any_bad) begin
      response_region = RESPONSE_DIRTY;
    end else if (on_victim) begin
      response_region = on_victim_clean ? RESPONSE_CLEAN : RESPONSE_DIRTY;
    end else if (hit) begin
      response_region = hit_response;
    end else begin
      response_region = RESPONSE_NONE;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_pending <= 1'b0;
      update_loaded <= 1'b0;
      plru_write_valid <= 1'b0;
      response_out_valid <= 1'b0;
      decision_out_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      update_loaded <= update_load;
      if (update_load) begin
        update_valid <= 1'b1;
        update_pending <= 1'b1;
      end else if (update_write) begin
        update_pending <= 1'b0;
      end
      plru_write_valid <= touch;
      response_out_valid <= response_valid;
      decision_out_valid <= decision_valid;
      error_valid <= error_found;
    end
  end

  always_ff @(posedge clk) begin
    if (update_load) begin
      update_word <= {access_tag, new_fields, new_parity};
      update_set <= access_set;
      update_way <= {touched[2] || touched[3], touched[1] || touched[3]};
    end
    if (touch) begin
      plru_write_set <= access_set;
      plru_write_bits <= touched_plru;
    end
    if (response_valid) begin
      response_out_seq <= access_seq;
      response_out_region <= response_region;
    end
    if (decision_valid) begin
      decision_out_broadcast <= any_bad || !hit || hit_broadcast;
      decision_out_lookup_tag <= access_lookup_tag;
    end
    if (error_found) begin
      error_set <= access_set;
      error_way <= bad_way;
    end
  end

endmodule
