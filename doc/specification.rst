Centaury-SF specification
=========================

Centaury-SF is the region snoop filter of one core cluster. The cluster's eight
cores share a 2 MB L2, and the filter tracks the memory behind it in 512-byte
regions of eight 64-byte lines. For each region it records whether other
clusters may hold lines of it and how many of its lines this L2 holds or is
fetching. Ring snoops to a region without local lines can then skip the L2
tags, and a miss to a region that no other cluster shares can go straight to
memory. The region states, the snoop response and the ordering point follow
Cantin, Lipasti and Smith, "Improving Multiprocessor Performance with
Coarse-Grain Coherence Tracking", ISCA 2005 (slides "Coarse-Grain Coherence
Tracking", "Ordering" and "Comparison to RegionScout").

Everything that is seen at the ports and registers, including every state
transition, response and ordering rule, is stated in the interface
specification and is not repeated here.

Levels and names
----------------

The design has two levels. The bank partition is hardened once and placed
eight times, and the top level holds the shared logic and the bank instances.

============================  ==============================================
Item                          Name
============================  ==============================================
top level                     ``sf_top``, sign-off configuration ``sf_top``
bank partition                ``sf_bank``, instances ``u_bank0`` to ``u_bank7``
SRAM                          ``fakeram7_256x34``, four a bank, behind ``sf_sram``
core clock and reset          ``clk`` (1 GHz), ``rst_n`` (active low)
register clock and reset      ``reg_clk`` (250 MHz), ``reg_rst_n`` (active low)
modes                         ``func`` and ``shift``
queue depth                   ``QUEUE_DEPTH`` in ``sf_pkg``, 24
============================  ==============================================

The queue depth moves the bank's size more than anything else, and may lie
between 8 and 24 without changing the throughput, because the queues only
absorb bursts to one bank. Synthesis of the bank gave 8,573, 10,156 and 11,866
cells at depths 8, 16 and 24 (run queue-depth in ``runs/``), so even the
deepest queue leaves the bank at about half the planned 24,000 cells. We set
the depth to 24, the value nearest the plan, and take the planned size as
corrected to about 12,000 cells a bank, 11,000 at the top and 107,000 in all
(synthesized), or 16,000 a bank and 150,000 in all once placed with the clock
tree, hold buffers and taps.

Targets
-------

========================================  ==========================================
Target                                    Value
========================================  ==========================================
core clock                                1 GHz (1.000 ns) at SS, 0.63 V, 100 C
setup and hold                            SS with 5% OCV, hold also at FF
clock uncertainty                         35 ps setup, 8 ps hold
register clock                            250 MHz, asynchronous to ``clk``
scan shift                                100 MHz on both clocks
port budgets                              given in the integration notes
Vt mix                                    SLVT at most 32% of cells
static IR drop                            3% a rail, 1% in the bank, 2% at the top
bank                                      one outline, 93.744 x 74.4 um, 54%
                                          starting utilization, ports north,
                                          M1 to M5
top                                       410.994 x 205.62 um (about 2:1), M1 to M7,
                                          power on M8 and M9, channels at most 12 um
latency                                   7 cycles for a snoop and a lookup, any bank
throughput                                one snoop and one local operation a cycle
========================================  ==========================================

Clocks and modes
----------------

``clk`` runs the whole filter except the register port, which runs on
``reg_clk``. The two are asynchronous. A register access crosses once in each
direction as a request/acknowledge pair through ``sf_sync``. The address and
write data are held steady from the request level's rise, and the read data
from the done level's rise, until the other side has captured them, a core
reset included, so they need no synchronizer. The constraints bound
those held buses with a maximum delay of one ``clk`` period (1000 ps) rather
than a false path, so a long route still settles before it is sampled.

In ``func`` mode both clocks run at speed. In ``shift`` mode ``scan_en`` is high
and both clocks run at 100 MHz, so shift timing is met easily and only hold
needs care. There is no divided clock.

Every run of the testbench takes its core period from the design file,
1.000 ns, except the register reset run (``reg_reset``), which has its own
period of 0.994 ns there. The testbench starts ``reg_clk`` at 0.37 ns and
toggles it every 2.0 ns so that its edges drift against ``clk``. At exactly
1.000 ns every ``reg_clk`` edge would fall 0.87 ns after a ``clk`` edge, and
the register reset would be tested at that phase alone. At 0.994 ns the phase
still drifts within the run. The four-state simulation also takes its period
from the design file.

Resets
------

Each reset is active low and passes through ``sf_reset_sync`` of its own
domain, which takes both the assertion and the release at a clock edge. We
synchronize the assertion as well because the readies and valids at the ports
are flops, and an asynchronous clear would change them between edges where the
L2 could sample them. Every flop uses the synchronized reset synchronously,
since the kit's scan flops have no asynchronous reset. The banks get the core
reset from the top as a registered input. With ``test_mode`` high the reset pin
drives the reset directly, so a tester controls it.

What each reset does alone, and when the ports may accept again, is stated in
the interface specification, section Resets. In short, the readies stay low
through the core reset and the banks' 256-cycle init sweep, and a register
reset affects only the register port.

Address and SRAM word
---------------------

A line address is 46 bits. Bits 8 to 6 name the line in its region, bits 11 to
9 the bank, bits 19 to 12 the set and bits 45 to 20 the 26-bit region tag. The
bank bits sit just above the region offset, so consecutive regions fall in
consecutive banks and a stream spreads over all eight.

Each bank keeps four ways of 256 sets, one way in each SRAM. A word is 34 bits.

