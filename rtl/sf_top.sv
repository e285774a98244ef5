module sf_top
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,

  // snoop in
  input  logic                          snoop_valid,
  output logic                          snoop_ready,
  input  logic [ADDR_BITS-1:0]          snoop_addr,
  input  logic [3:0]                    snoop_type,
  input  logic [SNOOP_TAG_BITS-1:0]     snoop_tag,

  // region response out
  output logic                          response_valid,
  input  logic                          response_ready,
  output logic [1:0]                    response_region,

  // local in
  input  logic                          local_valid,
  output logic                          local_ready,
  input  logic [ADDR_BITS-1:0]          local_addr,
  input  logic [1:0]                    local_op,
  input  logic [1:0]                    local_region,
  input  logic [LOOKUP_TAG_BITS-1:0]    local_tag,

  // decision out
  output logic                          decision_valid,
  input  logic                          decision_ready,
  output logic                          decision_broadcast,
  output logic [LOOKUP_TAG_BITS-1:0]    decision_tag,

  // back-invalidate out
  output logic                          backinv_valid,
  input  logic                          backinv_ready,
  output logic [BACKINV_ADDR_BITS-1:0]  backinv_addr,

  // registers
  input  logic                          reg_req,
  output logic                          reg_ack,
  input  logic                          reg_write,
  input  logic [7:2]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // Top of the snoop filter. Snoops and local operations pass a skid buffer
  // and the router into the eight bank partitions, and the banks' responses,
  // decisions and back-invalidates come back through the reorder buffer and
  // the two round-robin merges. Every path between the top and a bank starts
  // and ends at a flop, because the far banks are several hundred microns
  // from the top's logic.

  localparam int SNOOP_FIELD_BITS = TAG_BITS + SET_BITS + BANK_BITS + 4;
  localparam int LOCAL_FIELD_BITS = TAG_BITS + SET_BITS + BANK_BITS + 2 + 2 + LOOKUP_TAG_BITS;
  localparam int LINE_ADDRESS_BITS = TAG_BITS + SET_BITS + LINE_BITS;
  localparam int REGION_ADDRESS_BITS = BACKINV_ADDR_BITS - LINE_BITS;

  // resets
  logic                         core_rst_n;
  logic                         register_rst_n;
  logic [BANKS-1:0]             bank_rst_n;

  // input stages
  logic                         banks_ready;
  logic                         snoop_head_valid;
  logic                         snoop_taken;
  logic [SNOOP_FIELD_BITS-1:0]  snoop_head;
  logic                         local_head_valid;
  logic                         local_taken;
  logic [LOCAL_FIELD_BITS-1:0]  local_head;
  logic                         local_head_mark;
  logic [LOCAL_FIELD_BITS-1:0]  local_skid;
  logic                         port_stale;
  logic                         head_match;
  logic                         skid_match;

  // router register
  logic [BANKS-1:0]             bank_snoop_valid;
  logic [TAG_BITS-1:0]          bank_snoop_tag;
  logic [SET_BITS-1:0]          bank_snoop_set;
  logic [3:0]                   bank_snoop_type;
  logic [SEQ_BITS-1:0]          bank_snoop_seq;
  logic [BANKS-1:0]             bank_local_valid;
  logic [TAG_BITS-1:0]          bank_local_tag;
  logic [SET_BITS-1:0]          bank_local_set;
  logic [1:0]                   bank_local_op;
  logic [1:0]                   bank_local_region;
  logic [LOOKUP_TAG_BITS-1:0]   bank_local_lookup_tag;
  logic                         bank_local_stale;

  // bank outputs
  logic [BANKS-1:0]             snoop_credit;
  logic [BANKS-1:0]             local_credit;
  logic [BANKS-1:0]             response_out_valid;
  logic [SEQ_BITS-1:0]          response_out_seq [BANKS];
  logic [1:0]                   response_out_region [BANKS];
  logic [BANKS-1:0]             decision_out_valid;
  logic [BANKS-1:0]             decision_out_broadcast;
  logic [LOOKUP_TAG_BITS-1:0]   decision_out_lookup_tag [BANKS];
  logic [BANKS-1:0]             backinv_out_valid;
  logic [LINE_ADDRESS_BITS-1:0] backinv_out_line [BANKS];
  logic [BANKS-1:0]             error_valid;
  logic [SET_BITS-1:0]          error_set [BANKS];
  logic [1:0]                   error_way [BANKS];

  // bank outputs at the top boundary
  logic [BANKS-1:0]             snoop_credit_q;
  logic [BANKS-1:0]             local_credit_q;
  logic [BANKS-1:0]             error_valid_q;
  logic [SET_BITS-1:0]          error_set_q [BANKS];
  logic [1:0]                   error_way_q [BANKS];

  // returns to the banks
  logic [SEQ_BITS:0]            response_retired;
  logic [BANKS-1:0]             decision_done;
  logic [BANKS-1:0]             backinv_done;

  // registers
  logic                         request_level;
  logic                         request_write;
  logic [5:0]                   request_address;
  logic [31:0]                  request_wdata;
  logic                         done_level;
  logic [31:0]                  read_data;
  logic                         force_broadcast;
  logic                         clear_counters;
  logic                         freeze_counters;

  // counters
  logic [31:0]                  count_snoops;
  logic [31:0]                  count_snoops_none;
  logic [31:0]                  count_lookups;
  logic [31:0]                  count_direct;
  logic [31:0]                  count_fills;
  logic [31:0]                  count_evicts;
  logic [31:0]                  count_backinvs;
  logic [31:0]                  count_unknown;
  logic [31:0]                  count_parity;

  // reset synchronizers
  sf_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  sf_reset_sync u_register_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (register_rst_n)
  );

  // The banks take the core reset one edge later, from a flop of their own,
  // so that the reset reaches them as an ordinary registered input.
  always_ff @(posedge clk) begin
    bank_rst_n <= {BANKS{core_rst_n}};
  end

  // input stages
  sf_input_stage #(
    .WIDTH (SNOOP_FIELD_BITS)
  ) u_snoop_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (banks_ready),
    .in_valid      (snoop_valid),
    .in_ready      (snoop_ready),
    .in_data       ({snoop_addr[45:9], snoop_type}),
    .in_mark       (1'b0),
    .out_valid     (snoop_head_valid),
    .out_taken     (snoop_taken),
    .out_data      (snoop_head),
    .out_mark      (),
    .skid_data     (),
    .set_out_mark  (1'b0),
    .set_skid_mark (1'b0)
  );

  sf_input_stage #(
    .WIDTH (LOCAL_FIELD_BITS)
  ) u_local_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (banks_ready),
    .in_valid      (local_valid),
    .in_ready      (local_ready),
    .in_data       ({local_addr[45:9], local_op, local_region, local_tag}),
    .in_mark       (port_stale),
    .out_valid     (local_head_valid),
    .out_taken     (local_taken),
    .out_data      (local_head),
    .out_mark      (local_head_mark),
    .skid_data     (local_skid),
    .set_out_mark  (head_match),
    .set_skid_mark (skid_match)
  );

  // stale fills and evicts ahead of the banks
  // A fill or evict of a region that the port holds or has accepted when one
  // of the region's back-invalidates is accepted is stale. The banks mark those
  // that reached them, and here the mark goes on the one held at the port,
  // which is the next one accepted, and on those in the input stage.
  logic                           backinv_accepted;
  logic [REGION_ADDRESS_BITS-1:0] backinv_region;
  logic                           port_match;
  logic                           port_held_stale;

  assign backinv_accepted = backinv_valid && backinv_ready;
  assign backinv_region = backinv_addr[BACKINV_ADDR_BITS-1:LINE_BITS];
  assign port_match = backinv_accepted && local_op[1] && local_addr[45:9] == backinv_region;
  assign head_match = backinv_accepted && local_head[11] && local_head[48:12] == backinv_region;
  assign skid_match = backinv_accepted && local_skid[11] && local_skid[48:12] == backinv_region;
  assign port_stale = port_held_stale || port_match;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !local_valid || local_ready)
      port_held_stale <= 1'b0;
    else if (port_match)
      port_held_stale <= 1'b1;
  end

  // router
  sf_router u_router (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .snoop_valid           (snoop_head_valid),
    .snoop_taken           (snoop_taken),
    .snoop_tag             (snoop_head[40:15]),
    .snoop_set             (snoop_head[14:7]),
    .snoop_bank            (snoop_head[6:4]),
    .snoop_type            (snoop_head[3:0]),
    .local_valid           (local_head_valid),
    .local_taken           (local_taken),
    .local_tag             (local_head[48:23]),
    .local_set             (local_head[22:15]),
    .local_bank            (local_head[14:12]),
    .local_op              (local_head[11:10]),
    .local_region          (local_head[9:8]),
    .local_lookup_tag      (local_head[7:0]),
    .local_stale           (local_head_mark || head_match),
    .response_retired      (response_retired),
    .decision_release      (decision_done),
    .snoop_credit          (snoop_credit_q),
    .local_credit          (local_credit_q),
    .bank_snoop_valid      (bank_snoop_valid),
    .bank_snoop_tag        (bank_snoop_tag),
    .bank_snoop_set        (bank_snoop_set),
    .bank_snoop_type       (bank_snoop_type),
    .bank_snoop_seq        (bank_snoop_seq),
    .bank_local_valid      (bank_local_valid),
    .bank_local_tag        (bank_local_tag),
    .bank_local_set        (bank_local_set),
    .bank_local_op         (bank_local_op),
    .bank_local_region     (bank_local_region),
    .bank_local_lookup_tag (bank_local_lookup_tag),
    .bank_local_stale      (bank_local_stale),
    .banks_ready           (banks_ready)
  );

  sf_bank u_bank0 (
    .clk                     (clk),
    .rst_n                   (bank_rst_n[0]),
    .snoop_in_valid          (bank_snoop_valid[0]),
    .snoop_in_tag            (bank_snoop_tag),
    .snoop_in_set            (bank_snoop_set),
    .snoop_in_type           (bank_snoop_type),
    .snoop_in_seq            (bank_snoop_seq),
    .snoop_credit            (snoop_credit[0]),
    .local_in_valid          (bank_local_valid[0]),
    .local_in_tag            (bank_local_tag),
    .local_in_set            (bank_local_set),
    .local_in_op             (bank_local_op),
    .local_in_region         (bank_local_region),
    .local_in_lookup_tag     (bank_local_lookup_tag),
    .local_in_stale          (bank_local_stale),
    .local_credit            (local_credit[0]),
    .response_out_valid      (response_out_valid[0]),
    .response_out_seq        (response_out_seq[0]),
    .response_out_region     (response_out_region[0]),
    .decision_out_valid      (decision_out_valid[0]),
    .decision_out_broadcast  (decision_out_broadcast[0]),
    .decision_out_lookup_tag (decision_out_lookup_tag[0]),
    .decision_done           (decision_done[0]),
    .backinv_out_valid       (backinv_out_valid[0]),
    .backinv_out_line        (backinv_out_line[0]),
    .backinv_done            (backinv_done[0]),
    .error_valid             (error_valid[0]),
    .error_set               (error_set[0]),
    .error_way               (error_way[0]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[1:0]),
    .scan_out                (scan_out[1:0])
  );

  sf_bank u_bank1 (
    .clk                     (clk),
    .rst_n                   (bank_rst_n[1]),
    .snoop_in_valid          (bank_snoop_valid[1]),
    .snoop_in_tag            (bank_snoop_tag),
    .snoop_in_set            (bank_snoop_set),
    .snoop_in_type           (bank_snoop_type),
    .snoop_in_seq            (bank_snoop_seq),
    .snoop_credit            (snoop_credit[1]),
    .local_in_valid          (bank_local_valid[1]),
    .local_in_tag            (bank_local_tag),
    .local_in_set            (bank_local_set),
    .local_in_op             (bank_local_op),
    .local_in_region         (bank_local_region),
    .local_in_lookup_tag     (bank_local_lookup_tag),
    .local_in_stale          (bank_local_stale),
    .local_credit            (local_credit[1]),
    .response_out_valid      (response_out_valid[1]),
    .response_out_seq        (response_out_seq[1]),
    .response_out_region     (response_out_region[1]),
    .decision_out_valid      (decision_out_valid[1]),
    .decision_out_broadcast  (decision_out_broadcast[1]),
    .decision_out_lookup_tag (decision_out_lookup_tag[1]),
    .decision_done           (decision_done[1]),
    .backinv_out_valid       (backinv_out_valid[1]),
    .backinv_out_line        (backinv_out_line[1]),
    .backinv_done            (backinv_done[1]),
    .error_valid             (error_valid[1]),
    .error_set               (error_set[1]),
    .error_way               (error_way[1]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[3:2]),
    .scan_out                (scan_out[3:2])
  );

  sf_bank u_bank2 (
    .clk                     (clk),
    .rst_n                   (bank_rst_n[2]),
    .snoop_in_valid          (bank_snoop_valid[2]),
    .snoop_in_tag            (bank_snoop_tag),
    .snoop_in_set            (bank_snoop_set),
    .snoop_in_type           (bank_snoop_type),
    .snoop_in_seq            (bank_snoop_seq),
    .snoop_credit            (snoop_credit[2]),
    .local_in_valid          (bank_local_valid[2]),
    .local_in_tag            (bank_local_tag),
    .local_in_set            (bank_local_set),
    .local_in_op             (bank_local_op),
    .local_in_region         (bank_local_region),
    .local_in_lookup_tag     (bank_local_lookup_tag),
    .local_in_stale          (bank_local_stale),
    .local_credit            (local_credit[2]),
    .response_out_valid      (response_out_valid[2]),
    .response_out_seq        (response_out_seq[2]),
    .response_out_region     (response_out_region[2]),
    .decision_out_valid      (decision_out_valid[2]),
    .decision_out_broadcast  (decision_out_broadcast[2]),
    .decision_out_lookup_tag (decision_out_lookup_tag[2]),
    .decision_done           (decision_done[2]),
    .backinv_out_valid       (backinv_out_valid[2]),
    .backinv_out_line        (backinv_out_line[2]),
    .backinv_done            (backinv_done[2]),
    .error_valid             (error_valid[2]),
    .error_set               (error_set[2]),
    .error_way               (error_way[2]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[5:4]),
    .scan_out                (scan_out[5:4])
  );

  sf_bank u_bank3 (
    .clk                     (clk),
    .rst_n                   (bank_rst_n[3]),
    .snoop_in_valid          (bank_snoop_valid[3]),
    .snoop_in_tag            (bank_snoop_tag),
    .snoop_in_set            (bank_snoop_set),
    .snoop_in_type           (bank_snoop_type),
    .snoop_in_seq            (bank_snoop_seq),
    .snoop_credit            (snoop_credit[3]),
    .local_in_valid          (bank_local_valid[3]),
    .local_in_tag            (bank_local_tag),
    .local_in_set            (bank_local_set),
    .local_in_op             (bank_local_op),
    .local_in_region         (bank_local_region),
    .local_in_lookup_tag     (bank_local_lookup_tag),
    .local_in_stale          (bank_local_stale),
    .local_credit            (local_credit[3]),
    .response_out_valid      (response_out_valid[3]),
    .response_out_seq        (response_out_seq[3]),
    .response_out_region     (response_out_region[3]),
    .decision_out_valid      (decision_out_valid[3]),
    .decision_out_broadcast  (decision_out_broadcast[3]),
    .decision_out_lookup_tag (decision_out_lookup_tag[3]),
    .decision_done           (decision_done[3]),
    .backinv_out_valid       (backinv_out_valid[3]),
    .backinv_out_line        (backinv_out_line[3]),
    .backinv_done            (backinv_done[3]),
    .error_valid             (error_valid[3]),
    .error_set               (error_set[3]),
    .error_way               (error_way[3]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[7:6]),
    .scan_out                (scan_out[7:6])
  );

  sf_bank u_bank4 (
    .clk                     (clk),
    .rst_n                   (bank_rst_n[4]),
    .snoop_in_valid          (bank_snoop_valid[4]),
    .snoop_in_tag            (bank_snoop_tag),
    .snoop_in_set            (bank_snoop_set),
    .snoop_in_type           (bank_snoop_type),
    .snoop_in_seq            (bank_snoop_seq),
    .snoop_credit            (snoop_credit[4]),
    .local_in_valid          (bank_local_valid[4]),
    .local_in_tag            (bank_local_tag),
    .local_in_set            (bank_local_set),
    .local_in_op             (bank_local_op),
    .local_in_region         (bank_local_region),
    .local_in_lookup_tag     (bank_local_lookup_tag),
    .local_in_stale          (bank_local_stale),
    .local_credit            (local_credit[4]),
    .response_out_valid      (response_out_valid[4]),
    .response_out_seq        (response_out_seq[4]),
    .response_out_region     (response_out_region[4]),
    .decision_out_valid      (decision_out_valid[4]),
    .decision_out_broadcast  (decision_out_broadcast[4]),
    .decision_out_lookup_tag (decision_out_lookup_tag[4]),
    .decision_done           (decision_done[4]),
    .backinv_out_valid       (backinv_out_valid[4]),
    .backinv_out_line        (backinv_out_line[4]),
    .backinv_done            (backinv_done[4]),
    .error_valid             (error_valid[4]),
    .error_set               (error_set[4]),
    .error_way               (error_way[4]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[9:8]),
    .scan_out                (scan_out[9:8])
  );

  sf_bank u_bank5 (
    .clk                     (clk),
    .rst_n                   (bank_rst_n[5]),
    .snoop_in_valid          (bank_snoop_valid[5]),
    .snoop_in_tag            (bank_snoop_tag),
    .snoop_in_set            (bank_snoop_set),
    .snoop_in_type           (bank_snoop_type),
    .snoop_in_seq            (bank_snoop_seq),
    .snoop_credit            (snoop_credit[5]),
    .local_in_valid          (bank_local_valid[5]),
    .local_in_tag            (bank_local_tag),
    .local_in_set            (bank_local_set),
    .local_in_op             (bank_local_op),
    .local_in_region         (bank_local_region),
    .local_in_lookup_tag     (bank_local_lookup_tag),
    .local_in_stale          (bank_local_stale),
    .local_credit            (local_credit[5]),
    .response_out_valid      (response_out_valid[5]),
    .response_out_seq        (response_out_seq[5]),
    .response_out_region     (response_out_region[5]),
    .decision_out_valid      (decision_out_valid[5]),
    .decision_out_broadcast  (decision_out_broadcast[5]),
    .decision_out_lookup_tag (decision_out_lookup_tag[5]),
    .decision_done           (decision_done[5]),
    .backinv_out_valid       (backinv_out_valid[5]),
    .backinv_out_line        (backinv_out_line[5]),
    .backinv_done            (backinv_done[5]),
    .error_valid             (error_valid[5]),
    .error_set               (error_set[5]),
    .error_way               (error_way[5]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[11:10]),
    .scan_out                (scan_out[11:10])
  );

  sf_bank u_bank6 (
    .clk                     (clk),
    .rst_n                   (bank_rst_n[6]),
    .snoop_in_valid          (bank_snoop_valid[6]),
    .snoop_in_tag            (bank_snoop_tag),
    .snoop_in_set            (bank_snoop_set),
    .snoop_in_type           (bank_snoop_type),
    .snoop_in_seq            (bank_snoop_seq),
    .snoop_credit            (snoop_credit[6]),
    .local_in_valid          (bank_local_valid[6]),
    .local_in_tag            (bank_local_tag),
    .local_in_set            (bank_local_set),
    .local_in_op             (bank_local_op),
    .local_in_region         (bank_local_region),
    .local_in_lookup_tag     (bank_local_lookup_tag),
    .local_in_stale          (bank_local_stale),
    .local_credit            (local_credit[6]),
    .response_out_valid      (response_out_valid[6]),
    .response_out_seq        (response_out_seq[6]),
    .response_out_region     (response_out_region[6]),
    .decision_out_valid      (decision_out_valid[6]),
    .decision_out_broadcast  (decision_out_broadcast[6]),
    .decision_out_lookup_tag (decision_out_lookup_tag[6]),
    .decision_done           (decision_done[6]),
    .backinv_out_valid       (backinv_out_valid[6]),
    .backinv_out_line        (backinv_out_line[6]),
    .backinv_done            (backinv_done[6]),
    .error_valid             (error_valid[6]),
    .error_set               (error_set[6]),
    .error_way               (error_way[6]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[13:12]),
    .scan_out                (scan_out[13:12])
  );

  sf_bank u_bank7 (
    .clk                     (clk),
    .rst_n                   (bank_rst_n[7]),
    .snoop_in_valid          (bank_snoop_valid[7]),
    .snoop_in_tag            (bank_snoop_tag),
    .snoop_in_set            (bank_snoop_set),
    .snoop_in_type           (bank_snoop_type),
    .snoop_in_seq            (bank_snoop_seq),
    .snoop_credit            (snoop_credit[7]),
    .local_in_valid          (bank_local_valid[7]),
    .local_in_tag            (bank_local_tag),
    .local_in_set            (bank_local_set),
    .local_in_op             (bank_local_op),
    .local_in_region         (bank_local_region),
    .local_in_lookup_tag     (bank_local_lookup_tag),
    .local_in_stale          (bank_local_stale),
    .local_credit            (local_credit[7]),
    .response_out_valid      (response_out_valid[7]),
    .response_out_seq        (response_out_seq[7]),
    .response_out_region     (response_out_region[7]),
    .decision_out_valid      (decision_out_valid[7]),
    .decision_out_broadcast  (decision_out_broadcast[7]),
    .decision_out_lookup_tag (decision_out_lookup_tag[7]),
    .decision_done           (decision_done[7]),
    .backinv_out_valid       (backinv_out_valid[7]),
    .backinv_out_line        (backinv_out_line[7]),
    .backinv_done            (backinv_done[7]),
    .error_valid             (error_valid[7]),
    .error_set               (error_set[7]),
    .error_way               (error_way[7]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[15:14]),
    .scan_out                (scan_out[15:14])
  );

  // The top's own chains are stitched in layout, so their outputs are tied
  // off here.
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // credits and errors at the boundary
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snoop_credit_q <= '0;
      local_credit_q <= '0;
      error_valid_q <= '0;
    end else begin
      snoop_credit_q <= snoop_credit;
      local_credit_q <= local_credit;
      error_valid_q <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_set_q <= error_set;
    error_way_q <= error_way;
  end

  // responses
  sf_reorder_buffer u_reorder_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bank_valid      (response_out_valid),
    .bank_seq        (response_out_seq),
    .bank_region     (response_out_region),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_region (response_region),
    .retired         (response_retired)
  );

  // decisions
  sf_decision_merge u_decision_merge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .force_broadcast    (force_broadcast),
    .bank_valid         (decision_out_valid),
    .bank_broadcast     (decision_out_broadcast),
    .bank_lookup_tag    (decision_out_lookup_tag),
    .bank_done          (decision_done),
    .decision_valid     (decision_valid),
    .decision_ready     (decision_ready),
    .decision_broadcast (decision_broadcast),
    .decision_tag       (decision_tag)
  );

  // back-invalidates
  sf_backinv_merge u_backinv_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_valid    (backinv_out_valid),
    .bank_line     (backinv_out_line),
    .bank_done     (backinv_done),
    .backinv_valid (backinv_valid),
    .backinv_ready (backinv_ready),
    .backinv_addr  (backinv_addr)
  );

  // event counters
  sf_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .clear            (clear_counters),
    .freeze           (freeze_counters),
    .snoop_accepted   (snoop_valid && snoop_ready),
    .unknown_accepted (snoop_valid && snoop_ready && snoop_type > SNOOP_INVALIDATE),
    .none_responded   (response_valid && response_ready && response_region == RESPONSE_NONE),
    .lookup_accepted  (local_valid && local_ready && !local_op[1]),
    .direct_accepted  (decision_valid && decision_ready && !decision_broadcast),
    .fill_accepted    (local_valid && local_ready && local_op == OP_FILL),
    .evict_accepted   (local_valid && local_ready && local_op == OP_EVICT),
    .backinv_accepted (backinv_valid && backinv_ready),
    .parity_errors    (error_valid_q),
    .snoops           (count_snoops),
    .snoops_none      (count_snoops_none),
    .lookups          (count_lookups),
    .direct           (count_direct),
    .fills            (count_fills),
    .evicts           (count_evicts),
    .backinvs         (count_backinvs),
    .unknown          (count_unknown),
    .parity           (count_parity)
  );

  // registers, core side
  sf_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .done_level      (done_level),
    .read_data       (read_data),
    .banks_ready     (banks_ready),
    .error_valid     (error_valid_q),
    .error_set       (error_set_q),
    .error_way       (error_way_q),
    .snoops          (count_snoops),
    .snoops_none     (count_snoops_none),
    .lookups         (count_lookups),
    .direct          (count_direct),
    .fills           (count_fills),
    .evicts          (count_evicts),
    .backinvs        (count_backinvs),
    .unknown         (count_unknown),
    .parity          (count_parity),
    .force_broadcast (force_broadcast),
    .clear_counters  (clear_counters),
    .freeze_counters (freeze_counters)
  );

  // registers, register clock side
  sf_register_port u_register_port (
    .reg_clk         (reg_clk),
    .rst_n           (register_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .done_level      (done_level),
    .read_data       (read_data)
  );

endmodule
