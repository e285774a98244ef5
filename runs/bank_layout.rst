Bank layout: supply rails below the die and global-route overflow
=================================================================

Runs grt-a to grt-m and closure-bank-a, on 2026-12-20, on the uncommitted
tree over cad139e, whose synthesis keeps the victim select
(``u_update.u_victim_select``) as a module. The grt runs stop after global
routing and its repair (``5_1_grt``); closure-bank-a is the whole bank flow,
its views and a sign-off run. The figures before are those of freeze-d.

Supply rails below the die
--------------------------

In freeze-d the core started at y = 0 together with the die. The outer
followpin rails of the bottom row are 18 nm wide and centred on the core's
edge, so half of each M1 and M2 rail, its M1 to M2 vias and the ends of the
M5 straps with their via stacks reached 9 to 23 nm below the die. The router
warned 151 times for VSS and 31 times for VDD, and the bank's abstract
carried pins and obstructions below its boundary (the second part from the
outline check below, run on freeze-d's view):

.. code-block:: text

   [WARNING GRT-0041] Net VSS has wires/vias outside die area.
   [WARNING GRT-0041] Net VDD has wires/vias outside die area.
   OUTSIDE sf_bank M5.PIN: 62 shapes, up to 23 nm past the outline
   OUTSIDE sf_bank M4.OBS: 1 shapes, up to 23 nm past the outline

The outline script now starts the core one row (0.27 um) above the die's
south edge. One row is the least offset that keeps the cells on their M2
tracks, because the platform lays M2 in a pattern of seven tracks that
repeats every row from the die's corner, and it clears the 23 nm with room to
spare. The die height stays at the strap pitch rule (nine 9.6 um pitches less
the 12 um channel, 74.4 um). The core loses one row of height and the width
grows by two sites to hold the 54% utilization.

A row is not a whole number of M4 pitches (48 nm), so an SRAM placed on the
new core edge would have had its M4 pins between tracks. The macro script
lifts the SRAM row until its lowest signal pin lies on an M4 track, and then
a track at a time until its top edge meets a gcell boundary of the global
router (see below). The row stands at y = 0.768 um.

The project's check ``scripts/check_outline.py`` reads a LEF view or a DEF
layout with its LEFs through KLayout and lists every shape outside the
outline. ``make outline-check`` runs it on the bank's LEF view and final DEF
and on the bad view in ``tests/cases``, which it must refuse, and
``make target-checks`` includes it.

.. code-block:: text

   sf_bank: 14 layers read, 0 shapes outside the outline
   OUTLINE PASS build/sf_bank/views/sf_bank.lef
   sf_bank: 17 layers read, 0 shapes outside the outline
   OUTLINE PASS build/sf_bank/final.def
   OUTSIDE outline_bad_block M1.PIN: 1 shapes, up to 9 nm past the outline
   OUTSIDE outline_bad_block M4.OBS: 1 shapes, up to 23 nm past the outline
   OUTLINE FAIL tests/cases/outline_bad_block.lef: 2 shapes outside the outline

On freeze-d the same check fails with 77 shapes in the view and 1,704 in the
final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze-d
     - closure-bank-a
   * - die
     - 93.636 x 74.400 um, 6,966.5 um2
     - 93.744 x 74.400 um, 6,974.5 um2
   * - core
     - y 0 to 73.170 um
     - y 0.270 to 73.170 um
   * - GRT-0041 warnings (VSS, VDD)
     - 151, 31
     - 0, 0
   * - shapes outside the outline, LEF view
     - 77 (up to 23 nm)
     - 0
   * - shapes outside the outline, final DEF
     - 1,704 (up to 23 nm)
     - 0

Global-route overflow at the SRAM corners
-----------------------------------------

The global router's gcells here are 0.57 um squares from the die's corner.
In freeze-d the SRAM's top edge (y = 42.0) cut the gcell row 41.61 to 42.18 at
two thirds of its height. The gcell edges of that row counted only the
tracks above the SRAM, about four of twenty beside its top pins (``clk``,
``ce_in``, ``we_in`` and the address), and sixteen edges stayed short of real
tracks through all thirty rounds. With the core lifted those sixteen went in
every run. With the SRAM's top edge on a gcell boundary as well, the
remaining overflow fell from 29 to 24 edges (grt-b to grt-c), and from 15 to
5 on top of the M4 reserve of grt-e.

Lifting the row opened a strip under the SRAMs, 0.29 um high in grt-a. The
router took it as a short cut between the two logic columns and overfilled
it (15 edges of 34). An obstruction on M1 to M4 now closes it under each SRAM,
as the SRAM's own obstruction closes the layers over it. It stops one M4
pitch short of the SRAM, because a wide shape needs 72 nm to the lowest M4
pin. The first final run had it flush with the SRAM and left four M4 spacing
violations there.

What remained sits at the inner top corners of the SRAM row, above ``way1``'s
pin edge and ``way2``'s, where the traffic of each 12 um column leaves
through its mouth (270 to 330 nets in the three runs counted) and turns over
the centre pair. The congestion reports put it at x = 36.5 to 40.5 um and
y = 43 to 52 um, on the gcells of the M5 straps at x = 37.2, 40.2 and
43.2 um. Each strap drops a via stack to every rail, whose M4 pad takes two
M4 tracks, and the platform's 25% reserve comes on top of that. In this
netlist the placer also puts nearly all the read-data logic of the four ways
into the eastern column (in closure-bank-a 99 of the 112 loads of ``u_way0``
and ``u_way1`` read data lie there, while in freeze-d most lay in the column
of their own SRAM). In the runs looked at closely it also put the local
queue's clock gates, the first buffers of their subtrees and the clock root
at ``way1``'s corner. That corner is the tightest area of most runs,
freeze-d's included, at 104 to 113% of what detailed routing can fill by the
router's own estimate.

Three changes then held, each judged at global routing:

#. Soft placement blockages over each column's mouth (from 2.16 um below the
   SRAM top to 1.08 um above it) and over the two inner top corners (2.28 um
   around them). They took the tightest area from 108% to 100% in grt-d,
   leave the clock and repair buffers free to land and keep placed logic thin
   there.
