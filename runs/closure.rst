Closure: one clean sign-off of both levels
==========================================

Run closure-a is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit adf0ee1, with ``build/`` an empty folder, on 2026-12-20. It
built every level from the committed files to GDS at four threads, ran the
sign-off command on the bank and then on the top (both modes, every corner),
and then flat timing, the clock figures, the target checks with the outline
check, the scan shift simulation and the four-state simulation. It ended with
SIGNOFF PASS on both levels and every project check passing, in 1 h 25 min.
The RTL was the frozen RTL. The fixes that this run rests on are recorded in
the bank layout, top layout and clock figure records, and in the commits of
the SRAM clock buffers and the bank's setup margin.

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Time
   * - bank: synthesis, layout to GDS and views
     - 23:24:45
     - 2 min
   * - bank: sign-off run
     - 23:26:43
     - 18 min
   * - top: synthesis and layout to GDS
     - 23:44:29
     - 2 min
   * - top: sign-off run
     - 23:46:00
     - 63 min
   * - project checks
     - 00:49:03
     - 1 min

Sign-off figures
----------------

Slack is in ps, from the sign-off reports (``report.json``). Every TNS is 0,
since no corner of either mode has a negative slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - sf_bank
     - sf_top
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - func, setup and hold at SS
     - +129.0, +26.9
     - +121.2, +36.9
   * - func, setup and hold at FF
     - +311.8, +12.7
     - +311.1, +13.5
   * - shift, setup and hold at SS
     - +7,573.0, +26.9
     - +7,484.1, +36.9
   * - shift, setup and hold at FF
     - +7,755.8, +12.7
     - +7,694.7, +13.5
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.35% (2.43 mV)
     - 1.88% (13.15 mV), 2.23% with the bank's
   * - die
     - 93.744 x 74.4 um, 6,974.6 um2 (goal at most 7,040)
     - 410.994 x 205.62 um, 84,508.6 um2 (goal at most 85,200)
   * - placed cells, utilization
     - 15,573, 60.0%
     - 19,478, 69.9%
   * - power
     - 23.9 mW
     - 196.0 mW
   * - coverage, mutants
     - 100% and 100%, 90% and 90%
     - 100% and 100%, 90% and 95%

