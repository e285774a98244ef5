512-set derivative: both levels
===============================

The 512-set derivative (``sf_bank_512`` and ``sf_top_512``) doubles the sets
of each bank and keeps everything else of the product. This record gathers
its first synthesis, the floorplans of both levels and the figures of run
d512-a, a build of both levels from the committed files with the project's
checks and a sign-off run of each level. The bank's own runs are in the
512-set bank layout record, the top's in the derivative top layout record.
The SRAM has a typical view only, so every slack through it is an estimate.

Run d512-a
----------

Run d512-a is a clean clone of commit 6768d2a with an empty build folder
(``make route-bank-512 views-bank-512 route-top-512`` at four threads, 3 min
20 s), then ``make flat-timing-512 clock-figures-512 target-checks-512
spare-checks-512 scan-shift-512 four-state-512``. Its first clock figures
showed the skew from a top flop to a bank register at 54.3 ps at SS, because
the top set its registers one bank insertion delay (235 ps, taken from an
earlier bank) behind the bank pins, where the final bank's registers take
the clock 192.7 ps after its pin. With 193 ps (commit 3dce5a0) the top was
routed again in the same build, and every figure below is of that top.

.. list-table::
   :header-rows: 1

   * - Figure
     - First top (235 ps)
     - Final top (193 ps)
   * - top flop to bank register, SS / FF
     - 54.3 / 31.6 ps
     - 18.1 / 17.0 ps
   * - bank registers minus top registers, SS
     - -38.6 ps
     - -5.9 ps
   * - flat func setup / hold at SS
     - +49.2 / +14.2 ps
     - +29.5 / +37.0 ps
   * - flat func setup / hold at FF
     - +237.7 / +8.0 ps
     - +225.1 / +13.9 ps

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis (RTL of 3d71ffe)
   * - bank cells
     - about 18,000
     - 16,541, of them 4,414 registers, 4.4% SLVT
   * - bank cell area
     - about 3,600 um2
     - 2,552 um2 (2,875.1 um2 with the flops at their scan twin's area)
   * - top cells
     - 15,000 (the product's setting)
     - 11,002, the product's top 10,969

The bank came out 8% under the estimate in cells and 20% in area, because
the second half adds a loop and a pseudo-LRU array but no queue, and the
queues are most of the product's bank. The function was neither cut nor
padded. Both levels lie far under sign-off's size bar (1.5 times the
``cells`` setting: 54,000 for the bank, 45,000 for the top).

Floorplans
----------

The bank's outline comes from the first synthesis at 54% with the eight
SRAMs counted as placed area: 2,875.1 um2 of cells and 3,000.5 um2 of SRAMs
need 10,880.7 um2 of core. The row of eight SRAMs with four 12 um columns
and two 14 um sides is 147.5 um wide. At the plan's 84 um the core would be
48% used, so the height falls one M8 feed pitch to 74.4 um (74.4 + 12 um is
nine pitches of 9.6 um), and the outline is 149.256 x 74.4 um (11,104.6 um2,
goal 13,000). Each half's four SRAMs stand as two mirrored pairs around its
two columns, and each way's read logic is held in the column that its SRAM
faces, so each half's loop stays in its own columns.

The top holds two rows of four banks at the product's 12 um channels, under
the product's 42.66 um strip, all interfaces on the north edge in the L2
controller's order. On the 74.4 um bank that gives 632.988 x 205.62 um
(130,155 um2, goal 150,000), 3.08:1 where the plan expected 2.8:1 on an
84 um bank. The clock enters at the south edge's centre, runs up the middle
channel and splits into one H a row, so every arm to a bank pin is 241.8 um;
the product's balance of the bank pins follows the tree, and a chain puts the
top's registers one bank insertion delay behind the bank pins. The grid has
M8 pairs over the banks on their feed points, an inner strap of each net in
every gap over a bank row, and M9 straps.

Figures of run d512-a
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - SRAM loop at SS, to the half's own update unit, lower / upper
     - +70.5 / +85.8 ps
     -
   * - worst path from the SRAMs at SS, lower / upper (into the shared
       victim buffer)
     - +49.3 / +49.2 ps
     -
   * - clock at SS, registers min / mean / max (skew)
     - 187.1 / 192.7 / 198.6 ps (11.5)
     - 364.9 / 377.9 / 383.7 ps (18.8); bank pins 12.9 ps apart
   * - clock at FF, registers (skew)
     - 110.0 / 114.4 / 120.1 ps (10.1)
     - 229.6 / 236.3 / 241.2 ps (11.5); bank pins 10.3 ps apart
   * - SRAM clocks at SS, min / mean / max
     - 157.1 / 187.1 / 194.0 ps
     -
   * - hold buffers
     - 628
     - 1,259
   * - spare cells
     - 506 in 46 groups, 2.65% of 19,128 placed cells, worst 17.8 um
     - 463 in 42 groups, 2.19% of 21,167 placed cells, worst 19.8 um
   * - scan chains
     - two of 2,230 flops
     - three of 830 flops on ``clk``, one of 78 on ``reg_clk``; 20 chains
       shifted through in all
   * - floorplan and scan targets
     - 11 of 11 passed
     - 13 of 13 passed

Scan shift passed through all 20 chains of the final netlists, the
four-state run passed on the derivative's RTL (1,913 core and 476 register
cycles with no control output unknown), and the outline check passed on the
bank's view and final layout.

