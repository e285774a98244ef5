Bank global routing: strap via pads and scan order
==================================================

Runs scan-a and grt-n to grt-y, on 2026-12-21, in worktrees of cd45f97 with
the changes named in the table. Each stops after global routing and its
repair (``5_1_grt``), at four threads. Run closure-a is the baseline. The
clean sign-off runs closure-b and closure-d then found two faults in the
merged GDS, recorded at the end.

The bank's global route of closure-a ended with one gcell edge over the
router's adjusted capacity, by one track, 6 um above the inner top corner of
``way1``. Two things fed that band. Most of the bank's hold buffers stood on
shift paths, and the M2 to M5 via stacks at every M5 strap took more of the
horizontal tracks than they need.

Hold buffers on shift paths
---------------------------

Run scan-a printed the hold slack at every scan flop's ``SI`` after the
clock tree and before repair, with the clock leaf of the flop and of its
chain neighbour:

.. list-table::
   :header-rows: 1

   * - Link
     - Count
     - Median slack at FF
     - Under the 15 ps margin
     - Negative
   * - both flops on one leaf
     - 1,127
     - 18.9 ps
     - 32
     - 0
   * - flops on two leaves
     - 2,426
     - 7.5 ps
     - 2,295
     - 172

A link between two leaves carries the skew between them, so nearly each
one took a hold buffer. The chains were ordered along bands of placement,
and 2,426 of their 3,553 links changed leaf.

``flow/scripts/scan_reorder.tcl`` now runs after the tree, ahead of the
repair, in the bank only (``SCAN_REORDER``). Each chain keeps its flops, its
ends and its length, and its flops are regrouped by leaf, the leaves in the
order that the chain first reached them. Inside a leaf the order is nearest
neighbour, shortened by segment reversal. The chains then change leaf 270
times, and the repair after the tree adds 483 hold buffers instead of 2,609.
The shift wiring grows from 5,303 um to 7,860 um. At the top, repair before
the tree buffers the longer links between flops, so the chains there stay
as stitched, and the top's global route ended without overflow anyway.

.. code-block:: text

   Scan chain 0: 1778 flops on 159 clock leaves
   Scan links between clock leaves: 2420 before, 270 after
   Scan links' length from flop to flop: 5303 um before, 7860 um after
   [INFO RSZ-0032] Inserted 483 hold buffers.

Alone, this did not end global routing without overflow (grt-n). Each run
left between one and four edges over, always horizontal and at the same few
gcell columns.

Via stacks at the M5 straps
---------------------------

Those columns are the M5 straps. Each strap drops a via stack to every M2
rail of its net, and the stack's M3 and M4 pads sat off the routing tracks.
A horizontal M4 wire has to pass every strap, so the pads cut the
horizontal capacity in the crowded band above the SRAM row. The stack now
keeps its M3 and M4 pads on the tracks (``add_pdn_connect -ongrid {M3 M4}``
in ``flow/scripts/bank_pdn.tcl``). The router then gets 2% more M3 and 4%
more M4 capacity on the same floorplan:

.. code-block:: text

   closure-a   M3   198899   58509   29.42%
               M4   152001   45583   29.99%   1 / 0 / 1
   grt-w       M3   202769   57744   28.48%
               M4   157678   45653   28.95%   0 / 0 / 0

Other trials
------------

