// Local operation queue with a stale mark on each entry. Operations leave in
// order, and one stays at the head until it completes. When a victim retires,
// every queued fill or evict of its region is marked stale, because the L2 sent
// it before it took the region's last back-invalidate, and it is then ignored.
module sf_local_queue
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // tail
  input  logic                         push,
  input  logic [TAG_BITS-1:0]          push_tag,
  input  logic [SET_BITS-1:0]          push_set,
  input  logic [1:0]                   push_op,
  input  logic [1:0]                   push_region,
  input  logic [LOOKUP_TAG_BITS-1:0]   push_lookup_tag,
  input  logic                         push_stale,

  // head
  input  logic                         pop,
  output logic                         empty,
  output logic [TAG_BITS-1:0]          head_tag,
  output logic [SET_BITS-1:0]          head_set,
  output logic [1:0]                   head_op,
  output logic [1:0]                   head_region,
  output logic [LOOKUP_TAG_BITS-1:0]   head_lookup_tag,
  output logic                         head_stale,

  // victim retiring at this edge
  input  logic                         retire,
  input  logic [TAG_BITS-1:0]          retire_tag,
  input  logic [SET_BITS-1:0]          retire_set
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int WIDTH = TAG_BITS + SET_BITS + 2 + 2 + LOOKUP_TAG_BITS;

  logic [POINTER_BITS-1:0]   head;
  logic [POINTER_BITS-1:0]   tail;
  logic [OCCUPANCY_BITS-1:0] count;
  logic [WIDTH-1:0]          entries [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]    stale;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                       entry_clk;
    logic [WIDTH-1:0]           entry;
    logic [TAG_BITS-1:0]        entry_tag;
    logic [SET_BITS-1:0]        entry_set;
    logic                       entry_fill_or_evict;
    logic                       retire_match;

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail == POINTER_BITS'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_tag, push_set, push_op, push_region, push_lookup_tag};
    end

    assign entries[i] = entry;
    assign {entry_tag, entry_set, entry_fill_or_evict} = entry[WIDTH-1 -: TAG_BITS + SET_BITS + 1];

    // A free entry may be marked too, since a push sets its mark anew.
    assign retire_match = retire
                       && entry_fill_or_evict
                       && entry_tag == retire_tag
                       && entry_set == retire_set;

    always_ff @(posedge clk) begin
      if (push && tail == POINTER_BITS'(i)) begin
        stale[i] <= push_stale;
      end else if (retire_match) begin
        stale[i] <= 1'b1;
      end
    end
  end

  assign empty = (count == '0);
  assign {head_tag, head_set, head_op, head_region, head_lookup_tag} = entries[head];
  assign head_stale = stale[head];

endmodule
