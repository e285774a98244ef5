Spare cells in the base of both levels
======================================

Release 1.2's base carries groups of spare cells at both levels, so that the
next functional change can be made in the metal layers alone. This record
gives the groups, their counts, where they stand, and what they did to
placement, global routing and the clock trees. Figures are from run spare-k
(the layouts of commit ad1cc91, which the recorded base run base-b
and the release run build again) against run rel11-a, the release 1.1 layouts rebuilt at 65a46e7.

Group contents
--------------

``flow/scripts/spare_cells.tcl`` counts the cells of each function in the
level's synthesized netlist, over every drive and Vt, leaving out flops,
clock gates, ties and physical cells, and takes the eight most used, each in
its most used drive and in LVT. A second inverter, a tie-low cell for every
input and a scan flop complete the group.

.. list-table:: Functions of the synthesized netlists, most used first
   :header-rows: 1

   * - Level
     - Taken for the groups (cells in the netlist)
     - Next
   * - ``sf_bank``
     - INV 2,068, AO32 1,727, OA332 683, XOR2 602, OR2 293, OA22 286,
       AO221 271, AND2 262
     - XNOR2 235, OA331 227, OA211 187
   * - ``sf_top``
     - INV 2,681, AO32 1,863, OA332 575, AND2 410, OR2 383, AO21 261,
       OA211 254, OR3 233
     - AND3 216, OA331 197, NOR2 180, NAND2 163

.. list-table:: Groups
   :header-rows: 1

   * - Level
     - Cells of a group
   * - ``sf_bank``
     - INVx1 (two), AO32x1, OA332x1, XOR2x2, OR2x2, OA22x2, AO221x1, AND2x2,
       TIELOx1, SDFHx1: 11 cells
   * - ``sf_top``
     - INVx1 (two), AO32x1, OA332x1, AND2x2, OR2x2, AO21x1, OA211x2, OR3x1,
       TIELOx1, SDFHx1: 11 cells, and an SDFHx1 on ``reg_clk`` in the
       register port's group

Counts
------

Placed cells are every cell of the final layout but fillers, taps and
macros, as ``scripts/check_spares.py`` counts them (make spare-checks). The
spare cells count apart and never toward the planned size.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Placed cells without them
     - Share of the placed cells
     - Worst distance from a logic cell to a group
   * - ``sf_bank`` (base)
     - 28
     - 308
     - 13,540
     - 2.22%
     - 17.3 um
   * - ``sf_top`` (base)
     - 49
     - 540
     - 19,986
     - 2.63%
     - 21.4 um (logic north of the banks)

The check fails beyond 22 um or outside 1.5 to 3%, and it refuses
``tests/cases/spares_far.def``, whose eastern cells stand 48 um from the one
group (``SPARES FAIL: 6 logic cells lie beyond 22.0 um of every group``).
With the distance limit lifted to 100 um it refuses the same layout for its
count alone, three spare cells in 15 placed (``SPARES FAIL: spare cells are
20.00% of the placed cells, outside 1.5 to 3.0%``); ``make spare-checks``
runs both cases, and its guard fails (``the bad count was not refused``)
when the upper percentage is raised to 100 (run by hand on 2026-12-22).
The groups are placed for 16 um (bank) and 18 um (top), and the 22 um limit
takes in the slew buffers that repair adds later where no logic stood: the
top's worst is such a buffer by its east edge.

.. image:: sf_bank_spares.png
   :width: 450

.. image:: sf_top_spares.png
   :width: 700

The pictures mark the spare cells of the routed base layouts, the top's cut
to its north strip.

Placement
---------

A group goes to each tile of 16 um (bank) or 36 um (top) that holds logic,
one more for each 600 (bank) or 1,200 (top) logic cells there, and at the
top one more for each 96 flops of the register block, the counters and the
router. Where a logic cell or a signal pin is then still beyond 16 um (bank)
or 18 um (top) of every group, a group is added by it. Every group is placed
legally and held FIRM, with two free sites beside each cell.

In the bank the groups keep 8 um clear of the column mouths and of the SRAM
corners beside them, and clear of the soft blockages. Groups between two
SRAMs stand no higher than 16 um above the south end of their column. At the
top they stand only north of the banks, beyond the rows kept clear along the
bank pin edges, and none in the channels.