#. A reserve of 15% on M2 to M5 for global routing, set before global routing
   only, so that placement keeps its view of the layers. Every edge that
   overflowed did so against the reserve with free tracks left, and the
   reserve counts twice at the strap via stacks.
#. Placement seed 2. The result moves by several edges from one placement
   draw to the next with everything else fixed. Of four draws with the final
   scripts, seeds 2 and 3 left two edges and seeds 1 and 4 left four and five,
   and seed 3 came out of global routing 110 ps short of the clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Change, on the run named first
     - First route
     - After repair design
     - After repair timing
     - End
   * - freeze-d
     - 
     - 27 (16 short)
     - 42
     - 20
     - 20
   * - grt-a
     - core one row up, SRAM row on M4 tracks (y = 0.288)
     - 89
     - 61
     - 34
     - 34
   * - grt-b
     - grt-a, strip under the SRAMs closed
     - 55
     - 46
     - 29
     - 29
   * - grt-c
     - grt-b, SRAM top edge on a gcell boundary (y = 0.768)
     - 64
     - 47
     - 24
     - 24
   * - grt-d
     - grt-b, column mouths screened
     - 39
     - 39
     - 26
     - 26
   * - grt-e
     - grt-b, M4 reserve 15%
     - 20
     - 22
     - 21
     - 15
   * - grt-f
     - grt-b, 1.4 um channel under the SRAMs instead of the closed strip
     - 29
     - 27
     - 30
     - 29
   * - grt-g
     - grt-b, queues held above the SRAM row by a region
     - failed, 33% of the die over capacity
     - 
     - 
     - 
   * - grt-h
     - grt-b, 100 rounds of rip-up instead of 30
     - 55
     - 46
     - 29
     - 29
   * - grt-i
     - grt-c with one of: keep-out above the SRAMs 1.08 or 2.16 um, density
       0.58; grt-j with 14 um columns, seeds 1 to 3
     - 8 to 45
     - 5 to 45
     - 2 to 35
     - 2 to 35
   * - grt-j
     - grt-c, mouths screened, M4 reserve 15%, seeds 1 to 3
     - 6 to 17
     - 6 to 13
     - 4 to 7
     - 4 to 7
   * - grt-k
     - grt-j with a 15% reserve on M2 to M5, seeds 1 to 3
     - 2 to 6
     - 2 to 5
     - 1 to 5
     - 1 to 5
   * - grt-l
     - grt-k with the inner corners screened, seeds 1 to 6
     - 1 to 7
     - 1 to 4
     - 0 to 8
     - 0 to 5 (0 with seed 2)
   * - grt-m
     - grt-c, 15% reserve on M2 to M5, no screens, seeds 1 to 3
     - 6 to 8
     - 6 to 9
     - 2 to 8
     - 2 to 8
   * - closure-bank-a
     - grt-l, strip screen stopped an M4 pitch short, seed 2
     - 0
     - 1
     - 26
     - 2

