Centaury-SF verification
========================

We verify ``sf_top`` at its ports with a self-checking testbench written from
the interface specification. A reference model in plain SystemVerilog predicts
every response, decision and back-invalidate, a model of the L2 drives the
local port as the specification's section L2's side requires, and each run
ends with ``BENCH PASS`` or with ``BENCH FAIL`` lines and an error. The bench
never reaches inside the design, overrides no parameter and writes no file.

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
     - The L2's lines and what it owes, the scoreboard around the model, the
       fences described below, random traffic and the sustained workload
   * - ``tb/sf_model_pkg.sv``
     - Reference model: region states, response and decision tables, counts,
       victim selection by state, count and pseudo-LRU bits, live victims, held
       operations, stale fills and evicts and back-invalidate order
   * - ``tb/fakeram7_256x34.sv``
     - Model of the kit's 256x34 SRAM with a hook that flips one stored bit
   * - ``tb/sf_fault_pkg.sv``
     - Variables that set the hook: bank, way, set, bit and a rising enable
   * - ``tb/ICGx1_ASAP7_75t_L.sv``
     - Model of the kit's clock gate for the project's own simulations
   * - ``tb/TIEHIx1_ASAP7_75t_L.sv``, ``tb/TIELOx1_ASAP7_75t_L.sv``
     - Models of the kit's tie cells, which hold the revision field of ``ID``

The bench runs from the project root, once for each run, in Verilator
(``--binary --timing``) and in the project's four-state simulator. A run is
chosen by ``+test=NAME``, the random run also takes ``+seed=N``, and
``+period_ns`` sets the core clock's period. A run may name several tests
separated by commas (``+test=core_reset,reg_core_reset``), which then follow
each other after one power-on and are judged together. Sign-off allows
twelve runs, so the design files name ``stale_wait`` and ``stale_presented``
after ``live_victim``, and ``reg_core_reset`` after ``core_reset``. The bench's own default is
release 1.2's 1.111 ns, and every run of the design file's list is given the
design file's 1.000 ns, except the register reset run, which names 0.994 ns
itself. The register clock runs at 4.0 ns with a phase that drifts against the
core clock, and at exactly 1.000 ns that drift would stop. A run can stretch
one low phase of the register clock to set that phase, as ``reg_core_reset``
does. Scan
inputs and ``test_mode`` stay at 0. ``+trace`` prints every transfer.

Every run starts with both resets low for sixteen core cycles, and no output is
judged before the readies rise after the sweep. A watchdog ends any run that
is still going after 66.7 us (60,000 cycles at 1.111 ns). The longest runs
(``same_set``, and ``core_reset`` with ``reg_core_reset``) take about 45,000
and 47,000. All twelve runs take about nine seconds in Verilator once the
bench is built.

Earlier the stale evict case had a bench of its own, kept as a known
limitation. The specification now settles it (section Stale fills and evicts),
the design implements the rule, and the ``live_victim`` run covers it, so that
bench is gone.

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
  A bank processes its local operations in the order accepted, so the
  decisions of one bank must keep that order.
* Each back-invalidate must be the next line of a live victim of the model. A
  victim's first one must follow the decisions that its bank had given when
  the victim was chosen, and that of the lookup which chose it.
* The model ignores a fill or evict of a region that was presented or
  accepted no later than the last back-invalidate of a victim of that region
  and is processed after it. An operation is presented at the first edge at
  which ``local_valid`` shows it, and the engine hands that edge to the model
  with the transfer. Whether the design did the same shows in later responses
  and decisions.
* An output valid that is not taken must stay high with the same fields, and
  ``reg_ack`` must rise only while ``reg_req`` is high.
* Counters are read at rest, at the end of every run, and must equal the
  transfers that the bench saw since the last reset or clear. ``PARITY`` must
  lie between the number of requests that read a set with a bad way and the
  number of bad ways that they read.
* A ``CONTROL`` write that freezes, unfreezes or clears the counters is made
  on an idle register port, so that the bench knows the edge at which it takes
  effect from the interface specification's section Registers. From that edge
  on the bench counts transfers as the new bit 2 says, and a clear empties its
  counts of every transfer up to that edge.
* Runs also compare the model with values typed in from the specification's
  tables, so a wrong model cannot pass unnoticed.

The L2's side
-------------

The bench's L2 keeps a state for each line it touches: miss sent, decided,
held, or taken by a snoop. It follows every rule of the specification's
section L2's side:

* It sends a lookup only for a line it does not hold, a fill only after its
  miss is decided, and an upgrade only for a line that it holds shared. A miss
  may be abandoned with an evict. A write or invalidate snoop takes a held
  line, and the L2 sends its evict.
* A line from a read miss is held shared, whatever the combined response. It
  becomes modifiable only after a write miss or an upgrade, and a read snoop
  makes it shared again.
* A fill carries the ring's combined response after a broadcast and 3 after a
  direct decision. Listed fills of the runs give the response of a broadcast,
  and the bench puts 3 in their place when the miss went direct.
* The ring snoops the L2 when the filter's response is accepted. A snoop that
  meets an undecided miss or upgrade of the same line, accepted before that
  edge, marks it when either is a write (a write or invalidate snoop, or a
  write miss or upgrade). A marked miss that gets a direct decision is
  abandoned with an evict and looked up again, and a marked upgrade that gets
  one is sent again. A broadcast decision is used as usual.
* A back-invalidate removes a held line and cancels a decided miss. The L2
  then drops the fill or evict of that line that it has not sent, and looks a
  cancelled miss up again later. Listed fills and evicts of such a line are
  dropped with a note. An upgrade whose line was back-invalidated before its
  decision is repeated as a write miss lookup.
* ``backinv_ready`` and ``decision_ready`` never depend on other traffic.

Orders the specification leaves free
------------------------------------