Getting there took these runs, each a full layout of the level:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - spare-a
     - first groups, 24 um tiles at the top
     - top 650 cells in 59 groups, 3.0%: at the upper limit
   * - spare-b
     - top tiles 36 um, 1,200 cells a group
     - top 540 cells, 2.65%; bank groups in the columns' southern half (at
       most 20 um up): eight cells at the west column's south end 21.2 um
       from a group
   * - spare-c
     - column groups at most 16 um up
     - worst 16.6 um; one group 6 um from the inner corner of way 1 left
       three gcell edges over capacity after repair timing and one after
       power recovery
   * - spare-d
     - mouth keep-out 8 um, over the SRAM corners too
     - bank global route clear at every step; the top's metal ECO route
       left three end-of-line violations between a rewired AND2's output and
       its neighbour's tied input
   * - spare-e
     - cells placed FIRM with two free sites beside each
     - the bank's victim select ECO stopped: repair had rebuilt logic
       across the module's border (one edge over capacity at the inner
       corner too)
   * - spare-f to spare-h
     - victim select port nets kept from repair; corner blockages 5.7 um
       tall
     - bank clear at every step, ECO of the bank and of the top clean; the
       top left one edge 3.4 to 4 um above bank 2's pin edge after repair
   * - spare-i
     - top rows kept clear 3.24 um from the bank pin edges, in place of
       2.16
     - the edge cleared, but the removed rails' ends changed the supply
       pins of the top's LEF
   * - spare-j
     - top groups added where a cell is beyond 16 um
     - 595 cells (2.90%), and one repair buffer still 21.0 um away
   * - spare-k
     - 2.16 um of rows removed as before and a soft blockage over the next
       1.08 um; 18 um again
     - both levels clear at every step, both LEFs as in release 1.1

Before and after
----------------

Setup and hold are the flow's own figures at the slow corner after detailed
placement (placed), after global routing and at the end; the sign-off
figures are in ``signoff.csv``. Edges over are the global router's gcell
edges over capacity after the first route, the repair of design, the repair
of timing and power recovery.

.. list-table:: Bank, placement seed 2
   :header-rows: 1

   * - Figure
     - rel11-a
     - spare-k
   * - placed setup, ps
     - +23.5
     - +62.6
   * - hold buffers after the tree
     - 459
     - 504
   * - global route setup, ps
     - +103.3
     - +91.9
   * - edges over
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - setup and hold at the end, ps
     - +118.1, +11.2
     - +115.7, +7.4
   * - SRAM loop at SS before the ECO, ps (ECO stage)
     - +137.8
     - +175.5 (after it +174.4)

.. list-table:: Top, the flow's default placement seed
   :header-rows: 1

   * - Figure
     - rel11-a
     - spare-k
   * - placed setup, ps
     - -25.4
     - -133.3
   * - global route setup, ps
     - +102.1
     - +104.5
   * - edges over
     - 0, 2, 2, 2
     - 0, 0, 0, 0
   * - setup and hold at the end, ps
     - +98.0, +13.9
     - +95.9, +13.9

The placement draw moves these figures more than the spare cells do. Over the
bank's seeds 1, 2 and 3 with the spare groups the end setup lies between
+105.9 and +115.7 ps (runs seed-s1, spare-k, seed-s3), and over seeds 1 and 3
without them (release 1.1's scripts) between +82.0 and +115.1 ps (runs
seed-n1, seed-n3). At the top the placed setup ranged from -133.3 to +29.9 ps
over four draws and layouts of the same RTL (runs top-nospare, -118.2 ps
without spare groups, top-seed2, top-seed3, spare-k), and the end setup from
+50.1 to +110.9 ps. No change beyond those spreads was seen.

Clock figures
-------------

