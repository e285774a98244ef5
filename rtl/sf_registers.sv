// Core side of the register port. The request level from the register clock
// domain is synchronized into clk, the access is made in one cycle, and a done
// level is raised until the request falls. The request fields and the read
// data stay steady while the levels are high, so only the levels pass through
// synchronizers.
module sf_registers
  import sf_pkg::*;
#(
  parameter logic [15:0] DESIGN_ID = 16'h5346,
  // The set count and its width stand in for the package's, so that a top
  // with more sets logs the whole set.
  /* verilator lint_off VARHIDDEN */
  parameter int SETS = sf_pkg::SETS,
  localparam int SET_BITS = $clog2(SETS)
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                clk,
  input  logic                rst_n,

  // request from the register clock domain
  input  logic                request_level,
  input  logic                request_write,
  input  logic [5:0]          request_address,
  input  logic [31:0]         request_wdata,
  output logic                done_level,
  output logic [31:0]         read_data,

  // status and errors
  input  logic                banks_ready,
  input  logic [BANKS-1:0]    error_valid,
  input  logic [SET_BITS-1:0] error_set [BANKS],
  input  logic [1:0]          error_way [BANKS],

  // counters
  input  logic [31:0]         snoops,
  input  logic [31:0]         snoops_none,
  input  logic [31:0]         lookups,
  input  logic [31:0]         direct,
  input  logic [31:0]         fills,
  input  logic [31:0]         evicts,
  input  logic [31:0]         backinvs,
  input  logic [31:0]         unknown,
  input  logic [31:0]         parity,

  // control
  output logic                force_broadcast,
  output logic                clear_counters,
  output logic                freeze_counters
);

  // word addresses
  localparam logic [5:0] ADDRESS_ID          = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL     = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS      = 6'h02;
  localparam logic [5:0] ADDRESS_ERROR       = 6'h03;
  localparam logic [5:0] ADDRESS_SNOOPS      = 6'h04;
  localparam logic [5:0] ADDRESS_SNOOPS_NONE = 6'h05;
  localparam logic [5:0] ADDRESS_LOOKUPS     = 6'h06;
  localparam logic [5:0] ADDRESS_DIRECT      = 6'h07;
  localparam logic [5:0] ADDRESS_FILLS       = 6'h08;
  localparam logic [5:0] ADDRESS_EVICTS      = 6'h09;
  localparam logic [5:0] ADDRESS_BACKINVS    = 6'h0A;
  localparam logic [5:0] ADDRESS_UNKNOWN     = 6'h0B;
  localparam logic [5:0] ADDRESS_PARITY      = 6'h0C;

  logic                 request;
  logic                 access;
  logic                 write_control;
  logic                 clear_error;
  logic                 error_logged;
  logic [BANK_BITS-1:0] error_log_bank;
  logic [SET_BITS-1:0]  error_log_set;
  logic [1:0]           error_log_way;
  logic [BANK_BITS-1:0] first_bank;
  logic [SET_BITS-1:0]  first_set;
  logic [1:0]           first_way;
  logic [31:0]          selected;
  logic [15:0]          revision;

  // request crossing
  sf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request)
  );

  // An access is made only out of reset, and the reset leaves the done level
  // alone, so that an access made before a core reset is not made again and
  // its read data stays steady until the register clock domain captures it.
  assign access = rst_n && request && !done_level;
  assign write_control = access && request_write && request_address == ADDRESS_CONTROL;
  assign clear_error = access && request_write && request_address == ADDRESS_ERROR && request_wdata[31];

  always_ff @(posedge clk) begin
    if (access)
      done_level <= 1'b1;
    else if (!request)
      done_level <= 1'b0;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_broadcast <= 1'b0;
      clear_counters <= 1'b0;
      freeze_counters <= 1'b0;
    end else begin
      if (write_control)
        force_broadcast <= request_wdata[0];
      if (write_control)
        freeze_counters <= request_wdata[2];
      clear_counters <= write_control && request_wdata[1];
    end
  end

  // first error, lowest bank
  always_comb begin
    first_bank = '0;
    first_set = '0;
    first_way = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (error_valid[b]) begin
        first_bank = BANK_BITS'(b);
        first_set = error_set[b];
        first_way = error_way[b];
      end
    end
  end

  // error log
  // A new error in the cycle of a clear is logged rather than lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_logged <= 1'b0;
      error_log_bank <= '0;
      error_log_set <= '0;
      error_log_way <= '0;
    end else if ((clear_error || !error_logged) && error_valid != '0) begin
      error_logged <= 1'b1;
      error_log_bank <= first_bank;
      error_log_set <= first_set;
      error_log_way <= first_way;
    end else if (clear_error) begin
      error_logged <= 1'b0;
      error_log_bank <= '0;
      error_log_set <= '0;
      error_log_way <= '0;
    end
  end

  // revision, in tie cells that a metal-only change can rewire
  sf_revision #(
    .VALUE (16'h0002)
  ) u_revision (
    .revision (revision)
  );

  // read
  always_comb begin
    selected = '0;
    case (request_address)
      ADDRESS_ID:          selected = {DESIGN_ID, revision};
      ADDRESS_CONTROL:     selected = {29'd0, freeze_counters, 1'b0, force_broadcast};
      ADDRESS_STATUS:      selected = {30'd0, error_logged, banks_ready};
      ADDRESS_ERROR:       selected = {error_logged, 31'({error_log_bank, error_log_set, error_log_way})};
      ADDRESS_SNOOPS:      selected = snoops;
      ADDRESS_SNOOPS_NONE: selected = snoops_none;
      ADDRESS_LOOKUPS:     selected = lookups;
      ADDRESS_DIRECT:      selected = direct;
      ADDRESS_FILLS:       selected = fills;
      ADDRESS_EVICTS:      selected = evicts;
      ADDRESS_BACKINVS:    selected = backinvs;
      ADDRESS_UNKNOWN:     selected = unknown;
      ADDRESS_PARITY:      selected = parity;
      default:             selected = '0;
    endcase
  end

  // read data, without a reset like the done level
  always_ff @(posedge clk) begin
    if (access)
      read_data <= selected;
  end

endmodule