A snoop and a local operation on one region may be processed in either order
while both are in flight. The bench avoids this race instead of accepting both
outcomes. Random traffic sends a snoop only to a set with no lookup waiting for
its decision, no operation held for a victim, no local operation accepted in
the last 64 edges and none still queued behind an undecided lookup of its
bank. It sends a local operation only to a set with no snoop waiting for its
response. A request on the wire counts as in flight. Directed runs space their
requests in the same way, except where a run tests an edge that the
specification fixes, such as a snoop accepted at the edge of a decision,
where the order is made certain, such as a snoop sent while the decision it
races waits at ``decision_ready``, or where both orders give the same answer,
such as a read snoop one to four edges after the lookup that replaces its
region.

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
   * - Local operation to a live victim's region
     - The model holds it, and every later local operation of its bank, until
       the walk ends, and then ignores it if it is a fill or evict. Random
       traffic sends such operations too, on lines of the victims.
   * - Lookup of a bank whose four victim slots are taken
     - The model holds it, and the local operations of the bank behind it,
       until a slot frees.
   * - Lookup accepted or decided while ``CONTROL`` bit 0 changes
     - Either decision is accepted. Once the write is acknowledged and eight
       edges have passed, only a broadcast is.
   * - Decisions of different banks, back-invalidates of different victims
     - Matched by tag and by victim, in any order. The end of
       ``backinv_stall`` is the one exception. It holds the back-invalidate
       merge to the round robin over the banks that the Centaury-SF
       specification gives (section Units).
   * - ``PARITY`` for a request that meets several bad ways, or an unknown
       snoop or held lookup that may read its set
     - Counted once or once for each bad way.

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

