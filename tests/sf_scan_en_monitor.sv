// Shift-rate spacing of scan_en changes against clk
module sf_scan_en_monitor (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  timeunit 1ps;
  timeprecision 1ps;

  // The functional constraints give every path from scan_en ten core periods.
  // That is safe at any clk rate only if each change comes at least one 10 ns
  // shift period, less the test pins' 400 ps input delay, before the next
  // rising edge of clk.
  localparam longint SETTLE_PS = 9600;

  longint pending [$];
  int     checked;
  int     violations;

  // changes
  // The value given at time 0 is the pin's starting value, not a change.
  // Changes made while rst_n is low are ignored, because the reset clears
  // whatever the flops took from them.
  always @(scan_en) begin
    if ($time > 0 && rst_n !== 1'b0)
      pending.push_back($time);
  end

  // next rising edge
  // A change at the time of the edge itself is taken as launched by that edge
  // and waits for the next one.
  always @(posedge clk) begin
    while (pending.size() > 0 && pending[0] < $time) begin
      checked++;
      if ($time - pending[0] < SETTLE_PS) begin
        violations++;
        $error("SCAN-EN scan_en changed at %0.3f ns and clk rose %0.3f ns later, under %0.1f ns",
               pending[0] / 1000.0, ($time - pending[0]) / 1000.0, SETTLE_PS / 1000.0);
      end
      void'(pending.pop_front());
    end
  end

  // A run in which no change reached a clock edge has shown nothing, so it
  // prints no pass line.
  final begin
    if (checked > 0 && violations == 0)
      $display("SCAN-EN PASS %0d changes checked", checked);
    else if (checked == 0)
      $display("SCAN-EN FAIL no change of scan_en reached a clk edge");
    else
      $display("SCAN-EN FAIL %0d of %0d changes came under %0.1f ns before the next clk edge",
               violations, checked, SETTLE_PS / 1000.0);
  end

endmodule

`ifdef SF_SETS
bind sf_top_512 sf_scan_en_monitor u_scan_en_monitor (.*);
`else
bind sf_top sf_scan_en_monitor u_scan_en_monitor (.*);
`endif
