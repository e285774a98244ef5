// Scan shift through every chain of the final netlists
//
// Both clocks run at the shift rate with test_mode high. scan_en rises just
// after the first rising edge and falls for one capture edge at the end. Every
// chain takes a random stream on its scan input, and its scan output must give
// the stream back after exactly the chain's length in cycles, inverted where
// that length is odd, because each of the kit's scan flops shifts through its
// inverting output. Unknown values are flushed out first, so a stage that
// breaks the chain leaves an unknown or wrong bit at the output.
`timescale 1ns / 1ps

module sf_scan_shift_tb;

  localparam int CHAINS = 20;
  localparam real HALF_PERIOD = 5.0;

  logic              clk;
  logic              reg_clk;
  logic              rst_n;
  logic              reg_rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // The functional ports stay open, since shift does not read them. The
  // derivative, built with SF_SETS, has the same scan ports.
`ifdef SF_SETS
  sf_top_512 dut (
`else
  sf_top dut (
`endif
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int                length [CHAINS];
  int                longest;
  int                checked [CHAINS];
  int                errors;
  logic [CHAINS-1:0] sent [$];

  // clocks at 100 MHz, in phase
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // chain lengths from the layouts' stitch reports
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // shift
  // Inputs change at the falling edge. The output after rising edge k holds the
  // bit that went in at edge k - length + 1.
  initial begin
    errors = 0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
    end
    #1;

    // scan_en rises 400 ps after the first rising edge, the test pins' input
    // delay, so that the first shift edge comes at the multicycle's 9.6 ns bound.
    @(posedge clk);
    #0.4;
    scan_en = 1'b1;

    for (int edge_index = 1; edge_index <= 2 * longest + 64; edge_index++) begin
      @(negedge clk);
      if (edge_index > 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int   launched;
          logic expected;
          launched = edge_index - 1 - length[chain] + 1;
          if (launched >= 1) begin
            expected = sent[launched - 1][chain] ^ logic'(length[chain] % 2);
            if (scan_out[chain] !== expected) begin
              if (errors < 20) begin
                $display("chain %0d: bit %0d came out as %b, expected %b", chain, launched, scan_out[chain], expected);
              end
              errors++;
            end
            checked[chain]++;
          end
        end
      end
      scan_in = CHAINS'($urandom());
      sent.push_back(scan_in);
    end

    // back to capture
    @(posedge clk);
    #0.4;
    scan_en = 1'b0;
    repeat (2) @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
