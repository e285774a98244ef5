// scan_en toggled every 3 ns against a 1 GHz clk, which the monitor must refuse
`timescale 1ns / 1ps

module scan_en_fast_tb;

  logic clk;
  logic rst_n;
  logic scan_en;

  sf_scan_en_monitor monitor (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    #10;
    rst_n = 1'b1;
    repeat (10) begin
      #3;
      scan_en = ~scan_en;
    end
    #20;
    $finish;
  end

endmodule