=======  ==========  =========================================
Bits     Field       Contents
=======  ==========  =========================================
33:8     tag         region tag, address bits 45 to 20
7:5      state       region state, coded as in the interface
4:1      count       lines held or being fetched, 0 to 8
0        parity      even parity over bits 33 to 1
=======  ==========  =========================================

Units
-----

The top level has the following units.

=========================  ===================================================
Unit                       Job
=========================  ===================================================
input stages               registered skid buffers on snoop and local, with
                           ready from a flop
address router             bank select from address bits 11 to 9, credit
                           counters for each bank's two queues, snoop sequence
                           numbers
response collector         64-entry reorder buffer of responses, released in
                           snoop order, and a snoop is sent only with a free
                           entry
decision merge             round robin over the banks, eight return slots a
                           bank reserved at issue
back-invalidate merge      round robin over the banks, two credits a bank
counters and registers     event counters, control and status in the core
                           domain, port logic in the ``reg_clk`` domain
reset synchronizers        one for each domain
=========================  ===================================================

Each bank has the following units.

=========================  ===================================================
Unit                       Job
=========================  ===================================================
request queues             snoop and local queues of ``QUEUE_DEPTH`` entries,
                           bypassed when empty
issue and hazard control   picks one request a cycle for the SRAM read,
                           schedules writes, finds same-set and live-victim
                           hazards
tag compare and update     four-way compare, parity check, response, decision,
                           new state and count, forwarding
victim selection           pseudo-LRU, three bits a set in a 256-entry flop
                           array
victim buffer              four live victims (tag, set, state, count), each
                           walked over its eight lines
init sweep                 writes every set invalid after reset, then grants
                           the credits
=========================  ===================================================

Every crossing between a bank and the top is register to register, with a
valid and credits and no combinational ready. Accepted decisions and
back-invalidates are reported back to their bank (``decision_done``,
``backinv_done``), which frees the bank's slots and credits.

Bank pipeline
-------------

A request leaves the bank input register, reads its set in all four ways at
once and is compared at the next edge. Its new word is written back to one way
from the update register. A write goes to its SRAM in the first cycle after the
update register loads in which no read is issued. Issue holds back a read
whenever that read would make a second write wait. The update register is
therefore the only word not yet in the SRAM, and it is the only forwarding
source. An access to the same set one cycle later reads the stale word and
takes the new one from the update register.

This gives the loop that sets the bank's timing. It starts at the SRAM read
data and runs through the parity check and the tag compare, the forward
multiplexer, victim selection and the count and state update, back into the
update register, all in one cycle. We put the forward multiplexer after the
compare rather than before it. A forwarded word always has good parity and its
tag match was computed at issue, so only the result is selected, which keeps a
wide select off the SRAM data. The new word's parity is the tag's parity,
taken at issue, combined with that of the new state and count.

The pseudo-LRU bits are written one edge after the loop, and issue takes a
bypass from that pending write, so the loop drives no wide array. No read-stage
forward is needed, because local operations issue one at a time.

=====================================================  ===========
Loop budget at SS                                      ps
=====================================================  ===========
period                                                 1000
setup uncertainty                                      35
SRAM clock to read data (218 typical, derated 10%)     240
flop setup and clock skew                              60
left for the loop, after 5% OCV (665 / 1.05)           about 633
kept as slack for the late zero-count detect           60
=====================================================  ===========

The SRAM figure rests on the typical-only abstract view of the macro, so the
budget is an estimate until extracted timing at SS replaces it. The two logic
columns of the loop stand about 30 um apart, which costs about 25 ps of wire.
In the base, before the zero-count change, the loop must keep at least 60 ps
of setup slack at SS, now at 1 GHz, so the detect can be added beside the
compare without moving anything.

Requests are compared with the live victims at issue, off the loop. Only the
victim made in the same cycle is compared at the read stage, because it is not
in the victim buffer yet when the next request issues. A lookup reserves a
victim slot before it issues, so a full victim buffer stops issue and never the
loop.

Latency and throughput
----------------------

Latency counts rising edges from the edge that accepts a request to the edge at
which its answer is accepted, with the receiver always ready. The table gives
the register that each edge loads.

====  ============================  ============================
Edge  Snoop                         Lookup
====  ============================  ============================
0     top input register            top input register
1     router register               router register
2     bank input register           bank input register
3     SRAM read                     SRAM read
4     update register, bank output  update register, bank output
5     reorder buffer write          decision merge register
6     response output register      decision output register
7     response accepted             decision accepted
====  ============================  ============================

No stage is spare. The wires from edge 1 to 2 and from 4 to 5 run up to about
550 um, from the snoop logic at the west end of the strip to the lower-row bank
at the east end. If either misses the clock at placement, the router's bank
select moves into the input stage and the freed stage becomes a repeater
register in the channel.

A snoop and a local operation every cycle, spread over eight banks, give each
bank 0.25 requests a cycle. Each request is a read and mostly a write, so a bank
needs about 0.5 SRAM accesses a cycle of the one that its single-port SRAMs
allow.

Bank port budgets
-----------------

A path from a top flop to a bank register, or back, has the period less the
setup uncertainty, 965 ps, for the top's flop, the channel wire and its
repeaters, and the bank's own logic. The budgets document (section Bank ports)
splits the period in the middle at the bank's pins, so every functional port of
the bank, the test pins included, gets half of it as its budget. The budgets
assume that the top's tree makes up the bank's insertion delay, so that bank
and strip flops see the clock together, and flat timing checks both the
budgets and that skew.

Floorplan
---------

The sizes below come from the cell estimates and the SRAM's abstract view.
The measured column gives placed cells (clock tree, hold buffers and scan
included, taps and fill left out) and outlines of run record-e, at 900 MHz with
the ECO bank. The SRAM row, not the logic, sets the bank's width, and the 2:1
outline sets the top's strip at about 45 um.