Every run below is one placement draw, and the count moves by a few edges
from one draw to the next. Columns give the edges over the adjusted
capacity after the first route, after repair design, after repair timing and
at the end. Hold buffers are those of the repair after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Change, over closure-a
     - Hold buffers
     - Edges over
   * - closure-a
     -
     - 2,609
     - 1, 1, 1, 1
   * - grt-n
     - scan order by leaf
     - 491
     - 1, 1, 3, 4
   * - grt-o
     - grt-n, die 82.728 x 84 um (aspect 1.0, sides 11.4 um), which gives the
       band above the SRAMs 40 um
     - 514
     - 1, 8, 5, 1
   * - grt-p
     - grt-o, columns 13 um, sides 10.4 um
     - 479
     - 2, 1, 13, 6
   * - grt-q
     - grt-n, placement aimed at 0.9 of the routing capacity
     - 470
     - 1, 1, 2, 1
   * - grt-r
     - grt-p, as grt-q
     - 476
     - 4, 7, 10, 3
   * - grt-s
     - grt-n, hard placement blockages over the inner top corners
     - 487
     - 4, 1, 3, 0
   * - grt-t
     - grt-n, M5 strap pitch doubled to 5.952 um
     - 478
     - 3, 3, 2, 2
   * - grt-u
     - grt-p, as grt-t
     - 483
     - 3, 3, 2, 2
   * - grt-v
     - via pads on the tracks, chains as stitched
     - 2,535
     - 0, 0, 0, 0
   * - grt-w
     - via pads on the tracks and scan order by leaf
     - 483
     - 0, 0, 0, 0
   * - grt-x
     - grt-w, placement seed 1
     - 538
     - 2, 0, 0, 0
   * - grt-y
     - grt-w, the platform's 25% reserve instead of 15%
     - 483
     - 4, 3, 2, 2

The taller die matched the plan's 40 um band and left more setup slack
after the tree (+116 ps in grt-o against +66 ps in grt-n), but moved the overflow into the column mouths and would have changed the top's
floorplan, so it was not kept. The doubled strap pitch and the hard corner
blockage moved the edges without clearing them. Both kept changes clear
global routing on their own (grt-v and grt-w), and the seed 1 draw of grt-w
ends clear too. The 15% reserve and seed 2 of the bank layout record stay,
since the platform's 25% still leaves two edges (grt-y).

Via cells in the top's GDS
--------------------------

The first clean sign-off on these layouts (run closure-b, commit 2081527)
passed the bank and failed the top's lvs check with one short:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 462 s
           fail shorts: 1 shorts: VDD to VSS to _00065_ to _00405_ (the database has no metal on M4 at 207.036 153.600 um)

The point is an M2 to M5 stack of the top's own grid in the channel beside
bank 2. The flow writes each DEF via as a GDS cell named after the via
alone, and with its pads on the tracks the bank's ``VIA45_1_2_58_58`` has an
M4 pad of 0.120 x 0.096 um where the top's via of that name has
0.104 x 0.024 um. The top's GDS merge joined the two cells, so every such via
of the top drew the bank's taller pad as well. The bank's GDS, base and ECO,
is now written through ``scripts/gds_prefix_vias.py``, which renames its 11
via cells to ``sf_bank_VIA_*``. Run lvs-a took the layouts of 2081527 in a
worktree, renamed the bank's via cells with the script by hand, merged the
top's GDS again and ran the lvs check alone on both levels: 7 of 7 items
passed on the top (292 s) and 7 of 7 on the bank.

SRAM supply vias in the top's GDS
---------------------------------

The next clean sign-off (run closure-d, commit 1b48cb5) passed the bank and
the top's lvs check, and failed the top's drc check on one rule, all inside
the banks' SRAM rows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3584 s
           fail rule/M4.W.3: 1586 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (230.78, 102.89) in sf_top, ...

Before the rail stacks had vias of their own, the grid's via on an SRAM's M4
supply pin was the rail stack's ``VIA45_1_2_58_58``, with a 24 nm pad. Now
the SRAM connection gets a via of its own, whose M4 pad fills the pin's whole
height of 96 nm. In the bank's check the SRAM stands as its LEF pins, and
the pad merges with the pin. In the top's GDS the SRAM inside the bank is
an empty cell, so the pad stands alone and its 96 nm edges break the rule.
``flow/scripts/sram_vias.tcl`` now runs after the grid and replaces those
1,320 vias by a copy whose M4 pad is as high as its cuts (0.120 x 0.024 um).
The rail stacks keep their pads on the tracks. The change moved the
placement draw, and the bank's global route of the new layout again ends
with no edge over capacity at every step (run grt-z, a worktree of 1b48cb5
with the change).