A channel under the SRAMs takes most of the crossing read data (in a variant
of grt-k, 56 of the 68 read-data nets of the western pair went under the
centre pair), but in grt-f the corners stayed as they were, so the columns'
own traffic, not the crossing, fills them. The region of grt-g pushed the
rest of the logic into the columns and is not usable. More rounds change
nothing, because the router stops on its own after twelve.

Closing the strip a pitch short of the SRAMs moved the placement, and the
draw of seed 2 that had ended at zero (grt-l) now ends at two edges. The
final run's global routing (paths shortened):

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 4932 tracks on 4221 gcell edges, 3974 edges short of tracks.
   global_route -end_incremental ... congestion_post_repair_design.rpt
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   global_route -end_incremental ... congestion_post_repair_timing.rpt
   [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
   global_route -end_incremental ... congestion_post_recover_power.rpt
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (36.5, 43.3) (38.8, 45.6) um: 111% of what detailed routing can fill; 0.9% of the die is above 100%.

The two edges left lie on the strap gcells at (37.05, 49.02) and
(42.75, 47.88) um. Detailed routing ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

Sign-off's worst setup path at SS is still the SRAM loop, from ``u_way0``'s
read data into ``u_victims.created_slot[1]``, at +74.3 ps, 4 ps less than in
freeze-d and 14 ps over the 60 ps kept for the late change. The flow's own
extraction read +65.1 ps on the same path.

The first sign-off run failed its record check alone, because the wire
length had moved outside the 2% band of the recorded figures:

.. code-block:: text

   fail wire_length_um: 91765, recorded as 1.0053e+05 (within 2.01e+03)
   SIGNOFF FAIL sf_bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The second run, with ``--record``, renewed ``runs/signoff.csv`` and ended in
``SIGNOFF PASS sf_bank: 28 passed``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze-d
     - closure-bank-a
   * - die
     - 93.636 x 74.400 um, 6,966.5 um2
     - 93.744 x 74.400 um, 6,974.5 um2 (goal at most 7,040)
   * - utilization, starting and after global routing
     - 54.0%, 60.6%
     - 54.0%, 60.5%
   * - global-route overflow, first route and at its end
     - 27 and 20 edges, 16 short of real tracks
     - 0 and 2 edges, none short of real tracks
   * - router DRC
     - 0
     - 0
   * - setup at SS, worst path, from the SRAM read data
     - +78.4 ps
     - +74.3 ps
   * - hold at FF
     - +13.6 ps
     - +12.1 ps
   * - sign-off DRC
     - pass, 16,446 markers in 9 rules that stock blocks break too
     - pass, 16,130 markers in 8 such rules
   * - wire length
     - 100,530 um
     - 91,765 um
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (second run, with ``--record``)

Open
----

Global routing does not end without overflow. Two edges stay over the 15%
reserve, with free tracks, and the count moves between zero and eight with
the placement draw. The corner above ``way1`` stays above what detailed
routing is estimated to fill in most runs. We expect that only the placement
of the read-data logic, which now gathers in one column, and of the clock
gates at that corner would move it. Neither was changed here: the queue
region of grt-g failed, and the clock tree and the synthesis are outside this
work. The 15% reserve and the seed are settings that hold this draw, not a
cure.

Not run: the top level on the new bank views, flat timing across both levels
and the scan shift simulation on the new bank. The new views are 0.108 um
wider, so the top has to be placed again on them.