In the 512-set derivative the macros sit at
``dut.u_bank<b>.u_lower_way<w>.u_macro`` and ``dut.u_bank<b>.u_upper_way<w>.u_macro``.
The model takes ``u_upper`` in its path as the upper half, and a fault names
the whole set (0 to 511). The bench's scratch write goes to set 230 of the
faulted half, because each half keeps its own update register.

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
       2,000 cycles and fails below 990. The stream then goes on until more
       than 8,320 fills have been accepted, so that ``FILLS`` has carried
       into bit 13 when the counters are read at the end. Gives the activity
       for power.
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
       cases). In every bank, four victims in turn are chosen while the
       decisions of their bank, their own included, wait at
       ``decision_ready``, and none is walked before those decisions. In
       every bank, four times so that each victim slot takes a turn, a victim
       whose own decision alone is accepted must be walked while the decision
       of a later lookup of its bank waits at ``decision_ready``. A fill
       sent before the walk is ignored, and a miss cancelled by the walk is
       looked up again. The marking rule: a direct upgrade met by a read snoop
       is sent again and broadcasts, a direct read miss met by a write snoop
       is abandoned and looked up again, and a marked write miss that
       broadcasts is used.
     - R1, S1, S4
   * - ``live_victim``
     - With ``backinv_ready`` low, snoops to a dirty and to a clean victim
       answer 2 and 1, including one accepted with the replacing lookup. A
       lookup of the victim's region waits for the walk, the later local
       operations of its bank wait behind it, and another bank goes on. After
       the walk the waiting lookup allocates again. Stale evicts and a stale
       fill accepted well before, three to one edges before and at the edge of
       the last back-invalidate are ignored, while an evict of another region
       of the set in the same window is not. Sixteen operations, fifteen of them
       on the victim's region, fill the local queue of every bank twice, so
       stale marks are tried in every queue entry. In every stale case the
       other ways of the set hold lines, so the zero-count rule leaves the
       victim to the pseudo-LRU bits, and the run checks that the live victim
       is made. In every bank a snoop follows a replacing lookup by one to
       four edges, in every victim slot. Then the zero-count rule, each case
       in a bank of its own, seen through back-invalidates, responses and
       decisions: a zero-count way taken over the pseudo-LRU way with counts
       8, 4 and 2 in the lower ways, a count brought to 0 by an evict still in
       the update register, a count raised from 0 by a lookup still there, a
       zero-count way with a parity fault passed over for the next one, and
       all four ways at count 0, where way 0 is taken and then the lower of
       the two zero-count ways left. Last, a victim whose tag has bits 8 to 25
       set must be walked and compared at issue with its whole tag.
     - R2, S2, S5, E1
   * - ``same_set``
     - Lookups, fills and evicts streamed to one set on consecutive cycles and
       interleaved with other sets of the bank. Counts checked through snoop
       responses 0 and non-0, states through decisions. Six allocations in one
       set check victim choice through the victims' back-invalidates. Then
       every set of every bank holds four regions with a line each, so that
       the pseudo-LRU bits choose the victim. The bits name way 2 in even
       sets and way 3 in odd ones, then way 1 after that replacement, and
       each replacement must walk the region that the bits name, 4,088 walks
       in all.
     - R3, E1
   * - ``write_then_read``
     - A write miss filled with a clean response answers 2 to a read snoop.
       Upgrades make a region dirty and leave its count, an upgrade to an
       absent region allocates nothing, and write misses to shared and pending
       regions. A read snoop answered 0 turns a region dirty elsewhere, from
       three states, so a later read lookup broadcasts. A broadcast read that
       no cluster shares leaves the region clean here, and the L2 writes only
       after an upgrade that broadcasts.
     - R4, S3
   * - ``backinv_stall``
     - ``backinv_ready`` low for 2,000 cycles with four live victims in bank 0.
       An evict of that bank needs no victim slot and is processed at once.
       Snoops flow at full rate and must be taken on at least 90% of cycles,
       snoops to the victims answer from them, the other banks keep deciding,
       and two lookups of bank 0 wait until the walks go on. Last, a victim
       of every bank starts its walk with ``backinv_ready`` low. Once it
       rises, the 64 back-invalidates must come from the banks in turn, each
       from the bank after that of the one before.
     - R5
   * - ``core_reset``
     - Core reset alone in random traffic with force broadcast set. Readies
       and valids fall within three edges, stay low through the sweep and rise
       no earlier than 256 edges after release. A snoop and a lookup waiting
       on the wires are taken at the first edge after that and answered
       normally. A register access that meets the reset completes after
       ``rst_n`` is released, ``STATUS`` bit 0 reads 0 if it was read during
       the sweep, ``CONTROL`` reads 0, and register reads go on across the
       reset. The counters are frozen in the traffic before the reset, so
       ``CONTROL`` reading 0 and the counters matching the transfers after it
       show that the reset freed them.
     - R6, R10, S6
   * - ``reg_reset``
     - Register reset alone in random traffic, in the middle of a read.
       ``reg_ack`` stays low, an access raised in the first cycle after the
       reset completes, ``CONTROL`` and the counters keep their values and
       snoops go on being taken during the reset. The counters are frozen in
       traffic before the reset, ``CONTROL`` reads 5 after it, they stay
       frozen through it and count again from the unfreeze, also in traffic.
     - R6
   * - ``errors``
     - Parity faults in one way, in the way that the pseudo-LRU bits name and
       in every way of set 52 of every bank. Snoops answer 2, lookups
       broadcast, the bad way is neither matched nor chosen, ``ERROR`` keeps
       the first fault until cleared, ``STATUS`` bit 1 follows it and
       ``PARITY`` counts. Unknown snoop types among known ones answer 2 in
       order in every bank, with lookups of the same bank beside them so that
       the snoops queue, and with responses held back and released. Last, a
       miss in a set whose only good way is way 0 must still take it and make
       its region a live victim.
     - R7
   * - ``backpressure``
     - Random ``response_ready``, ``decision_ready`` and ``backinv_ready``, each
       also held low for a while, with register traffic: ``ID``, force
       broadcast on and off, ``ERROR``, ``STATUS``, unused addresses (0x40,
       0x84, 0x90), ``reg_req`` held 0 to 12 cycles after ``reg_ack`` and a
       counter clear at rest. With ``response_ready`` low, snoops must stop
       with exactly 66 responses owed. Then the counter freeze. Two freezes,
       a clear while frozen and two unfreezes are each written while snoops
       and local operations are accepted on every edge, responses and
       decisions flow and four walks send back-invalidates. At the edge at
       which each write takes effect there must be a transfer of the kinds it
       tests, and every counter is then read at rest against the bench's
       counts. Those edges together see snoops, responses with no lines,
       lookups, direct decisions, fills, evicts, unknown snoop types and
       back-invalidates. While frozen, events of all nine counters leave them
       as they were, a parity error included, and the error counts once the
       counters are free again. ``CONTROL`` reads 4 while frozen, after the
       clear too, and 0 after an unfreeze.
     - R5
   * - ``random``
     - Mixed legal traffic with a few unknown snoop types, random back-pressure
       and register reads, scored against the model.
     - all
   * - ``stale_wait``
     - A fill or evict of a region waits in the top's local input stage when
       the region's last back-invalidate is accepted. The region holds line 7
       in the way that the pseudo-LRU bits name, another region replaces it
       with the back-invalidate of line 7 held, and a lookup of its line 0
       waits for the walk. Behind it seven lookups take the bank's other
       decision slots and an eighth waits in the input stage, or 23 fills
       fill the bank's queue, and the stale operation waits in the stage for
       a slot or a credit. After the walk the lookup allocates the region
       again (count 1, PC), so a read snoop must answer 2 after a stale
       evict and a read lookup must broadcast after a stale fill. Four
       cases, in sets 149 to 164 of bank 3 (405 to 420 in the derivative).
     - F1
   * - ``stale_presented``
     - A fill or evict presented while ``local_ready`` is low and accepted
       after the region's last back-invalidate. With ``backinv_ready`` low a
       lookup of the replaced region and 25 fills fill the bank's queue and
       the input stage, and the operation is presented before the walk
       starts or at the very edge of its last back-invalidate. After the
       walk a read snoop must answer 1 (evict, the region filled again clean
       and shared) and a read lookup must broadcast (fill). An evict of
       another region of the set in the same place is applied, so is the
       fill of another region waiting in the input stage. Five cases, in
       sets 156 to 175 of bank 6.
     - F2
   * - ``reg_core_reset``
     - A register access meets a core reset. ``rst_n`` falls 0 to 7 ns after
       the ``clk`` edge at which the core domain makes the access, in steps
       of 0.25 ns, and stays low for four cycles, with ``reg_clk`` rising
       0.30 and 0.65 ns after ``clk``. A read of ``SNOOPS`` after 82 snoops
       must return 82, and after a ``CONTROL`` write of 1 ``CONTROL`` must
       read 0 once the reset has ended. Every access must be acknowledged. A
       ``CONTROL`` write and an ``ID`` read whose requests arrive while the
       core is in reset are acknowledged after the release, and the write
       must then read back.
     - F3

Each case that the protocol models found (Protocol model check, section Rules
found) is a directed test.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Model case
     - Run
   * - A read snoop answered 0 leaves the region clean
     - ``write_then_read``
   * - An L2 that takes a line exclusive on a broadcast read hides it
     - ``write_then_read``, ``inflight_miss``
   * - A direct decision can predate a snoop that the L2 has already seen
     - ``inflight_miss``
   * - A stale evict lowers a new allocation's count, with the expected
       answer 1 since the fill no longer changes this cluster's part
     - ``live_victim``
   * - A snoop that meets a victim made at the edge of its issue
     - ``live_victim``

Results
-------