====================================================  ===================  ===============
Item                                                  Estimate             Measured
====================================================  ===================  ===============
bank standard cells, 24,000 at about 0.12 um2         2,900 um2            13,326, 2,376 um2
four SRAMs, 8.93 x 42 um each                         1,500 um2            fixed by macro
bank outline at 54% utilization                       about 100 x 84 um    93.7 x 74.4 um
top cells, 15,000                                     1,800 um2            21,033, 2,584 um2
top die                                               about 448 x 216 um   411.0 x 205.6 um
====================================================  ===================  ===============

The bank's 4,400 um2 at 54% need about 8,150 um2, counting the SRAMs as placed
area. We take a height of 84 um, which is the SRAM row (42 um) and about 40 um
for the logic above it, and round the width of 97 um up to 100 um. The width
also carries the bank's 173 signal pins on its north edge at about 0.57 um
spacing.

Up to release 1.2 the bank's outline was computed from its synthesized cell
area at 54% utilization. From release 1.3 it is a given value, that of
release 1.2, 93.744 x 74.4 um with its core from y = 0.27 um to 73.17 um over
the full width. The top's outline is computed by its floorplan script from the
bank's size. It comes out at 410.994 x 205.62 um, and the LEF comparison with
release 1.2 holds it there. We fixed the bank's outline because a computed
one moves every pin when the netlist grows, and can take the dies past their
area goals of 7,040 um2 (bank) and 85,200 um2 (top). The bank's starting
utilization is now measured on the fixed outline, and the floorplan check
holds it within 54 +/- 1.5%. That leaves the synthesized cells about 100 um2
(4.7%) of growth.