From ``make clock-figures`` on the final layouts, at SS (min, mean, max and
skew over the registers, ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - rel11-a
     - spare-k
   * - bank registers
     - 188.6, 196.2, 202.2; 13.6
     - 183.8, 194.7, 205.5; 21.7
   * - top registers on ``clk``
     - 375.6, 382.1, 387.9; 12.3
     - 352.2, 365.5, 371.3; 19.1
   * - top registers on ``reg_clk``
     - 297.4, 298.2, 300.0 (48)
     - 285.3, 286.2, 287.3 (78)
   * - top flop to bank register, worst
     - 24.3 (FF 17.9)
     - 16.8 (FF 18.5)

The bank's register skew rose beyond its spread between draws without the
groups (13.6, 17.4 and 16.7 ps at seeds 2, 1 and 3; with them 21.9, 19.5 and
31.8). The extremes are logic registers, not spare flops: the earliest are
victim and issue registers at the mouth of the east column (183.5 ps), the
latest the pseudo-LRU bits of group 6 beside the corner of way 3 (205.5 ps),
while the 28 spare flops lie between 186.0 and 203.0 ps. So the spare
flops do not set the skew themselves; the groups, held FIRM with free sites
beside them, move the logic around them, and with it the tree's clusters.

``make clock-trace`` (``scripts/clock_trace.tcl``, the base bank at SS) shows
which part of the tree makes the difference. On the release 1.1 bank (run
rel11-a) the root buffer stands at (38.3, 45.4) um with two branches; the
earliest sinks, 32 update registers on one leaf buffer, see 188.5 ps, and the
latest, the pseudo-LRU bits of group 7 behind their clock gate and its
buffer, 202.1 ps (skew 13.6). On the base bank with the spare groups (run
rel-c, the layout of base-b) the root stands at (51.4, 43.5) with three
branches; the earliest sinks, 30 victim and issue registers on one leaf
buffer, see 183.5 ps (5.0 earlier), and the latest four leaves are all
pseudo-LRU groups behind their clock gates, 201.5 to 205.5 ps (3.4 later;
skew 21.9 on the base, 21.7 on the ECO bank). Both ends hang five buffers
below the port, as before. The late end rose because the gate of group 6,
at (80.2, 43.5), hangs below a buffer beside it that a fourth-level buffer
at (37.7, 45.1) drives, a 42 um hop from 111.0 to 149.7 ps; in release 1.1
the buffer above group 7's gate was driven from 9 um away (102.4 to
139.5 ps). A gated branch adds its clock gate and a buffer below a
leaf of the tree and is balanced against the free leaves only coarsely, so
where the builder's clusters fall decides the late end. The spare groups
moved those clusters; no single leaf is wrong, and the bank's registers
have no skew limit of their own beyond the budget below. At the
top the skew moved
between 17.2 and 28.0 ps over the draws of the new RTL, without the groups
20.7. The budget that the skew feeds, 30 ps from a top flop to a bank
register across a bank pin, is met with more margin than in release 1.1.
``reg_clk`` has 30 more sinks: the 29 write data registers that the base now
keeps and the spare flop.

Global routing margin
---------------------

The bank's placement seed stays 2. At the other two seeds the base bank with
its spare groups routes globally with no edge over capacity at any step
(runs seed-s1 and seed-s3); without the groups, on release 1.1's scripts,
seed 1 had one edge and seed 3 up to 47 after repair (runs seed-n1 and
seed-n3). The top's placement seed is the flow's default. At seeds 2 and 3
the final top routes with no edge over capacity at any step either (runs
top-fseed2 and top-fseed3, end setup +94.5 and +43.0 ps by the flow's
report); with the earlier top scripts seed 2 had two edges after each
repair (run top-seed2).

Outline and pins
----------------

The bank's LEF view is byte for byte that of release 1.1. The top's LEF
matches release 1.1's in outline and in all 300 pins, each with its shape
and place (``scripts/compare_lef.tcl``: ``LEF MATCH: sf_top, size 410.994 BY
205.62, 300 pins``); only the order of the pins in the file differs.

Not checked
-----------

The spare cells are not simulated, since their outputs are open and their
flops shift only a tied-low bit; the scan shift run goes through the spare
flops in every chain. No ECO beyond the counter freeze was tried on them.

Weaknesses
----------

- The spare check allows 22 um from a logic cell to a group, where the plan
  asks for about 20 um: repair's slew buffers land up to 21.4 um from a group
  at the top, where no logic stood when the groups were placed.
- The bank's register skew rose from 13.6 to 21.9 ps at SS with the groups,
  beyond the spread between placement draws; it is traced above to where the
  tree's clusters fall, and is not bounded by a limit of the bank's own.
- The spare gates are not simulated, and no change beyond the counter freeze
  was made with them.