The figures below come from run mut-b, which is
``signoff run signoff/sf_top_eco.toml --only lock,design,bench,coverage,mutants``
on commit 2081527 with the bench as it stands. It passed every check it ran
and took 10 minutes 18 seconds with four cores.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Run
     - Result
     - Figures
   * - ``workload``
     - pass
     - ``snoop_throughput_permille`` 1000, ``local_throughput_permille`` 1000,
       8,331 fills, 25,216 edges
   * - ``latency``
     - pass
     - ``snoop_latency_cycles`` 7, ``lookup_latency_cycles`` 7
   * - ``inflight_miss``
     - pass
     - one marked miss abandoned and one marked upgrade repeated, 544
       back-invalidates, 7,177 edges
   * - ``live_victim``
     - pass
     - 118 stale fills and evicts ignored, 1,568 back-invalidates, 14,209
       edges
   * - ``same_set``
     - pass
     - 15,375 lookups, 32,720 back-invalidates, 45,302 edges
   * - ``backinv_stall``
     - pass
     - the 64 back-invalidates of the round robin in bank order 0 to 7, eight
       times over, 104 back-invalidates in all, 3,436 edges
   * - ``backpressure``
     - pass
     - snoops stop with 66 responses owed
   * - other five runs
     - pass
     - The random run also passes with seeds 2 to 13, each with 2 to 18
       stale fills and evicts, and with upgrades repeated as misses under
       seeds 7 and 13.

All twelve runs take 6.2 s in Verilator once the bench is built, of which
the ``workload`` run's sustained stream past 8,192 fills adds about 1.3 s.
They pass as well in the four-state simulator, with the unknown-output monitor
of ``tests/sf_x_monitor.sv`` bound in, which finds no unknown control output
after either reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Coverage
     - 100% of lines (622) and 100% of branches (321). The ``test_mode`` arm
       of ``sf_reset_sync`` is excluded in the sign-off configurations, since
       the functional bench holds ``test_mode`` at 0.
   * - Mutants over all modules
     - 30 of 30 caught (100%, at least 85%)
   * - Mutants in control logic
     - 20 of 20 caught (100%, at least 70%), one more proved equivalent and
       one set aside

No mutant survives. The same command on the bench before the three checks
described below, also on commit 2081527, drew the same mutants and caught 28
of 30 over all modules and 19 of 20 in control logic, with the same coverage.

With the runs as first brought up to date, nine mutants over all modules and
six in control logic survived (21 of 30 and 14 of 20 caught). The runs then
got the checks that the test
plan now lists: the pseudo-LRU bits of every set, all-bad sets and queued
unknown snoop types in every bank, victims waiting for decisions in every
slot of every bank, a snoop in the edges after a replacement in every slot,
stale marks in every local queue entry, fills and evicts beside a full
victim buffer, unused register addresses with bit 7 set, and ``reg_req`` held
after ``reg_ack``. With the zero-count change the draw took in a mutant of the
new detect (a count compare held true), which the ``workload`` run catches,
and three in the pseudo-LRU array of one set or group (a write compare
inverted, a write compare held false, a group clock gate that never opens).
All three survived while every set's pseudo-LRU check still ended on a
zero-count way, and the rebuilt check in ``same_set`` catches them.

Three mutants then survived, and each now has a check of its own:

* In ``sf_round_robin`` the pick moved on only in cycles with no request, so
  the back-invalidate merge became a fixed priority from bank 0 up. The
  interface leaves the order of back-invalidates of different banks free, so
  only the round robin of the Centaury-SF specification (section Units) is
  broken. The end of ``backinv_stall`` now checks that order with every bank
  walking.
* Bit 13 of the ``FILLS`` counter held at 0 shows only after 8,192 fills. The
  ``workload`` run now goes on past 8,320 fills before the counters are read.
* Every victim slot of bank 0 took a new decision count at each lookup, so a
  victim also waited for the decisions of lookups after it. The walk only
  started later, which the earlier checks allowed, because they bounded the
  start of a walk from below. ``inflight_miss`` now holds the decision of a
  later lookup at the port and requires the walk to end first.

Each new check was seen to fail on a copy of one RTL file with the fault in
it, made under ``build/`` only.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Fault
     - Run
     - Reported
   * - stale fills and evicts processed
     - ``live_victim``
     - answers 0 and a broadcast where the specification gives 1 and direct
   * - a fill or evict accepted at the edge of the last back-invalidate not
       marked stale
     - ``live_victim``
     - answer 0, expected 1
   * - the read-stage victim compare on the wrong slot
     - ``live_victim``
     - answer 0, expected 1 or 2
   * - one local queue entry marks lookups instead of fills and evicts
     - ``live_victim``
     - answer 0, expected 1
   * - one victim slot not waiting for its bank's decisions
     - ``inflight_miss``
     - back-invalidate before a decision
   * - a pseudo-LRU set never written
     - ``same_set``
     - back-invalidate of a region that no live victim holds
   * - snoop type bit 2 lost in one snoop queue entry
     - ``errors``
     - answer 0, expected 2
   * - fills and evicts waiting for a victim slot
     - ``backinv_stall``
     - answer 1, expected 0
   * - the register port starting an access while ``reg_ack`` is high
     - ``backpressure``
     - ``reg_ack`` rose while ``reg_req`` was low
   * - victim select reporting no way found when way 0 is the only good way
     - ``errors``
     - no back-invalidate of the victim in way 0, and the walk never ends
   * - tag bit 18 written as 0 into the victim buffer
     - ``live_victim``
     - a decision for a lookup that must wait, and back-invalidates that no
       live victim holds
   * - the back-invalidate merge's pick moved on only without a request
     - ``backinv_stall``
     - back-invalidate 1 of the round robin is of bank 0, after one of bank 0
   * - ``FILLS`` bit 13 held at 0
     - ``workload``
     - ``FILLS`` reads 0x8B, expected 0x208B
   * - every victim slot of bank 0 taking the decision count at each lookup
     - ``inflight_miss``
     - in each of sets 66 to 69 of bank 0, the victim still live and one
       decision owed 300 edges after the victim's decision was accepted

The last three faults were made as the sign-off command drew them, each in its
one instance. The ``FILLS`` fault needed a parameter through
``sf_event_counter`` and ``sf_counters``, and the bank 0 fault one through
``sf_victim_buffer``, ``sf_bank`` and ``sf_top``. They are kept in
``tests/cases`` as patches to apply to a copy of the RTL
(``rtl_round_robin_fixed.patch``, ``rtl_fills_bit13.patch`` and
``rtl_bank0_victim_waits.patch``). Each fault fails its own run and passes
the other two, and all three runs pass on the RTL as it stands.

