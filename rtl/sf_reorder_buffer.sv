// Reorder buffer for region responses. Banks write each response into the
// entry named by its snoop's sequence number, up to one a bank in a cycle, and
// the head entry moves to the response register as soon as it is filled. An
// entry is free again once its response has been accepted at the port, which
// the retire pointer counts with a wrap bit for the router's full check.
module sf_reorder_buffer
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // bank returns
  input  logic [BANKS-1:0]    bank_valid,
  input  logic [SEQ_BITS-1:0] bank_seq [BANKS],
  input  logic [1:0]          bank_region [BANKS],

  // response port
  output logic                response_valid,
  input  logic                response_ready,
  output logic [1:0]          response_region,

  output logic [SEQ_BITS:0]   retired
);

  logic [ROB_ENTRIES-1:0] entry_valid;
  logic [1:0]             entry_region [ROB_ENTRIES];
  logic [ROB_ENTRIES-1:0] bank_select [BANKS];
  logic [ROB_ENTRIES-1:0] entry_write;
  logic [1:0]             write_region [ROB_ENTRIES];
  logic [SEQ_BITS-1:0]    head;
  logic                   release_head;

  // entry decode, sequence numbers in flight are distinct
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_select[b] = bank_valid[b] ? ROB_ENTRIES'(1) << bank_seq[b] : '0;
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      entry_write[e] = 1'b0;
      write_region[e] = 2'b00;
      for (int b = 0; b < BANKS; b++) begin
        entry_write[e] = entry_write[e] | bank_select[b][e];
        write_region[e] = write_region[e] | ({2{bank_select[b][e]}} & bank_region[b]);
      end
    end
  end

  // in-order release
  assign release_head = entry_valid[head] && (!response_valid || response_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      retired <= '0;
      response_valid <= 1'b0;
      response_region <= 2'b00;
    end else begin
      for (int e = 0; e < ROB_ENTRIES; e++) begin
        if (entry_write[e])
          entry_valid[e] <= 1'b1;
        else if (release_head && head == SEQ_BITS'(e))
          entry_valid[e] <= 1'b0;
      end
      if (release_head) begin
        head <= head + 1'b1;
        response_valid <= 1'b1;
        response_region <= entry_region[head];
      end else if (response_ready) begin
        response_valid <= 1'b0;
      end
      if (response_valid && response_ready)
        retired <= retired + 1'b1;
    end
  end

  // entry data
  always_ff @(posedge clk) begin
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      if (entry_write[e])
        entry_region[e] <= write_region[e];
    end
  end

endmodule