In the bank the four SRAMs stand in one row against the south edge, as two
mirrored pairs. In each pair the pin edges (M4, on the macro's left side) face a
logic column between the two SRAMs. Those columns hold the compare and update
loop and the hold buffers on the SRAM inputs. Queues, the victim buffer and the
port registers fill the 40 um above the row, next to the ports, whose order
follows the top's interfaces. A 2x2 group of SRAMs was rejected because two
stacked SRAMs (84 um) take nearly the bank's whole height. That walls the logic
column in and leaves no room for its roughly 120 nets and 880 hold buffers to
get out.

From release 1.3 every SRAM stands upside down, so that its read data pins,
drawn on the lower 17 um of the pin edge, lie at the top of the column, next to
its mouth. The victim choice joins the read data of both columns, and no route
crosses the SRAM row below M5, so a net from one column to the other runs
round the row's top. With the SRAMs upright, the compare logic gathered at the
foot of the columns, and at 1 GHz the worst loop path crossed between them
four times, on about 120 um of wire each, and missed by 19 ps (run g1). Turned
over, the base loop kept +92.1 ps by the flow's report (run g2). The crossing
nets then pass over the inner pair's top edge, where a 4.32 um band of soft
blockage keeps the cells thin (runs cb1 to cb3 in the speed grade record).

The bank's core starts one row (0.27 um) above the die's south edge, because
the bottom row's followpin rails and their vias reach up to 23 nm beyond the
core and the bank's view must keep all its metal inside its outline. The SRAM
row stands at the lowest height that puts the SRAMs' M4 pins on M4 tracks and
their top edge on a gcell boundary of the global router (0.768 um upright,
1.32 um upside down), and M1 to M4 are closed beneath it (run closure-bank-a
in ``runs/``).

The top places the banks in two rows of four, all with ports north, inside a
6 um margin and with 12 um channels between them. A 24 um strip along the north
edge holds the top's logic under its pins. Snoop and response logic sit at the
west, the local router and decision merge in the middle, and the
back-invalidate merge and registers at the east.

=============  ===================================  =======
Direction      Sum                                  um
=============  ===================================  =======
width          6 + 4 x 100 + 3 x 12 + 6             448
height         6 + 84 + 12 + 84 + 6 + 24            216
=============  ===================================  =======

The north edge carries 252 signal pins, the south edge 46. Top wires run over
the banks on M6 and M7. Buffers and repeater registers sit in the strip and the
channels.

Power
-----

Static IR drop must stay within 3% of each rail, counting 3 mW for every SRAM.
The drops of the two levels add, so the bank gets 1% and the top 2%. The
SRAMs alone take 12 mW a bank and 96 mW in all. The logic's share is to be
measured from the workload run's activity.

The top grid is a mesh of M8 and M9. Over the banks the M8 straps run at 10 um
pitch or less and reach the banks' M5 straps through multi-cut via stacks. The
bank routes M1 to M5, and its supply pins are its M5 straps, which cross the
SRAMs' M4 supply straps. The bank's own IR run is fed only at the points below
the top's stacks, not along whole straps, so the drop along its M5 straps counts
in its 1%. Over an SRAM pair that drop would be near 0.9% at a 20 um feed
spacing, which is why the top's pitch is 10 um.

Clock structure
---------------

``clk`` enters at the centre of the south edge and runs north in the middle
channel. A tree there balances the eight bank clock pins with the strip's flops.
The upper row's clock pins lie at the strip and the lower row's in the channel
between the rows. Each bank has its own tree, whose insertion delay comes with
its timing view, and flat timing across both levels decides the balance.
``reg_clk`` feeds only the register port at the east end of the strip.

Clock gates (``sf_clock_gate``, with a test enable) sit on the queue entries,
the pseudo-LRU array and the counters. ``test_mode`` holds every gate open.

In the bank the SRAM clock pins are taken off the net while the tree is built,
because the tree builder would otherwise give them a macro tree of their own
that clocks them well before the flops around them. Each is then driven from an
ungated leaf near it through a BUFx12 of its own. Directly on a leaf, an SRAM
clock pin (25 fF) took that leaf's slew to 73 to 95 ps at the typical corner,
over the kit's 60 ps. A BUFx4 cured the slew but clocked the SRAM 66 ps late and
left the loop 52 ps of slack. The BUFx12 gives 78 ps (runs freeze-a to freeze-c
in ``runs/``, at 900 MHz). Up to release 1.2 the BUFx12 hung beside the leaf's
own buffer, and the SRAMs then took the clock after the registers that capture
their read data. From release 1.3 it hangs one level higher, beside the buffer
that drives the leaf's parent net, which brings the SRAM clock before the
registers' mean arrival. The SRAM clock may move earlier, never later, since a
later SRAM clock takes slack from the loop one for one.

Scan
----

Plain flops are replaced by scan flops after the floorplan, and the chains are
stitched by location after global placement. In the bank each chain is then
regrouped by clock leaf once the tree is built, keeping its flops and ends,
because a shift path between two leaves carries their skew and needs a hold
buffer. Each bank has two chains on its
own scan ports, and the top has four, which gives 20 chains on ``scan_in`` and
``scan_out``. No chain crosses between clocks, so the top's register port has
a chain of its own. The lengths below are release 1.2's, counted on its final
layouts.

=====================  ======  ===================  ===========
Level                  Chains  Flops in each chain  Clock
=====================  ======  ===================  ===========
``sf_bank``, each      2       1,792 and 1,791      ``clk``
``sf_top``             3       829 each             ``clk``
``sf_top``             1       78                   ``reg_clk``
=====================  ======  ===================  ===========

The counts include the spare flops (28 in a bank, 48 on ``clk`` and one on
``reg_clk`` at the top) and, on ``reg_clk``, the 29 write data registers
that the base keeps. The longest chain takes 1,792 shift cycles, 17.9 us at
100 MHz. A scan shift simulation runs through every chain.

Flow
----

Each level runs through the same stages, the bank first.

#. Synthesis of the RTL with the slow corner's libraries.
#. Floorplan with the outline, macro placement, pins and keep-outs, found by
   query from the netlist.
#. Power grid.
#. Scan flop replacement, then global placement and chain stitching.
#. Detailed placement, clock tree, the bank's chains regrouped by clock leaf,
   and timing repair.
#. Global and detailed routing, then fill.
#. Extraction, timing at both corners and the hand-off views.

The bank's LEF and a timing view for each corner, each written in a session of
its own, feed the top. A project script then times both levels flat with
extracted parasitics. The sign-off command runs each level, bank first.

Continuous integration runs the sign-off command's lock, design, bench,
coverage and mutant checks and the bank's flow through global placement, with
an equivalence check of that netlist against the RTL, early checks of both
levels and the floorplan check of the placed bank.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. From then on
an RTL change needs a reason from a report, a review or a failing test, given
in its commit and in ``runs/``. The last changes before freeze were the queue
depth of 24 and the removal of the line index from the bank's local request
port, which no bank operation reads since stale fills and evicts are found by
region.

Late change
-----------

After freeze, victim selection prefers a way whose count is zero before it
falls back to the pseudo-LRU. A lookup that misses now takes, in order, the
lowest-numbered way in state I with good parity, the lowest-numbered valid way
with good parity and a count of 0, the way that the pseudo-LRU bits name if
its parity is good, and the lowest-numbered way with good parity. Among
several zero-count ways the lowest is taken, like the first rule, so the
detect is a four-input NOR of each way's count and a priority over four ways.
It reads the count of the same forwarded word that the tag compare reads, so
a fill or evict still in the update register is seen by the next access to
that set. The pseudo-LRU bits are touched by the allocation as before.

A zero-count region is forgotten without back-invalidates, as any count-0
victim was before the change. A way with bad parity is never chosen on its
count. Parity does not cover every fault, though. A double-bit error in the
count passes parity, as it did before the change, and a region whose count
reads 0 through such an error may now be taken as a zero-count victim and
forgotten, with no back-invalidates for the lines that the L2 still holds.
Before the change the same error already dropped the region when the
pseudo-LRU bits named its way, so the new rule makes the loss more likely but
does not add it.

Nothing else in the bank changes. Issue still reserves a victim slot before a
miss lookup, so throughput and latency are unchanged, and no register is
added. The detect sits in the loop from the SRAM read data to the update
register, beside the tag compare, in the slack that the loop budget above
keeps for it.

The RTL in the tree takes the change, since it is the design that is
released and simulated at integration. The reference model, the interface
specification (section Victim selection), the pipeline model and the bench
follow it. The change was taken as an ECO on the frozen bank database, by
all eight instances, with the outline and every pin in place, and the ECO
netlist equivalent to the patched RTL, up to release 1.3 (commit 79b4355).
Since the mends of the stale marks and the register port, both levels are
laid out from the whole RTL, and release 1.3's patches stand in
``eco/release_1.3/``, outside the build.

Spare cells and the counter freeze
----------------------------------

A block whose base layers are made takes its next functional change in the
metal layers alone, from spare cells that the base already holds. From
release 1.2 on both levels carry groups of unused LVT cells. A group holds one
cell of each of the eight functions that the level's synthesized netlist uses
most, counted by ``flow/scripts/spare_cells.tcl`` from that netlist, a second
inverter, a tie-low cell for all their inputs and one scan flop. The gates'
outputs are open and they are kept from repair. The flop is left free, so it
is a sink of the clock tree and a link of a scan chain with its D input tied
low, and an ECO that takes it changes neither.

================  ==============================================================
Level             Group
================  ==============================================================
``sf_bank``       INVx1 (two), AO32x1, OA332x1, XOR2x2, OR2x2, OA22x2, AO221x1,
                  AND2x2, TIELOx1, SDFHx1
``sf_top``        INVx1 (two), AO32x1, OA332x1, AND2x2, OR2x2, AO21x1, OA211x2,
                  OR3x1, TIELOx1, SDFHx1; the register port's group also an
                  SDFHx1 on ``reg_clk``
================  ==============================================================

The groups are placed after global placement by where the logic stands, at a
pitch that puts a group within 20 um of every logic cell. In the bank they keep
8 um clear of the column mouths and the SRAM corners beside them, where global
routing is fullest, and groups between two SRAMs stand in the column's
southern part. At the top they stand only in the strip north of the banks,
with more at the register block, the counters and the router, and none in the
channels. Spare cells make 1.5 to 3% of a level's placed cells and never count
toward the planned size; every cell count states them apart.

The ID register's low 16 bits are the revision, 0x0001 in the base. Each bit
comes from ``sf_revision``, a wrapper of one tie-high and one tie-low cell per
bit, and is wired to one of them, so a metal change moves it to the other.
Synthesis keeps the wrapper as a module, so that its ties drive the read
logic, and the floorplan keeps the unused ones. The register port keeps every
bit of its write data register, which synthesis would drop for bits 2 to 30
because nothing reads them, so that a new control bit finds its data
registered in the core domain.

The change taken on this base is the counter freeze (CONTROL bit 2, the
interface specification gives it). It acts on the counters' clock-gate enables
alone, enable = (step and not frozen) or clear or reset, with the counter's
data path unchanged, so the RTL and the metal change are one logic. While
``test_mode`` holds the gates open the freeze has no effect. The ID reads
0x5346_0002. The RTL in the tree takes the change, and up to release 1.3 the
top's base was built with the patch (now
``eco/release_1.3/sf_top/counter_freeze.patch``) reversed.