Flat timing across both levels (``make flat-timing``): func at SS +119.4 ps
setup and +26.9 ps hold, at FF +311.8 ps and +12.5 ps; shift at SS +7,462.6
and +26.9 ps, at FF +7,695.6 and +12.5 ps. The scan shift passes all 20
chains, and the target checks pass on both layouts (SLVT 6.8% of the bank's
cells and 7.4% of the top's).

Clock insertion delay and skew
------------------------------

From ``make clock-figures`` in this run, in ps, each arrival midway between
the early and the late one, minimum, mean and maximum over the sinks:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - bank alone, 3,555 registers
     - 194.1, 200.1, 206.6 (skew 12.5)
     - 113.1, 117.8, 122.8 (skew 9.6)
   * - bank alone, 4 SRAMs
     - 199.9, 202.4, 204.8
     - 118.0, 121.3, 124.2
   * - top, 2,438 registers on ``clk``
     - 386.5, 396.1, 400.5 (skew 14.0)
     - 230.1, 236.2, 239.1 (skew 9.0)
   * - top, 8 bank clock pins
     - 190.3, 201.5, 216.3
     - 113.3, 121.9, 134.1
   * - top, 48 registers on ``reg_clk``
     - 293.3, 294.1, 295.9 (skew 2.6)
     - 184.4, 184.9, 187.5 (skew 3.2)
   * - flat, all 30,878 registers on ``clk``
     - 375.2, 392.9, 414.1 (skew 38.9)
     - 222.5, 235.8, 253.1 (skew 30.7)
   * - flat, top flop to bank register across a bank pin
     - worst 22.5 (budget 30)
     - worst 19.3 (budget 30)

Defects of the first pass
-------------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - freeze-d and freeze-e
     - closure-a
   * - bank shapes outside the outline, view and final DEF
     - 77 and 1,704 (rails 9 to 23 nm below the die)
     - 0 and 0
   * - bank global routing, edges over capacity at the end
     - 20
     - 1, with free tracks
   * - top global routing, edges over capacity at the end
     - 2
     - 0
   * - crossing entry for the register port's scan output
     - source ``"*"``
     - removed; 356 crossings, none excused by it
   * - skew from a top flop to a bank register
     - 47.2 ps SS, 32.7 ps FF
     - 22.5 ps SS, 19.3 ps FF

The bank's global route still ends with one gcell edge over the router's
adjusted capacity, by one track, with free tracks on it, 6 um above the
inner top corner of way 1 (``congestion.rpt``, horizontal, capacity 17,
usage 17, among the nets of the local queue's clock gates and the parity
trees). Detailed routing was clean. The lift of the SRAM row, the screens at
the column mouths and the routing reserve took it from 20 edges to one, and
the fixes tried after them in the bank layout record did not clear it. It is
open. A count of the cells within 3 um of the edge points at the next fix: 34
of them are BUFx2 hold buffers, and 32 of those drive a scan flop's ``SI``.
The bank holds 2,763 hold buffers in all, and 2,522 of them lie on a way
that ends at a scan flop's ``SI``, the scan path between neighbouring flops, so a chain order that keeps each flop's neighbour
on its own clock leaf, or a hold margin for the shift paths of their own,
would free that corner. A diagnostic run (diag-a, in a worktree of adf0ee1,
not kept) held ``scan_en`` at 0 for the repair after the tree, so that no
scan path got hold buffers, and its global route ended with no edge over
capacity. Such a layout would fail hold in shift mode, so it only confirms
the cause.

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (36.5, 43.3) (38.8, 45.6) um: 113% of what detailed routing can fill; 0.9% of the die is above 100%.
   SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before this run, run int-a built the same commit's layouts and project checks
in a worktree (no sign-off runs), and gave the same DEF of the bank. The
sign-off figures above are in ``runs/signoff.csv`` under ``sf_bank`` and
``sf_top``.

Release 1.1: the clean sign-off repeated
----------------------------------------

The bank's routing fixes (bank routing record) changed its layout, so the
clean sign-off was repeated. Runs closure-b (2081527) and closure-d
(1b48cb5) each failed one check of the top on the merged GDS, whose causes
are in that record. Run record-e (851335a) then built the layouts, the
hand-off views and the project checks from a clean checkout and wrote
``runs/signoff.csv``, and run release-b is one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of e746244 with an empty
``build/``. Its bank, ECO bank and top DEF files are byte for byte those of
record-e.

.. list-table::
   :header-rows: 1

   * - Figure
     - sf_bank (ECO)
     - sf_top (ECO)
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - func, setup and hold at SS
     - +135.8, +30.0
     - +99.2, +37.7
   * - func, setup and hold at FF
     - +321.1, +11.2
     - +296.9, +13.7
   * - shift, setup and hold at SS
     - +7,583.8, +30.0
     - +7,449.2, +37.7
   * - shift, setup and hold at FF
     - +7,765.1, +11.2
     - +7,681.9, +13.7
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.35% (2.43 mV)
     - 1.89% (13.21 mV), 2.24% with the bank's
   * - die
     - 93.744 x 74.4 um, 6,974.6 um2 (goal at most 7,040)
     - 410.994 x 205.62 um, 84,508.6 um2 (goal at most 85,200)
   * - placed cells, utilization
     - 13,326, 57.4%
     - 21,033, 70.0%
   * - power
     - 24.0 mW
     - 197.3 mW
   * - coverage, mutants
     - 100% and 100%, 100% and 100%
     - 100% and 100%, 100% and 100%

Slack is in ps from the sign-off reports, and every TNS is 0. The run took
1 h 22 min: the bank's layout and ECO 2 min, the top's layout and the
hand-off views 2 min, the bank's sign-off 18 min, the top's 58 min and the
project checks 1 min.

Global routing now ends with no gcell edge over capacity on both levels. The
bank has none at any step. The top's first route has none, the repair of
design leaves two, by one track each with free tracks, 4 to 4.6 um above
bank 2's pin edge, and the repair of timing's reroute clears them:

.. code-block:: text

   bank: [INFO GRT-9011] Tightest area (36.5, 43.3) (38.8, 45.6) um: 113% of what detailed routing can fill; 0.8% of the die is above 100%.
   top:  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   top:  [WARNING GRT-1279] This global route stored no congestion markers. ...

Flat timing across both levels: func at SS +100.5 ps setup and +34.9 ps
hold, at FF +292.3 ps and +11.2 ps; shift at SS +7,434.5 and +34.9 ps, at FF
+7,683.8 and +11.2 ps. The scan shift passes all 20 chains, the four-state
run passes, and the target checks pass on both layouts (SLVT 6.2% of the
bank's cells and 10.5% of the top's).

Clock figures, in ps as above:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - bank alone, 3,555 registers
     - 188.6, 196.2, 202.2 (skew 13.6)
     - 110.2, 115.4, 120.8 (skew 10.7)
   * - bank alone, 4 SRAMs
     - 197.3, 199.7, 204.1
     - 113.8, 117.6, 121.5
   * - top, 2,438 registers on ``clk``
     - 375.6, 382.1, 387.9 (skew 12.3)
     - 223.9, 229.3, 235.1 (skew 11.1)
   * - top, 8 bank clock pins
     - 182.8, 195.1, 205.8
     - 109.5, 118.2, 124.4
   * - top, 48 registers on ``reg_clk``
     - 297.4, 298.2, 300.0 (skew 2.7)
     - 186.5, 187.0, 190.2 (skew 3.7)
   * - flat, all 30,878 registers on ``clk``
     - 361.3, 381.1, 397.6 (skew 36.3)
     - 215.3, 229.1, 240.7 (skew 25.4)
   * - flat, top flop to bank register across a bank pin
     - worst 24.3 (budget 30)
     - worst 17.9 (budget 30)

What stays as it was: the 15% routing reserve and placement seed 2 of the
bank (with the platform's 25% the bank still leaves two edges, run grt-y),
and the top's global route still passes through two edges over capacity
before its last repair. The scan order by leaf lengthens each bank's shift
wiring by about 2.6 mm. The ECO's synthesis keeps a 350 ps margin on the
SRAM loop, sign-off's frozen check does not count removed fillers, the
Liberty views leave out the ``-through`` and ``-to`` exceptions, and a GDS's
SHA-256 differs from build to build (ECO record). The round-robin and
victim-walk checks of the bench hold the design to the Centaury-SF
specification where the interface specification leaves the order free
(verification plan).
