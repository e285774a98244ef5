// Unknown values on the control outputs of the top after each reset has acted
module sf_x_monitor (
  input logic clk,
  input logic rst_n,
  input logic reg_clk,
  input logic reg_rst_n,
  input logic snoop_ready,
  input logic response_valid,
  input logic local_ready,
  input logic decision_valid,
  input logic backinv_valid,
  input logic reg_ack
);

  // Every control output must be known from the third edge of its clock after
  // its reset pin first falls, since the synchronizer asserts there.
  localparam int SETTLE_EDGES = 3;

  int core_edges;
  int register_edges;
  int core_checked;
  int register_checked;
  int unknowns;

  // core domain
  always @(posedge clk) begin
    if (core_edges > 0 || rst_n === 1'b0)
      core_edges <= core_edges + 1;
    if (core_edges >= SETTLE_EDGES) begin
      core_checked <= core_checked + 1;
      if ($isunknown({snoop_ready, response_valid, local_ready, decision_valid, backinv_valid})) begin
        unknowns <= unknowns + 1;
        $error("X-CHECK unknown control output at %0t: snoop_ready %b response_valid %b local_ready %b decision_valid %b backinv_valid %b",
               $time, snoop_ready, response_valid, local_ready, decision_valid, backinv_valid);
      end
    end
  end

  // register domain
  always @(posedge reg_clk) begin
    if (register_edges > 0 || reg_rst_n === 1'b0)
      register_edges <= register_edges + 1;
    if (register_edges >= SETTLE_EDGES) begin
      register_checked <= register_checked + 1;
      if ($isunknown(reg_ack)) begin
        unknowns <= unknowns + 1;
        $error("X-CHECK unknown reg_ack at %0t", $time);
      end
    end
  end

  // A run that never reached the checked window has shown nothing, so it
  // prints no pass line.
  final begin
    if (core_checked > 0 && register_checked > 0 && unknowns == 0)
      $display("X-CHECK PASS %0d core and %0d register cycles checked", core_checked, register_checked);
    else
      $display("X-CHECK FAIL %0d unknowns, %0d core and %0d register cycles checked", unknowns, core_checked, register_checked);
  end

endmodule

`ifdef SF_SETS
bind sf_top_512 sf_x_monitor u_x_monitor (.*);
`else
bind sf_top sf_x_monitor u_x_monitor (.*);
`endif