On the routed base top, ``scripts/eco_counter_freeze.tcl`` rewires spare
cells and ties only: the freeze register and its next state beside
``force_broadcast``, CONTROL bit 2 into the read data, one AND2 on each of the
nine counter clock-gate enables, and revision bits 0 and 1 to their other
ties. No cell is added, removed, resized or moved. Only the nets whose pins
changed are routed, on M2 to M6, in a session that holds every other net as
special wiring, and their wiring is spliced into the base layout, so the
router moves no neighbour and no clock trunk. V6 and the layers above it
stay as in the base; M1 takes the new vias' pads at the rewired pins. The ECO record in ``runs/``
gives the cells, nets, layers and slack.

The 1 GHz grade
---------------

Release 1.3 runs ``clk`` at 1 GHz, where release 1.2 ran it at 900 MHz. The
register clock, the shift rate, the function, both latencies in cycles, the
throughput, both outlines, every pin and the pin order are those of release
1.2. The top's port budgets keep their share of the cycle (the integration
notes, section Budgets), and the bank's are derived from them as before.

A layout that signs off at 1 GHz with these budgets also meets every 900 MHz
target. A port path has the period less its budget inside the block, and
1.000 - 0.500 ns is less than 1.111 - 0.555 ns, as 1.000 - 0.400 ns is less
than 1.111 - 0.445 ns. Hold does not depend on the period, since the minimum
delays are 0. Release 1.2 can still be rebuilt from its own commit, where it
signs off against the 900 MHz limits that it carries.

Decisions
---------

The following points go beyond the first plan and were settled in its review
and in the interface specification.

* Two pending states (PC, PD) mark a region that a lookup has allocated before
  its fill has brought the other clusters' response. They use the code of the
  clean-here, others-invalid state of the coarse-grain tracking protocol,
  which the filter never needs.
* A fill lowers the other clusters' part only in a pending state. In any other
  state a snoop recorded since the broadcast is newer than the fill's combined
  response, and a snoop to a pending region makes it dirty for that reason.
* An upgrade is a write lookup with ``local_region[0]`` set. It makes the
  region dirty here, leaves the count alone and has no fill after it.
* A victim's back-invalidates start only after every decision that its bank gave
  before the victim was chosen has been accepted. The L2 treats each one as
  cancelling a decided miss of that line.
* A request that issues in the cycle in which its region becomes a victim is
  caught by the read-stage compare with that victim.
* Both resets are asserted as well as released at a clock edge.

Status
------

Release 1.2 holds both levels with spare cells and the revision field, the
bank's zero-count ECO made again on its new base, and the counter freeze as
a metal-only ECO of the top. The README gives the sign-off figures and the
runs that made them; every run is in ``runs/``.

Release 1.3 is the 1 GHz grade, signed off in run rel-g. After it the stale
marks and the register port were mended, which adds the bank pin
``local_in_stale``, and both levels of each configuration were laid out anew;
the README gives the figures. Where this document names a measured figure of
the product, it comes from the run named beside it.

The 512-set derivative
----------------------

The processor's part with a 4 MB L2 in each cluster needs a filter that
tracks twice as many regions. The 512-set derivative is that filter. Each
bank holds four ways of 512 sets, so the eight banks track 16,384 regions,
where the product (the 256-set design of releases 1.0 to 1.3) tracks 8,192.
Everything else is kept: the function, the top's ports and pin order, the
1 GHz grade and its budgets, both latencies of seven cycles at the farthest
bank, the throughput, the zero-count victim rule, the counter freeze and the
spare cells. The product stays as released, and release 1.4 will hold both.
What the sections above say holds for the derivative unless this section
says otherwise.

