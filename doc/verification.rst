Centaury-SF verification
========================

We verify ``sf_top`` at its ports with a self-checking testbench written from
the interface specification. A reference model in plain SystemVerilog predicts
every response, decision and back-invalidate, a model of the L2 drives the
local port as the L2's side of the specification requires, and each run ends
with ``BENCH PASS`` or with ``BENCH FAIL`` lines and an error. The bench never
reaches inside the design, overrides no parameter and writes no file.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/sf_tb.sv``
     - Bench top ``sf_tb``: clocks, resets, the design as ``dut``, the engine
       that drives and scores the ports, the register master and the twelve
       runs
   * - ``tb/sf_bench_pkg.sv``
     - The L2's lines, the scoreboard around the model, the fences described
       below, random traffic and the sustained workload
   * - ``tb/sf_model_pkg.sv``
     - Reference model: region states, response and decision tables, counts,
       victim selection with the pseudo-LRU bits, live victims, held
       operations and back-invalidate order
   * - ``tb/fakeram7_256x34.sv``
     - Model of the kit's 256x34 SRAM with a hook that flips one stored bit
   * - ``tb/sf_fault_pkg.sv``
     - Variables that set the hook: bank, way, set, bit and a rising enable
   * - ``tb/ICGx1_ASAP7_75t_L.sv``
     - Model of the kit's clock gate for the project's own simulations
   * - ``tb/sf_stale_evict_tb.sv``
     - Separate bench of the known limitation, expected to fail

The bench runs from the project root, once for each run, in Verilator
(``--binary --timing``) and in the project's four-state simulator. A run is
chosen by ``+test=NAME``, the random run also takes ``+seed=N``, and
``+period_ns`` sets the core clock's period (1.111 ns by default). The register
clock runs at 4.0 ns with a phase that drifts against the core clock. Scan
inputs and ``test_mode`` stay at 0. ``+trace`` prints every transfer.

Every run starts with both resets low for eight core cycles, and no output is
judged before the readies rise after the sweep. A watchdog ends any run that
is still going after 60,000 core cycles. All twelve runs take about a second
in Verilator once the bench is built.

Checking
--------

The bench drives its side of every port at the falling edge of ``clk``. The
filter's readies and valids come from flops, so the transfers of the next
rising edge are known at that point. At each falling edge the engine takes, in
this order, the responses, decisions and back-invalidates of the coming edge,
then the snoop and local operation. The model sees each request at the edge
that accepts it.

* Responses must come in snoop order with the model's value.
* Decisions are matched by tag. The bench keeps every tag in flight unique.
  Decisions of one bank must keep their processing order, except a lookup that
  waited for a victim or a victim slot.
* Each back-invalidate must be the next line of a live victim of the model, and
  a victim's first one must follow the decisions that its bank had given when
  the victim was chosen.
* An output valid that is not taken must stay high with the same fields.
* Counters are read at rest, at the end of every run, and must equal the
  transfers that the bench saw since the last reset or clear. ``PARITY`` must
  lie between the number of requests that read a set with a bad way and the
  number of bad ways that they read.
* Runs also compare the model with values typed in from the specification's
  tables, so a wrong model cannot pass unnoticed.

The L2's side
-------------

The bench's L2 keeps a state for each line it touches: miss sent, decided,
held, or taken by a snoop. It sends a lookup only for a line it does not hold,
a fill only after its miss is decided, and an upgrade only for a held line. A
miss may be abandoned with an evict. A back-invalidate removes a held line and
cancels a decided miss, and the bench then sends no fill or evict for it. A
write or invalidate snoop takes a held line, and the L2 sends its evict.
Listed fills and evicts of a line that a back-invalidate has removed are
dropped with a note, as the L2 would drop them. ``backinv_ready`` and
``decision_ready`` never depend on other traffic.

Orders the specification leaves free
------------------------------------

