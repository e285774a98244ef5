// The bank partition holds four ways of 256 sets with the snoop and local
// request queues, the tag compare and update loop, pseudo-LRU victim
// selection and the live-victim buffer with its back-invalidate walk.
// Requests arrive with credits into the input registers and issue to the SRAM
// read one a cycle. With empty queues a request loads the bank's output
// registers two edges after its input register.
module sf_bank
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // snoop requests from the router
  input  logic                          snoop_in_valid,
  input  logic [TAG_BITS-1:0]           snoop_in_tag,
  input  logic [SET_BITS-1:0]           snoop_in_set,
  input  logic [3:0]                    snoop_in_type,
  input  logic [SEQ_BITS-1:0]           snoop_in_seq,
  output logic                          snoop_credit,

  // local requests from the router
  input  logic                          local_in_valid,
  input  logic [TAG_BITS-1:0]           local_in_tag,
  input  logic [SET_BITS-1:0]           local_in_set,
  input  logic [1:0]                    local_in_op,
  input  logic [1:0]                    local_in_region,
  input  logic [LOOKUP_TAG_BITS-1:0]    local_in_lookup_tag,
  input  logic                          local_in_stale,
  output logic                          local_credit,

  // region responses to the reorder buffer
  output logic                          response_out_valid,
  output logic [SEQ_BITS-1:0]           response_out_seq,
  output logic [1:0]                    response_out_region,

  // decisions to the decision merge
  output logic                          decision_out_valid,
  output logic                          decision_out_broadcast,
  output logic [LOOKUP_TAG_BITS-1:0]    decision_out_lookup_tag,
  input  logic                          decision_done,

  // back-invalidates to the merge
  output logic                          backinv_out_valid,
  output logic [TAG_BITS+SET_BITS+LINE_BITS-1:0] backinv_out_line,
  input  logic                          backinv_done,

  // parity error report
  output logic                          error_valid,
  output logic [SET_BITS-1:0]           error_set,
  output logic [1:0]                    error_way,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out
);

  localparam int SNOOP_WIDTH = TAG_BITS + SET_BITS + 4 + SEQ_BITS;
  localparam int LOCAL_WIDTH = TAG_BITS + SET_BITS + 2 + 2 + LOOKUP_TAG_BITS;

  // Scan chains are stitched in layout, and the bank never needs the line
  // of a local operation.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 unused;
  assign unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // input registers
  logic                        snoop_input_valid;
  logic [SNOOP_WIDTH-1:0]      snoop_input;
  logic                        local_input_valid;
  logic [LOCAL_WIDTH-1:0]      local_input;
  logic                        local_input_marked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_input_valid <= 1'b0;
      local_input_valid <= 1'b0;
    end else begin
      snoop_input_valid <= snoop_in_valid;
      local_input_valid <= local_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_in_valid) begin
      snoop_input <= {snoop_in_tag, snoop_in_set, snoop_in_type, snoop_in_seq};
    end
    if (local_in_valid) begin
      local_input <= {local_in_tag, local_in_set, local_in_op, local_in_region, local_in_lookup_tag};
      local_input_marked <= local_in_stale;
    end
  end

  // snoop queue, bypassed when empty
  logic                        snoop_queue_empty;
  logic [SNOOP_WIDTH-1:0]      snoop_queue_head;
  logic [SNOOP_WIDTH-1:0]      snoop_candidate;
  logic                        snoop_ready;
  logic                        snoop_issue;

  sf_request_queue #(
    .WIDTH (SNOOP_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_snoop_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (snoop_input_valid && !(snoop_queue_empty && snoop_issue)),
    .push_data (snoop_input),
    .pop       (snoop_issue && !snoop_queue_empty),
    .empty     (snoop_queue_empty),
    .head_data (snoop_queue_head)
  );

  assign snoop_candidate = snoop_queue_empty ? snoop_input : snoop_queue_head;
  assign snoop_ready = !snoop_queue_empty || snoop_input_valid;

  // local queue
  // A local operation stays in the queue until it completes, because one that
  // meets a live victim is cancelled and issued again from the head.
  logic                        local_queue_empty;
  logic [TAG_BITS-1:0]         local_queue_tag;
  logic [SET_BITS-1:0]         local_queue_set;
  logic [1:0]                  local_queue_op;
  logic [1:0]                  local_queue_region;
  logic [LOOKUP_TAG_BITS-1:0]  local_queue_lookup_tag;
  logic                        local_queue_stale;
  logic [TAG_BITS-1:0]         local_input_tag;
  logic [SET_BITS-1:0]         local_input_set;
  logic [1:0]                  local_input_op;
  logic [1:0]                  local_input_region;
  logic [LOOKUP_TAG_BITS-1:0]  local_input_lookup_tag;
  logic                        local_input_stale;
  logic                        local_ready;
  logic                        local_complete;
  logic                        local_cancel;
  logic [VICTIM_ENTRIES-1:0]   local_wait;
  logic [VICTIM_ENTRIES-1:0]   local_wait_mask;
  logic                        local_in_flight;
  logic                        local_needs_slot;
  logic                        retire;
  logic [TAG_BITS-1:0]         retire_tag;
  logic [SET_BITS-1:0]         retire_set;

  assign {local_input_tag, local_input_set, local_input_op, local_input_region, local_input_lookup_tag} = local_input;

  sf_local_queue u_local_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .push            (local_input_valid),
    .push_tag        (local_input_tag),
    .push_set        (local_input_set),
    .push_op         (local_input_op),
    .push_region     (local_input_region),
    .push_lookup_tag (local_input_lookup_tag),
    .push_stale      (local_input_stale),
    .pop             (local_complete),
    .empty           (local_queue_empty),
    .head_tag        (local_queue_tag),
    .head_set        (local_queue_set),
    .head_op         (local_queue_op),
    .head_region     (local_queue_region),
    .head_lookup_tag (local_queue_lookup_tag),
    .head_stale      (local_queue_stale),
    .retire          (retire),
    .retire_tag      (retire_tag),
    .retire_set      (retire_set)
  );

  // stale fills and evicts in the input register
  // The top marks every fill or evict that it holds, or takes to the router,
  // at the edge at which one of its region's back-invalidates is accepted. The
  // bank retires the victim one edge later, so an unmarked one in the input
  // register passed the router before the last back-invalidate and is stale
  // when it meets the retiring victim.
  assign local_input_stale = local_input_op[1]
                          && (local_input_marked
                           || (retire && local_input_tag == retire_tag && local_input_set == retire_set));

  // local issue conditions
  logic [TAG_BITS-1:0]         local_tag;
  logic [SET_BITS-1:0]         local_set;
  logic [1:0]                  local_op;
  logic [1:0]                  local_region;
  logic [LOOKUP_TAG_BITS-1:0]  local_lookup_tag;
  logic                        local_stale;
  logic                        victim_full;
  logic [VICTIM_ENTRIES-1:0]   victim_live;

  always_comb begin
    if (local_queue_empty) begin
      {local_tag, local_set, local_op, local_region, local_lookup_tag} = local_input;
      local_stale = local_input_stale;
    end else begin
      {local_tag, local_set, local_op, local_region, local_lookup_tag} =
        {local_queue_tag, local_queue_set, local_queue_op, local_queue_region, local_queue_lookup_tag};
      local_stale = local_queue_stale;
    end
  end

  assign local_needs_slot = !local_op[1] && !(local_op == OP_WRITE_LOOKUP && local_region[0]);
  assign local_ready = (!local_queue_empty || local_input_valid)
                    && !local_in_flight
                    && (local_wait_mask & victim_live) == '0
                    && !(local_needs_slot && victim_full);

  // A bit of the wait mask clears when its victim retires, so a later victim
  // in the same slot does not hold the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_wait_mask <= '0;
    end else if (local_cancel) begin
      local_wait_mask <= local_wait;
    end else begin
      local_wait_mask <= local_wait_mask & victim_live;
    end
  end

  // credits
  logic sweep_active;
  logic [SET_BITS-1:0] sweep_set;
  logic sweep_done;

  sf_bank_credit u_snoop_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .grant  (sweep_done),
    .freed  (snoop_issue),
    .credit (snoop_credit)
  );

  sf_bank_credit u_local_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .grant  (sweep_done),
    .freed  (local_complete),
    .credit (local_credit)
  );

  // issue and SRAM port
  logic [TAG_BITS-1:0]            snoop_tag;
  logic [SET_BITS-1:0]            snoop_set;
  logic [3:0]                     snoop_type;
  logic [SEQ_BITS-1:0]            snoop_seq;
  logic                           update_valid;
  logic                           update_pending;
  logic [SET_BITS-1:0]            update_set;
  logic [1:0]                     update_way;
  logic [WORD_BITS-1:0]           update_word;
  logic                           update_write;
  logic [TAG_BITS-1:0]            issue_tag;
  logic [SET_BITS-1:0]            issue_set;
  logic [VICTIM_ENTRIES-1:0]      issue_victim_hit;
  logic                           issue_victim_clean;
  logic [2:0]                     plru_read_bits;
  logic                           plru_write_valid;
  logic [SET_BITS-1:0]            plru_write_set;
  logic [2:0]                     plru_write_bits;
  logic [WAYS-1:0]                sram_enable;
  logic [WAYS-1:0]                sram_write;
  logic [SET_BITS-1:0]            sram_address;
  logic [WORD_BITS-1:0]           sram_write_data;
  logic [WAYS-1:0][WORD_BITS-1:0] way_data;
  logic                           access_valid;
  logic                           access_snoop;
  logic [TAG_BITS-1:0]            access_tag;
  logic                           access_tag_parity;
  logic [SET_BITS-1:0]            access_set;
  logic [3:0]                     access_type;
  logic [1:0]                     access_op;
  logic [1:0]                     access_region;
  logic [LOOKUP_TAG_BITS-1:0]     access_lookup_tag;
  logic [SEQ_BITS-1:0]            access_seq;
  logic                           access_stale;
  logic                           access_match_access;
  logic                           access_match_update;
  logic [2:0]                     access_plru;
  logic [VICTIM_ENTRIES-1:0]      access_victim_hit;
  logic                           access_victim_clean;

  assign {snoop_tag, snoop_set, snoop_type, snoop_seq} = snoop_candidate;
  assign local_in_flight = access_valid && !access_snoop;

  sf_bank_issue u_issue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .snoop_ready         (snoop_ready),
    .snoop_tag           (snoop_tag),
    .snoop_set           (snoop_set),
    .snoop_type          (snoop_type),
    .snoop_seq           (snoop_seq),
    .snoop_issue         (snoop_issue),
    .local_ready         (local_ready),
    .local_tag           (local_tag),
    .local_set           (local_set),
    .local_op            (local_op),
    .local_region        (local_region),
    .local_lookup_tag    (local_lookup_tag),
    .local_stale         (local_stale),
    .update_valid        (update_valid),
    .update_pending      (update_pending),
    .update_set          (update_set),
    .update_way          (update_way),
    .update_word         (update_word),
    .update_write        (update_write),
    .issue_tag           (issue_tag),
    .issue_set           (issue_set),
    .issue_victim_hit    (issue_victim_hit),
    .issue_victim_clean  (issue_victim_clean),
    .plru_read_bits      (plru_read_bits),
    .plru_write_valid    (plru_write_valid),
    .plru_write_set      (plru_write_set),
    .plru_write_bits     (plru_write_bits),
    .sram_enable         (sram_enable),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .sram_write_data     (sram_write_data),
    .sweep_active        (sweep_active),
    .sweep_set           (sweep_set),
    .sweep_done          (sweep_done),
    .access_valid        (access_valid),
    .access_snoop        (access_snoop),
    .access_tag          (access_tag),
    .access_tag_parity   (access_tag_parity),
    .access_set          (access_set),
    .access_type         (access_type),
    .access_op           (access_op),
    .access_region       (access_region),
    .access_lookup_tag   (access_lookup_tag),
    .access_seq          (access_seq),
    .access_stale        (access_stale),
    .access_match_access (access_match_access),
    .access_match_update (access_match_update),
    .access_plru         (access_plru),
    .access_victim_hit   (access_victim_hit),
    .access_victim_clean (access_victim_clean)
  );

  // SRAM ways
  sf_sram u_way0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (way_data[0])
  );

  sf_sram u_way1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (way_data[1])
  );

  sf_sram u_way2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (way_data[2])
  );

  sf_sram u_way3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (way_data[3])
  );

  // pseudo-LRU array, cleared by the init sweep
  sf_plru_array u_plru (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (sweep_active || plru_write_valid),
    .write_set    (sweep_active ? sweep_set : plru_write_set),
    .write_bits   (sweep_active ? 3'b000 : plru_write_bits),
    .read_set     (issue_set),
    .read_bits    (plru_read_bits)
  );

  // compare and update loop
  logic [VICTIM_ENTRIES-1:0] new_victim_hit;
  logic                      new_victim_clean;
  logic                      victim_capture;
  logic                      victim_create;
  logic [TAG_BITS-1:0]       victim_tag;
  logic                      victim_clean;
  logic                      decision_sent;

  sf_bank_update u_update (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .access_valid            (access_valid),
    .access_snoop            (access_snoop),
    .access_tag              (access_tag),
    .access_tag_parity       (access_tag_parity),
    .access_set              (access_set),
    .access_type             (access_type),
    .access_op               (access_op),
    .access_region           (access_region),
    .access_lookup_tag       (access_lookup_tag),
    .access_seq              (access_seq),
    .access_stale            (access_stale),
    .access_match_access     (access_match_access),
    .access_match_update     (access_match_update),
    .access_plru             (access_plru),
    .access_victim_hit       (access_victim_hit),
    .access_victim_clean     (access_victim_clean),
    .new_victim_hit          (new_victim_hit),
    .new_victim_clean        (new_victim_clean),
    .way_data                (way_data),
    .update_write            (update_write),
    .update_valid            (update_valid),
    .update_pending          (update_pending),
    .update_set              (update_set),
    .update_way              (update_way),
    .update_word             (update_word),
    .plru_write_valid        (plru_write_valid),
    .plru_write_set          (plru_write_set),
    .plru_write_bits         (plru_write_bits),
    .victim_capture          (victim_capture),
    .victim_create           (victim_create),
    .victim_tag              (victim_tag),
    .victim_clean            (victim_clean),
    .local_complete          (local_complete),
    .local_cancel            (local_cancel),
    .local_wait              (local_wait),
    .response_out_valid      (response_out_valid),
    .response_out_seq        (response_out_seq),
    .response_out_region     (response_out_region),
    .decision_out_valid      (decision_out_valid),
    .decision_out_broadcast  (decision_out_broadcast),
    .decision_out_lookup_tag (decision_out_lookup_tag),
    .decision_sent           (decision_sent),
    .error_valid             (error_valid),
    .error_set               (error_set),
    .error_way               (error_way)
  );

  // live victims and back-invalidates
  sf_victim_buffer u_victims (
    .clk            (clk),
    .rst_n          (rst_n),
    .capture        (victim_capture),
    .create         (victim_create),
    .create_tag     (victim_tag),
    .create_set     (access_set),
    .create_clean   (victim_clean),
    .full           (victim_full),
    .live           (victim_live),
    .issue_tag      (issue_tag),
    .issue_set      (issue_set),
    .issue_hit      (issue_victim_hit),
    .issue_clean    (issue_victim_clean),
    .access_tag     (access_tag),
    .access_set     (access_set),
    .access_hit     (new_victim_hit),
    .access_clean   (new_victim_clean),
    .decision_sent  (decision_sent),
    .decision_done  (decision_done),
    .backinv_valid  (backinv_out_valid),
    .backinv_line   (backinv_out_line),
    .backinv_done   (backinv_done),
    .retire         (retire),
    .retire_tag     (retire_tag),
    .retire_set     (retire_set)
  );

endmodule