The sizes below are the plan's estimates. The derivative's measured figures,
from its first synthesis on, are in its run record (``runs/derivative.rst``):
its bank synthesized to 16,541 cells of 2,552 um2, under the estimate, and
its outline came out 149.256 x 74.4 um, its top 632.988 x 205.62 um.

Levels and names
~~~~~~~~~~~~~~~~

==========================  ===================================  ===================================
Item                        Product                              Derivative
==========================  ===================================  ===================================
top level                   ``sf_top``                           ``sf_top_512``
bank partition              ``sf_bank``, ``u_bank0`` to          ``sf_bank_512``, ``u_bank0`` to
                            ``u_bank7``                          ``u_bank7``
sign-off configurations     ``sf_bank``, ``sf_bank_eco``,        ``sf_bank_512``, ``sf_top_512``
                            ``sf_top``, ``sf_top_eco``
own RTL files               ``sf_bank.sv``,                      ``sf_bank_512.sv``,
                            ``sf_bank_issue.sv``, ``sf_top.sv``  ``sf_bank_512_issue.sv``,
                                                                 ``sf_top_512.sv``
SRAMs                       four ``fakeram7_256x34`` a bank,     eight a bank, 64 in all
                            32 in all
sets a bank                 256                                  512
pseudo-LRU flops a bank     256 x 3                              512 x 3, 256 sets in each half
ID register                 0x5346_0002                          0x5347_0002
==========================  ===================================  ===================================