A snoop and a local operation on one region may be processed in either order
while both are in flight. The bench avoids this race instead of accepting both
outcomes. Random traffic sends a snoop only to a set with no lookup waiting for
its decision, no operation held for a victim, no local operation accepted in
the last 64 edges and none still queued behind an undecided lookup of its
bank. It sends a local operation only to a set with no snoop waiting for its
response. A request on the wire counts as in flight. Directed runs space their
requests in the same way, except where a run tests the edge that the
specification guarantees, such as a snoop accepted at the edge of a decision.

The other free orders are handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Handling
   * - Snoop to a live victim whose walk can end before the snoop reaches its
       bank
     - The victim's answer or "no lines" is accepted. While the bench holds
       ``backinv_ready`` low only the victim's answer is.
   * - Snoop to a region whose victim ended in the last 64 edges
     - "No lines" or the victim's answer is accepted.
   * - Local operation to a region whose victim ended in the last 64 edges
     - Its decision is not held to the bank's order. Random traffic sends none.
   * - Lookup of a bank whose four victim slots are taken
     - The model holds it, and the local operations of the bank behind it,
       until a slot frees. Its decision is not held to the bank's order.
   * - Lookup accepted or decided while ``CONTROL`` bit 0 changes
     - Either decision is accepted. Once the write is acknowledged and eight
       edges have passed, only a broadcast is.
   * - Decisions of different banks, back-invalidates of different victims
     - Matched by tag and by victim, in any order.
   * - ``PARITY`` for a request that meets several bad ways, or an unknown
       snoop or held lookup that may read its set
     - Counted once or once for each bad way.
   * - ``response_ready`` low
     - Acceptance must stop with at least 64 responses owed. The run prints
       the number.

SRAM faults
-----------

The SRAM model stands in for the kit macro at ``dut.u_bank<b>.u_way<w>.u_macro``.
It finds its bank and way from its own instance path, so no parameter passes
through the design. A rising ``inject_enable`` flips one stored bit at the next
clock edge. Read data is undefined while the macro is idle or writing, and the
model returns a word with bad parity there, so a design that uses it fails in
two-state simulation too.