The late change (zero-count victim preference) reworked three parts of the
bench. The stale cases of ``live_victim`` had brought the other ways of their
sets to count 0 with evicts, so under the new rule the replacing lookup took a
zero-count way and no victim was made. Their other ways now hold a line each,
and each case checks that its live victim is made. The check of every set's
pseudo-LRU bits in ``same_set`` relied on a zero-count way in the same way and
now replaces regions with lines. The zero-count cases at the end of
``live_victim`` cover the rule itself. They were run on a copy of the RTL with
the change reversed, made under ``build/`` only, each case alone in a copy of
the run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - On the RTL before the change
   * - zero-count way over the pseudo-LRU way
     - fails: a back-invalidate is offered with ``backinv_ready`` low, then
       eight back-invalidates that no live victim holds
   * - count brought to 0 by an evict in the update register
     - fails in the same way
   * - count raised from 0 by a lookup in the update register
     - passes, since both rules take the pseudo-LRU way there. It fails on a
       copy whose victim select reads the count from the SRAM data instead of
       the forwarded word, with back-invalidates of region 83 that no live
       victim holds, and the evict case fails on that copy too.
   * - zero-count way with bad parity
     - fails: a back-invalidate is offered with ``backinv_ready`` low
   * - all four ways at count 0
     - fails: decision 1 for region 103 where the specification gives 0, and
       0 for region 101 where it gives 1

The whole ``live_victim`` run on that copy fails at its first zero-count case.
The rebuilt stale cases before it pass there, as they should, because no way
of their sets has a count of 0 when the victim is chosen.

Counter freeze
~~~~~~~~~~~~~~

The counter freeze (``CONTROL`` bit 2) and ``ID`` 0x5346_0002 came after
release 1.1, and ``eco/release_1.3/sf_top/counter_freeze.patch`` holds
their RTL and bench changes. The zero-count patch now holds the reference model's zero-count rule
and the ``zero_count_victims`` cases of ``live_victim`` too. The rebuilt stale
cases and the pseudo-LRU check of ``same_set`` are not in it, since they pass
under both rules. At release 1.3 (79b4355) each patch reversed on its own,
and both, gave an RTL and a bench that pass together, while the bench fails
on the RTL without a change; the table gives those runs. Since the runs of
the mends after release 1.3 no base is built, and the bench no longer builds
with the counter freeze patch reversed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL and bench
     - Runs
   * - both as they stand
     - 12 of 12 pass
   * - counter freeze patch reversed
     - 12 of 12 pass
   * - zero-count patch reversed
     - 12 of 12 pass
   * - both patches reversed
     - 12 of 12 pass
   * - bench as it stands, RTL with the counter freeze reversed
     - none pass. Every run reads ``ID`` 0x5346_0001, ``backpressure`` reads
       ``CONTROL`` 0 where 4 is expected and ``SNOOPS`` 0x30 where 0x15, and
       ``reg_reset`` reads ``CONTROL`` 1 where 5 is expected
   * - bench as it stands, RTL with the zero-count change reversed
     - 7 of 12 pass. ``live_victim`` fails at its first zero-count case (a
       back-invalidate is offered), and ``core_reset``, ``reg_reset``,
       ``backpressure`` and ``random`` on victims and decisions that the model
       gives by the rule

The freeze checks were seen to fail on these bad inputs, each a copy made
under ``build/`` only. The first is kept in ``tests/cases`` as
``rtl_freeze_late.patch``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fault
     - Run
     - Reported
   * - the counters take bit 2 one ``clk`` edge late
     - ``backpressure``, ``reg_reset``
     - ``SNOOPS`` reads 0x16, expected 0x15, and ``SNOOPS_NONE``,
       ``LOOKUPS``, ``DIRECT`` and ``BACKINVS`` one above the bench's counts
       as well
   * - the bench taking the access two ``clk`` edges after the ``reg_clk``
       edge instead of three
     - ``backpressure``, ``reg_reset``
     - the same counters one below
   * - ``PARITY`` not frozen
     - ``backpressure``
     - ``PARITY`` reads 1, expected 0 to 0, after the error read while frozen
   * - ``FILLS`` not frozen
     - ``backpressure``, ``reg_reset``
     - ``FILLS`` reads 0x4E, expected 0x18
   * - the freeze bit without the core reset
     - ``core_reset``
     - ``CONTROL`` reads 4 after the core reset, and every counter stays at 0

``signoff run signoff/sf_top_eco.toml --only lock,design,bench,coverage,mutants``
on the RTL and bench as they stand passed every check it ran, in 18 minutes 29
seconds with four cores and other builds beside it on the machine. Coverage is
100% of lines (625) and of branches (323), with the same ``test_mode``
exclusion as before. Mutants: 30 of 30 caught over all modules and 20 of 20 in
control logic, one more proved equivalent and one set aside. The draw took one
mutant in the new logic, the freeze bit's reset value inverted, and the
``latency`` run catches it because no counter then counts. The twelve runs take
7.3 s in Verilator once the bench is built.