The derivative has no ECO configurations. Its RTL has the zero-count rule
and the counter freeze in from the start, so there is no base to patch. It
still carries spare cells and the revision field for a later metal change.
Apart from its three files in the table, the derivative uses the product's
modules. A shared module that
needs the set count takes it as a parameter whose default gives the
product's elaboration and module names, which kept the product's netlist
and hand-off sums equal to release 1.3's until the mends after it
(Centaury-SF design review, row D1). The
register block is one such module (``DESIGN_ID``, default 0x5346, and
``SETS``, default the package's 256). The testbench gets the set count as the
define ``SF_SETS``, keeps the product's cases as they are and adds the
derivative's beside them.

The bank ``sf_bank_512`` contains the following instances.

====================================================  =====================  ==========================================
Instance                                              Module                 Job
====================================================  =====================  ==========================================
``u_issue``                                           ``sf_bank_512_issue``  issue, hazard control, write slots of both
                                                                             halves, init sweep
``u_lower_update``, ``u_upper_update``                ``sf_bank_update``     each half's tag compare, count and state
                                                                             update, victim selection, update
                                                                             register and output registers
``u_lower_plru``, ``u_upper_plru``                    ``sf_plru_array``      each half's pseudo-LRU bits, 256 sets
``u_lower_way0`` to ``u_lower_way3``,                 ``sf_sram``            the SRAMs, macro ``u_macro`` inside
``u_upper_way0`` to ``u_upper_way3``
``u_snoop_queue``, ``u_local_queue``, ``u_victims``,  as in ``sf_bank``      shared by both halves
``u_snoop_credit``, ``u_local_credit``
====================================================  =====================  ==========================================

Address and SRAM word
~~~~~~~~~~~~~~~~~~~~~

The set takes one more address bit and the tag one less.

==========  ==============================  ==============================
Bits        Product                         Derivative
==========  ==============================  ==============================
8 to 6      line in region                  line in region
11 to 9     bank                            bank
set         19 to 12 (8 bits)               20 to 12 (9 bits)
tag         45 to 20 (26 bits)              45 to 21 (25 bits)
==========  ==============================  ==============================

Address bit 20, the top bit of the set, picks the half of the bank. With it
at 0 the set is one of 0 to 255 and lives in the lower half, with it at 1 one
of 256 to 511 in the upper half. Within a half the SRAM address is set bits 7
to 0. Sets 3 and 259 therefore share SRAM address 3, in different SRAMs.

Each bank holds eight SRAMs, two to a way. ``u_lower_way0`` to
``u_lower_way3`` hold ways 0 to 3 of sets 0 to 255, and ``u_upper_way0`` to
``u_upper_way3`` ways 0 to 3 of sets 256 to 511. The word keeps the
product's 34 bits and field positions.

=======  ==========  ===============================================
Bits     Field       Contents
=======  ==========  ===============================================
33       freed bit   written 0, covered by parity
32:8     tag         region tag, address bits 45 to 21
7:5      state       region state, coded as in the interface
4:1      count       lines held or being fetched, 0 to 8
0        parity      even parity over bits 33 to 1
=======  ==========  ===============================================

The tag bit that the set took is kept in the word and written 0. It stays
under parity, so a flip of it is found like any other single-bit error, and
the way is then treated as having bad parity.

Two halves
~~~~~~~~~~

Each half is the product's loop, unchanged. It has its own update unit
(tag compare, parity check, count and state update, victim selection, update
register and output registers) and its own pseudo-LRU array of 256 sets, and
it reads only its own four SRAMs. The loop budget of section Bank pipeline
holds for each half as it stands, with the zero-count detect already in it.

Issue still sends one read a cycle, to the half that the request's set
names. The two halves then write independently. For each half ``h``:

* ``update_pending[h]`` is set while the half's update register holds a word
  not yet written to its SRAMs.
* ``write_first[h]`` is ``update_pending[h]`` and the request in the read
  stage is of half ``h`` and may load the update register (the product's
  ``access_may_update``).
* A read of half ``h`` is held back while ``write_first[h]`` is set. The
  choice between the snoop and the local request alternates as in the
  product, and if the chosen request's half is held back nothing issues in
  that cycle, as the product issues nothing when it writes first.
* ``update_write[h]``, the half's write, is ``update_pending[h]`` outside
  the sweep, with either ``write_first[h]`` set or no read of half ``h``
  issuing in this cycle.

So a half writes its word in the first cycle after its update register loads
in which its SRAMs are not read, and a read of the other half may issue in
the same cycle. Each half's update register is then the only word of that
half not yet in its SRAMs. The SRAMs of a half take the sweep's set during the
init sweep, the half's update set when it writes, and otherwise the issuing
request's set bits 7 to 0.

Forwarding stays within the half, because the next access to a set reads
the same half. ``access_match_update[h]`` compares the issuing request's
set, all nine bits, with half ``h``'s update register, and
``access_match_access`` compares it with the request in the read stage, also
on nine bits. The update unit of half ``h`` sees ``access_valid`` only for an
access of half ``h``. All nine bits are needed because a set of the other
half can share the low eight.

For example, take a lookup A to set 3, a snoop B to set 259 issued in the
next cycle, and a second lookup C to set 3. A and C are in the lower half and
B is in the upper half.

=====  =================================  =========================================  =======================================
Cycle  Read issued                        Lower half                                 Upper half
=====  =================================  =========================================  =======================================
1      A, set 3                           idle                                       idle
2      B, set 259                         A compared, A's word loads the update      idle
                                          register at the end of the cycle
3      C, set 3, since the request in     A's word waits, because the lower SRAMs    B compared. At B's issue its set
       the read stage (B) is of the       are read. C matches the lower update       equalled A's in the low eight bits
       upper half                         register on all nine bits                  only, so nothing was forwarded. B's
                                                                                     word loads the upper update register
4      none of the lower half, since C    A's word is written to set 3. C is         B's word is written, unless an upper
       is in the lower read stage and     compared with A's word from the update     read issues in this cycle
       may update                         register, and C's word loads the register
5      any request                        C's word is written in the first cycle     idle
                                          with no lower read
=====  =================================  =========================================  =======================================

The pseudo-LRU arrays of both halves are read at issue, at set bits 7 to 0,
and the issuing half's bits are taken. The write registered at the last edge
is forwarded as in the product. Only one local operation is in flight at a
time, so at most one half has a pseudo-LRU write in flight.

The two-half pipeline model (``make model``) holds one set in each half, an
update register in each, the write slots and the output select, and it runs
before the derivative's RTL is written. Each counterexample that it finds
becomes a bench case.

Shared units and the region number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input registers, both queues, the credits, issue and hazard control, the
victim buffer, the pseudo-LRU read at issue and the port registers are
shared by the two halves. They keep the product's modules because the region
number travels inside the bank in the product's fields. The region number is
address bits 45 to 12, 34 bits. The 26-bit tag field carries bits 45 to 20
and the 8-bit set field bits 19 to 12, so the half is bit 0 of the tag
field. At its ports the bank takes a 25-bit tag and a 9-bit set, and it
forms the tag field as the port's tag followed by set bit 8, and the set
field from set bits 7 to 0. The queues, the stale fill and evict compare,
the victim buffer and the back-invalidate line therefore need no change.
``backinv_out_line`` is still address bits 45 to 9.

Each half's update unit is given the tag as a 26-bit value with a leading
0 and address bits 45 to 21 below it, which is how the freed bit is written
0. The victim tag that it returns, in the same form, is turned back into the
tag field, with the half as bit 0, for the victim buffer.

The top is the product's top with the derivative's bank. Its router still
sends a 26-bit tag and an 8-bit set to each bank, and the top wires tag bits
25 to 1 to the bank's tag port and tag bit 0 with the 8-bit set to the bank's
9-bit set port. Only the bank's set and tag widths and the bank's module
change at the top.

Output select
~~~~~~~~~~~~~

Each half's update unit keeps its own output registers for the response,
the decision and the error. The bank's outputs are an AND-OR of the two. Each
valid is the OR of the halves' valids, and each field comes from the half
whose valid is set. Only one half answers in a cycle, because only one read
issues in a cycle. ``error_set`` is the upper half's error valid followed by
the answering half's 8-bit set.

We select after the output registers so that the product's update unit is
used as it is. Its module, its names and the product's netlist do not move.
The cost is one AND-OR gate after the output flops. The bank's outputs are
still launched by flops with no path from a bank input and no added cycle,
and the gate sits in the bank's share of each output path (the budgets
document, section The 512-set derivative). Note that these outputs are no
longer bare flop outputs, as the product's are.

Results used inside the bank (``local_complete``, ``local_cancel``,
``local_wait``, ``decision_sent`` and the victim's capture, create, tag and
clean) are selected by the read stage's half bit, which is a flop.

Init sweep and ID
~~~~~~~~~~~~~~~~~

The init sweep still takes 256 cycles. It steps its set from 0 to 255,
writes the zero word into all eight SRAMs at once and clears both halves'
pseudo-LRU bits. The bank grants its credits at the end, as in the product,
so the readies rise after the same delay.

The ID register reads 0x5347_0002. The design field (0x5347) tells the
derivative from the product, and the revision is 0x0002, the product's,
because both changes are in. The revision bits come from the same tie cells,
so a later metal change can move them. The ERROR register's set field grows
to nine bits, as the interface specification gives it.

Floorplan
~~~~~~~~~