The SRAM loop figures come from a timing session on the bank's final layout
with its extracted wires at SS and the flat timing's 10% derate on the SRAM,
taking the worst path from each half's SRAM clocks to any register of that
half's update unit, and to any register at all. The shared victim buffer's
compare is the worst SRAM-launched path in both halves, one select level
deeper than the product's.

Sign-off of the bank
--------------------

``signoff run signoff/sf_bank_512.toml`` on run d512-a's bank passed 27
checks and failed two: mutants (25 of 30 caught over all modules, 85%
needed; 20 of 20 in control logic) and record (no row of the level in
``runs/signoff.csv`` yet, since no run has been recorded).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 129 s
   PASS  ir           2 of 2 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1103 s
   FAIL  mutants      1 of 2 items passed, 1242 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL sf_bank_512 (not signed off): 27 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup / hold at SS
     - +43.1 / +37.4 ps
     - +7,543.1 / +37.4 ps
   * - setup / hold at FF
     - +242.0 / +14.3 ps
     - +7,742.0 / +14.3 ps

TNS is 0 in every mode and corner. The IR drop is 0.32% (2.27 mV) of the
bank's 1% share, the power 49.3 mW (46.6 mW of it in the eight SRAMs, as sign-off
counts them), DRC 0 and no router violation, 19,128
placed cells and 16,541 synthesized cells. The five surviving mutants each
got a case in bank 0 of the ``halves`` run (commit 0dac414), after which
sign-off's mutant check alone (``--only mutants``) caught 30 of 30 over all
modules and 20 of 20 in control logic; the Centaury-SF verification
document, section The 512-set derivative, pairs each survivor with its case.
Run d512-b, a clean clone of commit 55898ec built the same way, then signed
off the bank whole with ``--record`` (20 min at seven jobs):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1199 s
   SIGNOFF PASS sf_bank_512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of run d512-a, since the layout did not change, and
its rows stand in ``runs/signoff.csv``.

Sign-off of the top
-------------------

``signoff run signoff/sf_top_512.toml`` on run d512-a's top (the bank of
d512-a as its macro) took 41 minutes at eight jobs and passed 28 checks,
among them slack (36 of 36, the bank timed by its Liberty views), electrical,
clocks, power, grid, IR, routing, DRC, gatesim, equiv, lvs, coverage and
mutants (two survivors, both in a pseudo-LRU array and seen only while
``test_mode`` holds its clock gates open). The IR drop is 1.56% on VDD
(10.9 mV) and 1.22% on VSS of the top's 2% share. It failed two checks, as
it had to in that build: levels, because the bank's report of the same build
said FAIL on its mutants then, and record, since no row of the top was
recorded.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 2130 s
   PASS  drc          3 of 3 items passed, 2486 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL sf_top_512 (not signed off): 28 passed; failed: levels, record

The recorded run d512-b (a clean clone of 55898ec, the same layouts) then
signed off the top on its passing bank, 56 minutes at twelve jobs beside
other runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1986 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sf_top_512: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its setup slack is +24.6 ps at SS with the bank timed by its views (flat
+29.5 ps), hold +13.9 ps, power 401.6 mW against the plan's 414 mW, and its
figures stand in ``runs/signoff.csv``.

What failed or went unchecked
-----------------------------

* Release 1.4 has not been built. The derivative's hand-off views (``make handoff`` for its levels)
  are not written yet, and ``views/`` holds the product's only.
* The first top of run d512-a missed the skew budget (54.3 ps at SS), because
  the insertion delay that the top's registers follow had been taken from an
  earlier bank. The value is a setting, so a later change to the bank's tree
  must set it again.
* Routing ran at the pinned seed only on both levels.
* A fill that follows a back-invalidated miss of its line can make the
  reference model count a parity error that the RTL ignores, as a bench case
  showed while it was written. The case was reordered, and the model's rule
  for such fills was not changed.
* The bank's count-saturation case sends a ninth lookup to a region that the
  L2's own rules would never send, to test the saturation that the
  specification states without condition.
