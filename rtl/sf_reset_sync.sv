// Reset synchronizer. Assertion and release are both taken at a clock
// edge, so every ready and valid flop sees the reset inside its own
// timing window. In test mode the pin drives the reset directly.
module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic synced;

  sf_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced)
  );

  assign sync_rst_n = test_mode ? rst_n : synced;

endmodule
