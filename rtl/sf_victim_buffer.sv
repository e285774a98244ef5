// Live victims and their back-invalidate walk. A region replaced with lines
// present enters at the tail and stays live until the merge has accepted all
// eight of its back-invalidates. Victims are walked and retired in the order
// they were created, so the buffer is a ring with a head, a walk pointer and a
// tail. Every request is compared with the live entries when it issues, and
// the request in the read stage also with an entry created at its issue edge.
module sf_victim_buffer
  import sf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // new victim
  input  logic                                   capture,
  input  logic                                   create,
  input  logic [TAG_BITS-1:0]                    create_tag,
  input  logic [SET_BITS-1:0]                    create_set,
  input  logic                                   create_clean,
  output logic                                   full,
  output logic [VICTIM_ENTRIES-1:0]              live,

  // compare at issue
  input  logic [TAG_BITS-1:0]                    issue_tag,
  input  logic [SET_BITS-1:0]                    issue_set,
  output logic [VICTIM_ENTRIES-1:0]              issue_hit,
  output logic                                   issue_clean,

  // compare in the read stage
  input  logic [TAG_BITS-1:0]                    access_tag,
  input  logic [SET_BITS-1:0]                    access_set,
  output logic [VICTIM_ENTRIES-1:0]              access_hit,
  output logic                                   access_clean,

  // decisions given and accepted
  input  logic                                   decision_sent,
  input  logic                                   decision_done,

  // back-invalidates
  output logic                                   backinv_valid,
  output logic [TAG_BITS+SET_BITS+LINE_BITS-1:0] backinv_line,
  input  logic                                   backinv_done,

  // victim retiring at this edge
  output logic                                   retire,
  output logic [TAG_BITS-1:0]                    retire_tag,
  output logic [SET_BITS-1:0]                    retire_set
);

  localparam int SLOT_BITS = $clog2(VICTIM_ENTRIES);
  localparam int LIVE_BITS = $clog2(VICTIM_ENTRIES + 1);
  localparam int DECISION_BITS = $clog2(DECISION_SLOTS + 1);
  localparam int BACKINV_BITS = $clog2(BACKINV_SLOTS + 1);

  function automatic logic [SLOT_BITS-1:0] next_slot(logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(VICTIM_ENTRIES - 1)) ? '0 : slot + 1'b1;
  endfunction

  // entries
  logic [TAG_BITS-1:0]       tags [VICTIM_ENTRIES];
  logic [SET_BITS-1:0]       sets [VICTIM_ENTRIES];
  logic [VICTIM_ENTRIES-1:0] clean;
  logic [DECISION_BITS-1:0]  waits [VICTIM_ENTRIES];
  logic [VICTIM_ENTRIES-1:0] unwalked;

  // ring and walk state
  logic [SLOT_BITS-1:0]      head;
  logic [SLOT_BITS-1:0]      walk;
  logic [SLOT_BITS-1:0]      tail;
  logic [LIVE_BITS-1:0]      live_count;
  logic [LINE_BITS-1:0]      walk_line;
  logic [LINE_BITS-1:0]      done_line;
  logic [BACKINV_BITS-1:0]   backinv_outstanding;
  logic [DECISION_BITS-1:0]  decisions_outstanding;
  logic [DECISION_BITS-1:0]  decisions_before;
  logic                      created;
  logic [SLOT_BITS-1:0]      created_slot;
  logic                      send;
  logic                      created_match;

  // walk and retire conditions
  assign send = unwalked[walk]
             && waits[walk] == '0
             && (backinv_outstanding < BACKINV_BITS'(BACKINV_SLOTS) || backinv_done);
  assign retire = backinv_done && done_line == '1;
  assign retire_tag = tags[head];
  assign retire_set = sets[head];
  assign full = (live_count == LIVE_BITS'(VICTIM_ENTRIES));

  // A new victim waits for every decision given up to its own edge, that of
  // the lookup which chose it included, so a decision sent at the same edge
  // never raises a doubt.
  assign decisions_before = decisions_outstanding + DECISION_BITS'(decision_sent) - DECISION_BITS'(decision_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      unwalked <= '0;
      head <= '0;
      walk <= '0;
      tail <= '0;
      live_count <= '0;
      walk_line <= '0;
      done_line <= '0;
      backinv_outstanding <= '0;
      decisions_outstanding <= '0;
      created <= 1'b0;
      created_slot <= '0;
      backinv_valid <= 1'b0;
    end else begin
      // new victim
      created <= create;
      if (create) begin
        live[tail] <= 1'b1;
        unwalked[tail] <= 1'b1;
        created_slot <= tail;
        tail <= next_slot(tail);
      end

      // walk
      backinv_valid <= send;
      if (send) begin
        walk_line <= walk_line + 1'b1;
        if (walk_line == '1) begin
          unwalked[walk] <= 1'b0;
          walk <= next_slot(walk);
        end
      end

      // retire
      if (backinv_done) begin
        done_line <= done_line + 1'b1;
      end
      if (retire) begin
        live[head] <= 1'b0;
        head <= next_slot(head);
      end

      // counts
      if (create && !retire) begin
        live_count <= live_count + 1'b1;
      end else if (retire && !create) begin
        live_count <= live_count - 1'b1;
      end
      if (send && !backinv_done) begin
        backinv_outstanding <= backinv_outstanding + 1'b1;
      end else if (backinv_done && !send) begin
        backinv_outstanding <= backinv_outstanding - 1'b1;
      end
      if (decision_sent && !decision_done) begin
        decisions_outstanding <= decisions_outstanding + 1'b1;
      end else if (decision_done && !decision_sent) begin
        decisions_outstanding <= decisions_outstanding - 1'b1;
      end
    end
  end

  // The tail entry is free whenever a lookup is in the read stage, because a
  // lookup issues only with a free slot. So it takes the fields of every
  // candidate victim, and only its live bit waits for the loop's result.
  always_ff @(posedge clk) begin
    if (capture) begin
      tags[tail] <= create_tag;
      sets[tail] <= create_set;
      clean[tail] <= create_clean;
    end
  end

  // decision waits
  for (genvar i = 0; i < VICTIM_ENTRIES; i++) begin : g_wait
    always_ff @(posedge clk) begin
      if (capture && tail == SLOT_BITS'(i)) begin
        waits[i] <= decisions_before;
      end else if (decision_done && waits[i] != '0) begin
        waits[i] <= waits[i] - 1'b1;
      end
    end
  end

  // back-invalidate line
  always_ff @(posedge clk) begin
    if (send) begin
      backinv_line <= {tags[walk], sets[walk], walk_line};
    end
  end

  // compare at issue
  for (genvar i = 0; i < VICTIM_ENTRIES; i++) begin : g_compare
    assign issue_hit[i] = live[i] && tags[i] == issue_tag && sets[i] == issue_set;
  end
  assign issue_clean = ((issue_hit & clean) != '0);

  // compare with the victim created at the last edge
  assign created_match = created
                      && tags[created_slot] == access_tag
                      && sets[created_slot] == access_set;
  for (genvar i = 0; i < VICTIM_ENTRIES; i++) begin : g_created
    assign access_hit[i] = created_match && created_slot == SLOT_BITS'(i);
  end
  assign access_clean = clean[created_slot];

endmodule