One disagreement between the specification and the design is open. The
specification makes every lookup wait for a free victim slot (section
Back-invalidates, and the ordering table's row for a full victim buffer), and
it defines an upgrade as a write lookup. The design lets an upgrade issue with
all four slots taken, since an upgrade never allocates. The model follows the
specification. A copy of the ``backinv_stall`` run that sends an upgrade to
bank 0 with its four victims live sees the decision (broadcast) six edges
after the upgrade is accepted, where the model holds it until a walk ends.
None of the twelve runs meets this case, nor the random run with seeds 2 to
13, and a random run that does meet it fails until the specification states
which is meant.

Stale operations at the top and accesses across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs ``stale_wait``, ``stale_presented`` and ``reg_core_reset`` came with
the stale rule as the specification now states it (section Stale fills and
evicts) and the outcome of a register access that meets a core reset
(section Resets). On the RTL of commit 5cfe98e, which marked stale operations
only inside the bank, they fail in both configurations.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - On the RTL of 5cfe98e
   * - ``stale_wait``
     - every case fails. After a stale evict a read snoop of the new
       allocation answers 0 where the specification gives 2, and after a
       stale fill a read lookup goes direct where it gives a broadcast
   * - ``stale_presented``
     - the four stale cases fail in the same way (answer 0 where 1 is given,
       and direct decisions). The evict of another region passes
   * - ``reg_core_reset``
     - a read of ``SNOOPS`` after 82 snoops returns 0 with ``rst_n`` falling
       0 to 6.0 ns after the access, and a ``CONTROL`` write of 1 is made again
       after the release (``CONTROL`` reads 1) from 0 to 5.0 ns, at both
       phases of ``reg_clk``. The accesses raised during the reset pass

Each check of the three runs was seen to fail on a bad input, made under
``build/`` only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bad input
     - Run
     - Reported
   * - the held operation at the port marked when only its set and bank match
       the back-invalidate
     - ``stale_presented``
     - answer 1 for the other region's line, expected 0
   * - the operation in the input stage's second entry marked whatever its
       region
     - ``stale_presented``
     - answer 2 for region 14, expected 1, in every case
   * - the core domain making an access in reset, with its done level kept
       through the reset
     - ``reg_core_reset``
     - a write raised in the reset acknowledged before ``rst_n`` rose, and
       ``CONTROL`` reading 0 where 1 was written
   * - a model that judges staleness by the edge of acceptance
     - ``stale_presented``
     - the model disagrees with the values typed in from the specification,
       and ignores 0 stale operations where 4 are expected
   * - a bench with one lookup fewer behind the waiting lookup, and three fills
       fewer in front of the presented operation
     - ``stale_wait``, ``stale_presented``
     - the input stage is not full, and the operation is accepted at the edge
       at which it is presented

With the RTL that marks the held operation and both input-stage entries at
each accepted back-invalidate, and makes a register access only out of
reset, ``make bench`` and ``make bench-512`` pass all twelve runs of each
design file. Alone, ``stale_wait`` takes 1,572 edges, ``stale_presented``
2,156 and ``reg_core_reset`` 45,533 (0.1, 0.1 and 1.5 s in Verilator), and
the product's twelve runs take 8.7 s together. The random run with seeds 2
to 13 passes there with 2 to 18 stale operations each. It passes on the RTL
of 5cfe98e as well, so random traffic does not reach the new cases, and only
the directed runs above cover them.

The 512-set derivative
----------------------

The derivative (``sf_top_512``) is verified by the same bench, built with the
define ``SF_SETS=512``. The bench objects of ``designs/sf_top_512.json`` and
``designs/sf_bank_512.json`` give the define, and ``make bench-512`` builds
and runs the top's list as ``make bench`` does the product's. Without the
define the bench builds as before, and every product run gives the same
output line for line.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Follows the define
     - Product
     - Derivative
   * - Design as ``dut``
     - ``sf_top``
     - ``sf_top_512``
   * - Sets a bank, set and tag bits
     - 256, address bits 19 to 12 and 45 to 20
     - 512, address bits 20 to 12 and 45 to 21
   * - ``ID``
     - 0x5346_0002
     - 0x5347_0002
   * - ``ERROR`` bank and set fields
     - bits 12 to 10 and 9 to 2
     - bits 13 to 11 and 10 to 2
   * - Init sweep
     - 256 cycles
     - 256 cycles
   * - Random and workload traffic
     - lower sets only
     - both halves. Half of the random pool sets and quiet sets are in the
       upper half, and the workload's regions of a bank alternate between
       the halves.

The product's directed cases run unchanged on the derivative, all in the
lower half, with three exceptions. The ``latency`` run measures every bank
in both halves. The pseudo-LRU check of ``same_set`` goes over all 512 sets
of every bank, because each half of every bank has its own bits, and the run
takes about twice as long (89,356 edges), so the watchdog allows 120,000
cycles in the derivative. The case of a victim with tag bits 8 to 25 set in
``live_victim`` needs 26-bit tags and runs only in the product.

The derivative's design files replace ``write_then_read`` by ``halves`` to
stay within twelve runs, and ``halves`` runs the cases of
``write_then_read`` at its end.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case in ``halves``
     - What it checks
   * - Init sweep of both halves
     - The four ways of sets 0, 255, 256 and 511 of every bank hold a region
       each, clean here and shared, when a core reset comes. From the first
       cycles after the readies rise, snoops to all 128 regions answer 0, and
       a lookup of a new region in each set takes a free way, where a region
       left over would answer 1 or be walked as a victim. The lookups name
       other regions than the snoops, because a snoop and a lookup of one
       region in flight may be processed in either order.
   * - One tag in both halves
     - Region 7 in a set of each half of every bank, clean and shared in the
       lower half, dirty here alone in the upper. Each answers and decides
       by its own state and count.
   * - Lower, upper, lower
     - A lookup of set 3 replaces a region and loads the lower update
       register, a write snoop of set 259 loads the upper one, and a second
       lookup of the new region must hit it. A miss there would walk a second
       victim. Lookups of another bank between the two lookups (0 to 3) make
       the three requests meet the bank on consecutive cycles or with gaps.
       Then lookups of 3, 259, 3 and 259. Banks 4 to 7 do the same with the
       halves swapped.
   * - Pipeline model traces
     - The two-half pipeline model's traces of a missed forward and of a
       second write of a half that waits (Protocol model check, section
       Pipeline model) take a lookup that allocates, a snoop and a second
       lookup in one half. In every bank and both halves the bank meets a
       lookup that allocates region 12, a write snoop of region 11 of the
       same set and a second lookup of region 12, with 0 to 2 lookups of
       another bank between the two. Region 11 must end dirty elsewhere and
       region 12 with two lines.
   * - Pseudo-LRU bits by half
     - Sets 180 and 436 of a bank both hold four regions with a line each,
       so both sets' bits name way 0. A lookup that hits way 0 of one set
       turns its bits to way 2, and a new region in the other set, looked up
       right after with 0 to 2 lookups of another bank between, must still
       replace way 0. Lower then upper in banks 0 to 3, the reverse in 4 to
       7.
   * - Sets 255 and 256
     - Lookups, fills and evicts of region 9 alternating between the last set
       of the lower half and the first of the upper on consecutive cycles, in
       banks 0 and 7. Counts and states come out through snoops and
       decisions.
   * - Tag top bits
     - Regions 1ffff01 to 1ffff04 (hex), with address bit 45 and, in odd
       tags, bit 21 set, in one set of each half. A region replaced in one
       half must be walked with its whole tag, a lookup of its region waits
       for the walk, and its twin in the other half neither waits nor
       answers as the victim. Once with the victim in the upper half and
       once in the lower.
   * - Upgrades of absent regions
     - An upgrade of an absent region in both halves of every bank
       broadcasts and allocates nothing, so a later snoop answers 0.
   * - Parity faults
     - A fault in set 300 of bank 5 answers 2 there and leaves set 44 alone,
       and ``ERROR`` logs the whole set. In set 308 of every bank a lookup is
       the first to read a fault, and ``ERROR`` logs it with its bank. The
       last, in way 3 of set 511 of bank 7, sets every bank and set bit of
       ``ERROR`` (0x8000_3FFF).
   * - Lookup behind one of two live victims
     - In bank 0 a region of set 100 and then one of set 101 are replaced
       with ``backinv_ready`` low, and a lookup of the first victim's region
       waits. The first walk is then let through alone, and the lookup must
       be decided within 60 edges while the second victim stays live. Each
       pass makes three victims, so four passes (sets 100 to 107) put the
       first victim in every slot of the bank's victim buffer.
   * - Count saturation, upper half
     - Region 193 takes way 3 of set 376 of bank 0 and looks up its eight
       lines, then line 7 again. Eight evicts must leave the count at 0, so a
       snoop answers 0.
   * - Victim in state CD, upper half
     - Region 180 of set 366 of bank 0 is filled with a dirty combined
       response and replaced, and a snoop of the live victim answers 1.
   * - Two bad ways under the pseudo-LRU way
     - In set 110 of bank 0 ways 0 and 1 take faults, every way holds a line
       and the pseudo-LRU bits name way 0. A new region must replace way 2,
       whose region is then walked.
   * - Error behind a live victim
     - Way 2 of set 112 of bank 0 is bad, region 111 there is a live victim
       and a lookup of it waits. A snoop of set 113, whose way 0 is bad, is
       answered meanwhile, so ``ERROR`` must log set 113 and not the waiting
       lookup's set.

``make bench-512`` passes all twelve runs on the derivative's RTL, in 11.5 s
of simulation once the bench is built (4.4 s for the product's list).

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Run
     - Result
     - Figures
   * - ``workload``
     - pass
     - ``snoop_throughput_permille`` 1000, ``local_throughput_permille``
       1000, 8,331 fills, 25,240 edges
   * - ``latency``
     - pass
     - ``snoop_latency_cycles`` 7, ``lookup_latency_cycles`` 7, every bank
       in both halves
   * - ``halves``
     - pass
     - 302 snoops, 549 lookups and 296 back-invalidates after its core
       reset, 14,912 edges
   * - ``same_set``
     - pass
     - 30,735 lookups, 65,488 back-invalidates, 89,356 edges
   * - other eight runs
     - pass
     -

The derivative's checks were seen to fail on copies of the bank RTL with a
fault, made under ``build/`` only and each run with ``halves``,
``workload``, ``latency``, ``random`` and ``same_set``.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Fault
     - Runs that fail
     - Reported
   * - the init sweep writes only the lower half
     - ``halves``
     - back-invalidates that no live victim holds
   * - a read of the upper half never held for that half's write
     - ``halves``, ``workload``, ``random``
     - answer 0 where a region with lines gives 1 or 2
   * - no forward from the upper update register
     - ``halves``, ``random``, ``same_set``
     - back-invalidates that no live victim holds, broadcasts where the
       model goes direct
   * - ``error_set`` bit 8 held at 0
     - ``halves``
     - ``ERROR`` reads 0x800028B1, expected 0x80002CB1
   * - a victim's half bit written as 0
     - ``halves``, ``workload``, ``random``, ``same_set``
     - back-invalidates that no live victim holds
   * - the pseudo-LRU write of the other half forwarded at issue (run with
       ``halves`` alone)
     - ``halves``
     - back-invalidates of region 3 of set 436, which no live victim holds

Two more faults passed every run, and neither changes what the bank does.
Dropping the half from the update register compare changes only the flag of
a half that is not read, which its update unit ignores. Dropping it from the
compare with the read stage changes the flag only when the half that issues
did not load its update register at the last edge, and the unit then uses
the other compare.

``signoff run signoff/sf_top_512.toml --only design,bench,coverage,mutants``
on commit d7789cc passed the bench, coverage and mutant checks, with the
same figures as on a49da94 before the last bench case and the bank's reset
fix. Its design
check failed only because the derivative's flow settings and functional
constraints (``flow/sf_top_512/config.mk``, ``constraints/sf_top_512_func.sdc``)
did not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Bench
     - 12 of 12 runs pass, throughput 1000 and 1000 per 1000 cycles, latency
       7 and 7 cycles
   * - Coverage
     - 100% of lines (634) and of branches (335), with the product's
       ``test_mode`` exclusion in ``sf_reset_sync``
   * - Mutants over all modules
     - 29 of 30 caught (96.7%, at least 85%), two more proved equivalent
   * - Mutants in control logic
     - 19 of 20 caught (95%, at least 70%), one more proved equivalent

The mutants are drawn in single instances, so a check that covers one half
of a bank leaves the other half's copy untested. The first run of the same
command, with the pseudo-LRU check of ``same_set`` split between the halves
by bank, caught 28 of 30 and 15 of 20. Three survivors sat in pseudo-LRU
arrays that the split left out, one in the upper update unit of bank 2,
where no lookup had been the first to read a parity fault, and one let an
upgrade of an absent region allocate in bank 3, where no run sent one. The
checks above were added for them, and the second run catches all five.

The two survivors left are in ``sf_plru_array`` and show only while
``test_mode`` holds the clock gates open. In bank 4's upper array, bit 6 of
set 20's write compare held at 0 lets a write to set 84 reach set 20, but
set 84 is in another group, whose writes never open set 20's clock gate. In
bank 2's lower array, the write enable held at 1 in set 148's condition
makes no difference because that group's clock gate opens only on a write.
The functional bench holds ``test_mode`` at 0, as for the coverage
exclusion, so these stay open.

Sign-off run g1 (``signoff run signoff/sf_bank_512.toml``) passed every
check but mutants, with 25 of 30 caught over all modules. The five survivors
were all in ``dut.u_bank0``, and each is now answered by a case at the end of
the ``halves`` run.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Survivor of run g1
     - Case in ``halves``
   * - ``sf_bank_update`` line 205, way 3 of the upper half counts past 8
     - Count saturation, upper half
   * - ``sf_bank_update`` line 361, an error reported by a local operation
       that meets a live victim in the lower half
     - Error behind a live victim
   * - ``sf_bank_update`` line 317, the upper half's ``victim_clean`` takes
       PC for CD
     - Victim in state CD, upper half
   * - ``sf_victim_select`` line 42, no way chosen when ways 0 and 1 of a
       lower set are bad and the pseudo-LRU way is one of them
     - Two bad ways under the pseudo-LRU way
   * - ``sf_bank_512`` line 603, bit 0 of the local queue's wait mask
       inverted
     - Lookup behind one of two live victims

Each case was first seen to fail on its mutant in a scratch copy of the RTL.
The count saturation case needs a lookup that the L2's side never sends (a
second miss of a line that it holds), because the L2 never has more than
eight lines of a region held or fetching. The specification states the
saturation without condition, so we test it that way.

``signoff run signoff/sf_bank_512.toml --only mutants`` on commit 0dac414
then caught 30 of 30 mutants over all modules and 20 of 20 in control logic,
with one more of each proved equivalent. The five survivors of run g1 were
drawn again and each failed the ``halves`` run. The product's twelve runs
are unchanged and pass.

The same command on the product's ECO configuration
(``signoff/sf_top_eco.toml``) and the same commit passed the design,
bench, coverage and mutant checks: 100% of lines (625) and of branches
(323), 30 of 30 mutants over all modules and 20 of 20 in control logic, one
more proved equivalent and one set aside, throughput 1000 and 1000 and
latency 7 and 7.

The derivative also passes every run of its design file in the four-state
simulator, built with ``SF_SETS=512`` and with the unknown-output monitor
bound to ``sf_top_512`` (BENCH PASS and X-CHECK PASS in all twelve). The
first RTL did not. Its bank picked eight results of its halves by the half
bit of the read stage, a flop without reset, and a pick by an unknown bit is
unknown even where both halves give 0, so the local credits went unknown and
the readies never rose after reset. The bank now picks by the upper half's
read-stage valid, which has a reset.

Checks on the netlists and layouts
----------------------------------

Besides the sign-off command, the project runs five checks of its own on the
final layouts. Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Bad input that failed it
   * - ``make scan-shift``
     - a pattern shifted through each of the 20 chains of the final netlists
       comes out intact and inverted as ASAP7's scan flops give it
     - chain 5 given one flop fewer than it has (950 wrong bits, run
       scan-bad)
   * - ``make four-state``
     - in a four-state simulation no control output is unknown after either
       reset
     - a run with ``snoop_ready`` forced unknown, and one that never enters
       reset
   * - ``make flat-timing``
     - setup and hold across both levels at SS and FF in both modes
     - the top of run flat-b, whose input ports missed hold by 7.3 ps
   * - ``make clock-figures``
     - clock insertion delay and skew of each level and flat at SS and FF,
       and at most 30 ps between a top flop and a bank register on every
       path across a bank pin
     - the bank's constraints without its clock, in ``tests/cases``; the
       freeze layouts, with 47.2 ps across a bank pin (run clock-a)
   * - ``make target-checks``
     - outline, utilization, pin sides and order, macro placement, channels,
       routing and supply layers, M8 strap pitch, scan chains and the SLVT
       share
     - the DEF in ``tests/cases``, with no grid, a turned SRAM and broken pins
   * - ``make outline-check``, part of ``make target-checks``
     - no shape of the bank's LEF view or final DEF lies outside its outline
     - the view in ``tests/cases`` with an M1 rail and an M4 obstruction
       across its south edge; freeze-d's view (77 shapes) and final DEF
       (1,704 shapes)

The scan shift run also checks the premise of the multicycle that the
functional constraints give ``scan_en``. A monitor bound into ``sf_top``
requires every change of ``scan_en`` to come at least 9.6 ns before the next
rising edge of ``clk``, one 10 ns shift period less the test pins' 400 ps input
delay, and the run passes only with its ``SCAN-EN PASS`` line. The value given
at time 0 and changes while ``rst_n`` is low are not checked. The bench used to
set ``scan_en`` once at time 0 and never change it, which left the monitor
nothing to check. It now raises ``scan_en`` 400 ps after the first rising
edge, exactly at the bound, and lowers it in the same way for one capture edge
after the shift, so the monitor checks those two changes. ``make scan-shift``
first runs ``make scan-en-check``, in which the monitor must refuse a bench
that toggles ``scan_en`` every 3 ns against a 1 GHz ``clk``. It reports all ten
changes there.