In the bank the eight SRAMs stand in one row against the south edge. The
lower half's four stand in the west as two mirrored pairs, each pair's pin
edges facing a logic column between its two SRAMs, and the upper half's four
stand in the east in the same way. Each half's loop spans its own two columns,
about 30 um apart as in the product, so no loop crosses the bank. The shared
units fill the band above the row, under the pins. Every pin is on the north
edge, and the bank routes M1 to M5 with its M5 straps as its supply pins.

====================================================  ==========================  ==================
Item                                                  Sum                         Estimate
====================================================  ==========================  ==================
bank standard cells, about 18,000                                                 3,600 um2
eight SRAMs, 8.93 x 42 um each                                                    3,000 um2
bank width, 14 um sides, eight SRAMs, four columns    14 + 8 x 8.93 + 4 x 12      about 148 um
                                                      + 14
bank height, SRAM row and logic band                  42 + 42                     84 um
bank outline                                          148 x 84                    12,432 um2
====================================================  ==========================  ==================

The cells are the product's bank with a second loop and a pseudo-LRU array
twice as large. At the 54% starting utilization, counting the SRAMs as
placed area as in the product, they need (3,600 + 3,000) / 0.54, about
12,200 um2, which 148 x 84 um covers. The SRAM row sets the width, as in the
product. We keep the height at 84 um because 84 um of bank and a 12 um
channel make 96 um, ten of the top's 9.6 um M8 feed pitches, so the top's M8
straps cross both bank rows at the same offsets. The north edge then carries
174 signal pins at about 0.86 um spacing. The bank's outline is computed from
the first synthesis at 54% and then fixed as given values, as the product
bank's is from release 1.3. The die-area goal of 13,000 um2 leaves about 4%
over the estimate.

The top places its eight banks in two rows of four, all with their pins to
the north, with 12 um channels between them. The strip along the north edge
holds the top's logic under its pins as in the product, the snoop and
response logic at the west, the router and decision merge in the middle, and
the back-invalidate merge and registers at the east. Every interface sits on
the north edge in the L2 controller's order. The top routes M1 to M7 and
carries power on M8 and M9.

=============  ==========================================  =======
Direction      Sum                                         um
=============  ==========================================  =======
width          6 + 4 x 148 + 3 x 12 + 6                    640
height         6 + 84 + 12 + 84 + 6 + 33 (strip)           225
=============  ==========================================  =======

That is about 144,000 um2, and the die-area goal of 150,000 um2 leaves about
4%. The outline is about 2.8:1. We do not stretch the derivative's top to
the product's 2:1 by growing its strip. At 640 um of width that would take
the die to about 205,000 um2, past its goal, for a strip with no more logic
in it, and the north edge is the long one in either case.

The longest top-to-bank wire, from the snoop stage at the west end to the
far bank at the east, grows from about 550 um to about 650 um. It runs on M6
and M7 over the banks with repeaters in the strip and the channels. The
stages across it (edges 1 to 2 and 4 to 5 of the latency table) must still
close in one cycle each. If either misses at placement, the fallback of
section Latency and throughput still holds. The router's bank select moves
into the input stage and the freed stage becomes a repeater register in the
channel. The budgets document
gives the wire's estimate.

Clock distribution
~~~~~~~~~~~~~~~~~~

The outer banks' clock pins stand about 90 um farther from the middle
channel than the product's, and each bank's own tree spans 148 um. The
insertion delay grows by about 15 to 18%, and the product's skew from a top
flop to a bank register, 25.4 ps at SS (run rec-d) of the 30 ps budget,
would reach about 30 ps. The derivative's top clock is therefore laid out
as a distribution rather than left to the tree builder alone. ``clk`` enters
at the centre of the south edge and runs as a trunk up the middle channel.
Matched branches run along the row channel to the four clock pins of the
lower row and along the strip to the four of the upper row. After the tree
is built, the product's balance is applied. The bank pins are balanced
against each other, and the top's register branches against the banks, so
that the bank registers at the ends of paths across the bank pins sit centred
on the top's flops. The budget is 30 ps from a top flop to a bank register at SS and FF,
and the clock figures check it (Centaury-SF design review, row D2).

Power grid
~~~~~~~~~~

Each bank draws about 51 mW, about twice the product's 25.5 mW (run rec-d),
because it has eight SRAMs counted at 3 mW and their clock pins. The top
draws about 414 mW against the product's 210.2 mW. The product's top grid
gave 1.31% of drop at 210.2 mW (run rec-d), so the same grid would give
about 2.6% at the derivative's current. The derivative's top grid is
designed for its own current, with the M8 straps over the banks, the M9
supply straps and the via stacks to the banks' M5, to stay within 2% at the
top and 1% in the bank. The bank's own IR run is fed at the stack points, as
in the product.

Size
~~~~

The queue depth stays 24. Sign-off holds a level's synthesized cells to 1.5
times its ``cells`` setting, which is twice the level's synthesized estimate.

=========================  ================  ===========  ===============
Level                      Synthesized       ``cells``    Die-area goal
                           estimate
=========================  ================  ===========  ===============
``sf_bank_512``            about 18,000      36,000       13,000 um2
``sf_top_512``             as the product's  30,000       150,000 um2
=========================  ================  ===========  ===============

The top keeps the product's 30,000, since its units are the same
(Centaury-SF design review, row D4).

Checks
~~~~~~

The derivative's release is one clean sign-off run that passes the
product's release configurations and both derivative levels. The project's
own checks run on the derivative as on the product: flat timing at SS and
FF in both modes, the clock figures, scan shift through every chain, the
four-state run, and the outline, target and spare checks. The product's RTL
is proved equal to release 1.3's, and its hand-off sums are compared with
release 1.3's table. Where a sum moves, the record gives the file and the
reason, the patches are made again so that the bases still build, and the
product's four configurations are signed off again.
