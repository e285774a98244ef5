// Event counters. Every event is registered before it reaches a counter, so
// the clock-gate enables come straight from flops.
module sf_counters
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             clear,
  input  logic             freeze,

  // events
  input  logic             snoop_accepted,
  input  logic             unknown_accepted,
  input  logic             none_responded,
  input  logic             lookup_accepted,
  input  logic             direct_accepted,
  input  logic             fill_accepted,
  input  logic             evict_accepted,
  input  logic             backinv_accepted,
  input  logic [BANKS-1:0] parity_errors,

  // counts
  output logic [31:0]      snoops,
  output logic [31:0]      snoops_none,
  output logic [31:0]      lookups,
  output logic [31:0]      direct,
  output logic [31:0]      fills,
  output logic [31:0]      evicts,
  output logic [31:0]      backinvs,
  output logic [31:0]      unknown,
  output logic [31:0]      parity
);

  localparam int ERROR_COUNT_BITS = $clog2(BANKS + 1);

  logic                        snoop_event;
  logic                        unknown_event;
  logic                        none_event;
  logic                        lookup_event;
  logic                        direct_event;
  logic                        fill_event;
  logic                        evict_event;
  logic                        backinv_event;
  logic [ERROR_COUNT_BITS-1:0] error_sum;
  logic [ERROR_COUNT_BITS-1:0] error_event;

  // error count this cycle
  always_comb begin
    error_sum = '0;
    for (int b = 0; b < BANKS; b++)
      error_sum = error_sum + ERROR_COUNT_BITS'(parity_errors[b]);
  end

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_event <= 1'b0;
      unknown_event <= 1'b0;
      none_event <= 1'b0;
      lookup_event <= 1'b0;
      direct_event <= 1'b0;
      fill_event <= 1'b0;
      evict_event <= 1'b0;
      backinv_event <= 1'b0;
      error_event <= '0;
    end else begin
      snoop_event <= snoop_accepted;
      unknown_event <= unknown_accepted;
      none_event <= none_responded;
      lookup_event <= lookup_accepted;
      direct_event <= direct_accepted;
      fill_event <= fill_accepted;
      evict_event <= evict_accepted;
      backinv_event <= backinv_accepted;
      error_event <= error_sum;
    end
  end

  // counters
  sf_event_counter u_snoops (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear),
    .freeze    (freeze),
    .step      (snoop_event),
    .count     (snoops)
  );

  sf_event_counter u_snoops_none (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear),
    .freeze    (freeze),
    .step      (none_event),
    .count     (snoops_none)
  );

  sf_event_counter u_lookups (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear),
    .freeze    (freeze),
    .step      (lookup_event),
    .count     (lookups)
  );

  sf_event_counter u_direct (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear),
    .freeze    (freeze),
    .step      (direct_event),
    .count     (direct)
  );

  sf_event_counter u_fills (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear),
    .freeze    (freeze),
    .step      (fill_event),
    .count     (fills)
  );

  sf_event_counter u_evicts (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear),
    .freeze    (freeze),
    .step      (evict_event),
    .count     (evicts)
  );

  sf_event_counter u_backinvs (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear),
    .freeze    (freeze),
    .step      (backinv_event),
    .count     (backinvs)
  );

  sf_event_counter u_unknown (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear),
    .freeze    (freeze),
    .step      (unknown_event),
    .count     (unknown)
  );

  sf_event_counter #(
    .STEP_BITS (ERROR_COUNT_BITS)
  ) u_parity (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear),
    .freeze    (freeze),
    .step      (error_event),
    .count     (parity)
  );

endmodule
