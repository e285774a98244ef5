// Register port on reg_clk. It captures an access on the rising request,
// passes it to the core domain as a level, and acknowledges once the core
// domain's done level has come back, with the read data captured at that edge.
// A new access starts only after done has fallen from the last one.
module sf_register_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  // four-phase port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // core domain
  output logic        request_level,
  output logic        request_write,
  output logic [5:0]  request_address,
  // Every write data bit is kept, though the core reads only bits 0, 1 and
  // 31, so that a control bit added later finds its data registered here.
  (* keep *)
  output logic [31:0] request_wdata,
  input  logic        done_level,
  input  logic [31:0] read_data
);

  logic done;
  logic start;

  // done crossing
  sf_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (reg_clk),
    .async_in (done_level),
    .sync_out (done)
  );

  assign start = reg_req && !request_level && !reg_ack && !done;

  // handshake
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start)
        request_level <= 1'b1;
      else if (request_level && done)
        request_level <= 1'b0;
      if (request_level && done)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;
      if (request_level && done)
        reg_rdata <= read_data;
    end
  end

  // request fields
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

endmodule