The bank keeps the last word it wrote in its update register and forwards it.
A fault in that word would be hidden by the forwarded copy, so the ``errors``
run writes another set of the same bank before each fault.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Review finding
   * - ``workload``
     - Snoop and local valids held high, addresses over every bank, every
       receiver ready. The local stream is lookup, fill and evict of many
       regions, some of which keep a line and are later replaced. Prints
       ``snoop_throughput_permille`` and ``local_throughput_permille`` over
       2,000 cycles and fails below 990. Gives the activity for power.
     - R5 under load
   * - ``latency``
     - One request at a time to every bank, lookups, fills and snoops. Prints
       the worst ``snoop_latency_cycles`` and ``lookup_latency_cycles`` and
       fails above 7.
     -
   * - ``inflight_miss``
     - A read snoop accepted at the edge of a direct write miss's decision, and
       one edge later, answers 2. Our fill with a combined response older than
       another cluster's snoop leaves the region shared (read and write
       cases). A region replaced while its miss waits at ``decision_ready``
       sends no back-invalidate before the decisions, the fill sent before the
       walk is ignored, and a miss cancelled by the walk is looked up again.
     - R1, S1, S4
   * - ``live_victim``
     - With ``backinv_ready`` low, snoops to a dirty and to a clean victim
       answer 2 and 1, including one accepted with the replacing lookup. A
       lookup of the victim's region waits for the walk while other lookups of
       the bank are decided. After the walk the waiting lookup allocates again.
     - R2, S2
   * - ``same_set``
     - Lookups, fills and evicts streamed to one set on consecutive cycles and
       interleaved with other sets of the bank. Counts checked through snoop
       responses 0 and non-0, states through decisions. Six allocations in one
       set check victim choice through the victims' back-invalidates.
     - R3
   * - ``write_then_read``
     - A write miss filled with a clean response answers 2 to a read snoop.
       Upgrades make a region dirty and leave its count, an upgrade to an
       absent region allocates nothing, and write misses to shared and pending
       regions.
     - R4, S3
   * - ``backinv_stall``
     - ``backinv_ready`` low for 2,000 cycles with four live victims in bank 0.
       Snoops flow at full rate and must be taken on at least 90% of cycles,
       snoops to the victims answer from them, the other banks keep deciding,
       and the two lookups of bank 0 wait until the walks go on.
     - R5
   * - ``core_reset``
     - Core reset alone in random traffic with force broadcast set. Readies
       and valids fall within three edges, stay low through the sweep and rise
       no earlier than 256 edges after release. A snoop and a lookup waiting
       on the wires are taken at the first edge after that and answered
       normally. A register access that meets the reset completes after
       ``rst_n`` is released, ``STATUS`` bit 0 reads 0 if it was read during
       the sweep, ``CONTROL`` reads 0, and register reads go on across the
       reset.
     - R6, R10, S6
   * - ``reg_reset``
     - Register reset alone in random traffic, in the middle of a read.
       ``reg_ack`` stays low, an access raised in the first cycle after the
       reset completes, ``CONTROL`` and the counters keep their values and
       snoops go on being taken during the reset.
     - R6
   * - ``errors``
     - Parity faults in one way, in the way that the pseudo-LRU bits name and
       in every way of a set. Snoops answer 2, lookups broadcast, the bad way
       is neither matched nor chosen, ``ERROR`` keeps the first fault until
       cleared, ``STATUS`` bit 1 follows it and ``PARITY`` counts. Unknown
       snoop types among known ones answer 2 in order, with responses held
       back and released.
     - R7
   * - ``backpressure``
     - Random ``response_ready``, ``decision_ready`` and ``backinv_ready``, each
       also held low for a while, with register traffic: ``ID``, force
       broadcast on and off, ``ERROR``, ``STATUS``, an unused address and a
       counter clear at rest.
     - R5
   * - ``random``
     - Mixed legal traffic with a few unknown snoop types, random back-pressure
       and register reads, scored against the model.
     - all

Known limitation
----------------

``tb/sf_stale_evict_tb.sv`` is a bench top of its own, ``sf_stale_evict_tb``,
run by the project's make target as a listed miss and not by sign-off. In set
33 of bank 1 it makes region 1 hold line 0 and the pseudo-LRU bits name its
way. With ``backinv_ready`` low a lookup replaces region 1. The L2 then misses
on line 1 of region 1 and evicts line 0 before it has taken that line's
back-invalidate. After the walk the held lookup allocates region 1 again with
count 1, and the stale evict lowers it to 0. A read snoop with line 1 filled
must answer 2, and today answers 0, so the run fails. The same sequence
without the stale evict passes.

Results
-------

The runs were made against the RTL as it stood when the bench was finished,
in Verilator with every bench and RTL file and the clock-gate model.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Result
     - Figures and findings
   * - ``workload``
     - pass
     - ``snoop_throughput_permille`` 1000, ``local_throughput_permille`` 1000
   * - ``latency``
     - pass
     - ``snoop_latency_cycles`` 7, ``lookup_latency_cycles`` 7
   * - ``live_victim``
     - fail
     - Lookups of other regions in the bank wait behind the lookup held for
       the live victim. The section on back-invalidates says other requests
       are not held up, while the ordering section keeps local operations and
       the decisions of a bank in order, and the two cannot both hold. The
       specification must choose.
   * - ``backpressure``
     - pass
     - Snoops stop with 66 responses owed.
   * - other eight runs
     - pass
     - The random run also passes with seeds 2 to 13.

In four-state simulation the readies never rise after reset. The router shifts
an unreset bank number to form each bank's issue bit, so every credit counter
is unknown. With that line gated by its valid, the four-state runs give the
same results as above. The stale evict bench fails as expected.
