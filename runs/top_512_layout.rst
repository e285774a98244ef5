Derivative top layout: floorplan, clock distribution and grid
=============================================================

The 512-set derivative's top, ``sf_top_512``, holds the product's top logic
and eight ``sf_bank_512`` banks. This record gives its floorplan, clock
distribution and power grid as designed, and the runs that decided them, all
at four threads. Runs top512-a to top512-f placed the top on an estimated bank
abstract before the derivative bank existed, top512-g and top512-h on the
bank's placed views (``make place-repair-top-512``), and top512-i to top512-o
took it to the routed layout on the bank's final views (``make
route-top-512``), on the bank of commit 316469b built in the same tree. The
SRAM has a typical view only and the top's own runs rest on the bank's
abstract, so every figure is an estimate. No sign-off run was made.

Floorplan
---------

The banks stand in two rows of four with all ports north, as in the product.
Every interface sits on the north edge in the L2 controller's order (snoop,
response, local, decision, back-invalidate, then the register port), LSB
first, and clocks, resets and test pins on the south edge with ``clk`` at its
centre. The top's logic lives in a strip along the north edge, and the wires
to the banks run over the upper row on M6 and M7, with repeaters in the strip
and in the 12 um channels. The south row's pins face north into the channel
between the rows.

The sizes follow from the bank's outline (149.256 x 74.4 um, from its first
synthesis) and the product's margins:

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - um
   * - column pitch
     - bank width + 12 um channel, rounded down to the M5 track of 0.048 um,
       so that the banks' pins lie on the top's tracks
     - 161.232
   * - die width
     - 3 column pitches + bank width, rounded up to the 0.054 um site
     - 632.988
   * - bank rows
     - 1.08 um band + 2 x 74.4 + 12 um channel
     - 161.88 (top of the upper row)
   * - strip
     - the product's strip, for the same logic
     - 42.66
   * - die height
     - 161.88 + 42.66 + 1.08 um band
     - 205.62

The die is 632.988 x 205.62 um, 130,155 um2 against the goal of 150,000 um2,
and 3.08:1. The plan's outline of about 640 x 225 um (2.8:1) rested on a bank
estimate of 148 x 84 um. On the bank's real height of 74.4 um a 2.8:1 outline
would need a strip of 63 um, half of it empty, and two more rows of spare
groups to reach across it, so we kept the strip the product's logic needs
(``TOP_STRIP``, with ``TOP_ASPECT`` 3.1 only as a floor). The north edge
carries 252 pins at 2.496 um, the south edge 46 at 13.632 um.

The product's bands along the banks' pin edges stay: rows within 2.16 um of a
pin edge are removed and a further 2.7 um is a soft blockage, so that the
broadcast buses keep their tracks along the pins. In the 12 um channel between
the rows that leaves 7.1 um of rows for the south row's repeaters.

The nets at the bank pins are routed on any layer. Keeping them to M6 and M7
(``set_net_routing``, runs top512-c to i) made placement price the long wires
better, but left the router 39,543 violations along the upper banks' pin edge
(run top512-i, below), and the setting was removed.

Clock distribution
------------------

The eight bank pins get a distribution of their own, matched by construction
(``top_512_clock.tcl``, before the tree builder runs). A BUFx16f at the clk pin
drives a trunk up the middle channel to a split halfway between the row
channel and the strip, 42 um to each side. In each of the two a junction
buffer on the middle channel drives two BUFx12f branch buffers, each midway
between the clk pins of two banks, so every arm from the split to a bank pin
is 240 um long (241.8 um on the bank's views). The top's registers, clock
gates and spare flops hang on a buffer of their own off the split, beside the
strip's junction, and the tree builder builds their tree on its net only.
Every buffer and net of the distribution is kept from the builder and from
repair, and its nets run on M6 and M7.

After the tree, the product's balance of the bank pins runs unchanged
(``bank_clock_balance.tcl``, which now finds its banks by ``BANK_MASTER``),
and a chain of BUFx6f ahead of the register tree's root brings the mean
arrival at the top's registers one bank insertion delay behind the mean of
the bank pins (``top_512_clock_lead.tcl``), the last cell sized to come
nearest. The insertion delay is the bank's mean register arrival at SS from
its clock figures, 235 ps (``BANK_CLOCK_INSERTION``). The bank's view states
383.7 ps in its ``max_clock_tree_path`` arc, which is its latest register,
not its mean. The estimates at this step came within 2% of extraction here,
where the product's ran 14.6% over, so the goal is 1.02 times the delay.

The bank's view also decides how the top is timed before the tree. A view of
the routed bank counts the bank's insertion delay inside its arcs, while the
top's registers are ideal, so every path into a bank reads that much too long
and every path out of it too short. From the floorplan on the bank pins take
that delay as a negative latency (``top_512_floorplan_done.tcl``), which the
clock step removes again. A view of the placed bank has no tree and states
0 ps in that arc, so runs top512-g and h were timed with ideal clocks.

On the routed layout (run top512-m, which rebuilt top512-k's layout exactly)
the tree builder found the distribution in place and built the register tree
of 2,211 pins beneath it:

.. code-block:: text

   Clock distribution: trunk at x 316.48 um, split at y 125.83, junctions at y 83.91 and 167.74, arms 241.82 to 241.87 um, 2211 register pins on clock_registers
   Bank clock pins delayed: 0
   Clock lead: registers behind the bank pins by 155.5 ps, then 239.9 ps with 5 cells, for 239.7 ps asked

The clock figures below come from the project's clock figure script run on
a copy in the build folder with the derivative's level names (the script
itself knows only the product's), on the extracted wires of both levels, in
ps, each arrival midway between the early and the late one.

.. list-table:: Clock figures of run top512-m
   :header-rows: 1

   * - Sinks
     - SS min / mean / max (skew)
     - FF min / mean / max (skew)
   * - bank alone, 4,461 registers
     - 207.7 / 235.4 / 385.6 (178.0)
     - 123.5 / 140.3 / 232.3 (108.9)
   * - top, 8 bank clock pins
     - 176.8 / 184.2 / 193.3 (16.5)
     - 120.0 / 125.6 / 132.8 (12.7)
   * - top, 2,490 registers on ``clk``
     - 402.2 / 423.3 / 436.3 (34.1)
     - 250.2 / 259.6 / 268.6 (18.3)
   * - top, 78 registers on ``reg_clk``
     - 375.4 / 377.2 / 378.8 (3.4)
     - 237.5 / 238.7 / 241.4 (3.9)
   * - flat, bank registers minus top registers (means)
     - -5.0
     - +7.4
   * - flat, top flop to bank register across a bank pin
     - worst 42.4 (budget 30), 1,260 of 118,178 paths over
     - worst 20.0 (budget 30)

.. code-block:: text

   budget flat clk SS top_flop_to_bank_register worst 42.4 limit 30.0 pins 1328 paths 118178 over 1260 FAIL
   over flat clk SS paths by bank u_bank0 3 u_bank4 336 u_bank5 528 u_bank6 187 u_bank7 206
   worst u_bank5/error_set[6]: launch u_bank5/u_upper_update.error_valid$_SDFF_PP0_/CLK, capture error_set_q[5][6]$_DFF_P_/CLK, capture minus launch 42.4 ps

The budget holds at FF and misses at SS. Two terms make the miss. The first
is the bank's own tree: alone it spreads its registers over 178 ps at SS,
with its latest register 150 ps behind the mean, where the product bank
spread 28.2 ps (run rec-d). The worst path starts at a register of the
bank's update unit that takes the edge about 21 ps before the bank's mean,
in a lower bank, and ends at one of the top's latest flops. The bank's
spread is the bank's to close. The second is ours: the
upper row's pins come 9 to 16 ps after the lower row's (188.0 to 193.3 ps
against 176.8 to 178.6 ps at SS), which puts 1,257 of the 1,260 paths over
the budget in the lower banks. The arms are matched in length to 0.1 um,
but the net from the strip's junction carries 49.9 fF of wire against the
row channel junction's 36.9 fF, from the buses that crowd the strip's foot
beside it. The estimates at the tree step see neither, so the product's
balance of the bank pins inserts nothing.

The offset between the banks and the top's registers was set in two steps.
With the product's ratio of 1.146 between estimates and extraction the
registers came 30.4 ps late against the bank registers at SS, and the worst
skew read 65.2 ps at SS and 31.8 ps at FF (run top512-j). The estimates
there had come within 2% of extraction (269.7 against 264.6 ps), so the ratio
became 1.02; at the same time the register buffer moved from the strip's
junction to the split, which took its load off the upper row's arms. In run
top512-k the offset came to -5.0 ps at SS and +7.4 ps at FF, and the worst
skew to 42.4 and 20.0 ps. A rule of twice the width and spacing on the
distribution's nets (run top512-l) left the rows as far apart, moved the
estimates against extraction so that the offset became +21.6 ps at SS, and
was taken back. A weaker cell at the lower row's junction (BUFx6f for
BUFx16f, run top512-o) brought the pins to 9.8 ps apart at SS and 5.7 ps at
FF, the lower row now 6 to 10 ps the later, but the estimates at the tree
step saw that row 29 ps late: the product's balance, at its 10 ps step,
stopped on the distribution's kept nets, and with it held off the lead
followed the estimated pins and left the top's registers 10.9 ps late, so the
worst skew rose to 46.1 ps at SS (19.2 ps at FF). It was taken back too.

Power grid
----------

The grid is the product's in kind, with inner straps of both nets
(``top_512_pdn.tcl``, ``top_512_pdn_done.tcl``):

* M8 pairs, 1.6 um wide, VDD and VSS 4.8 um apart at a 9.6 um pitch, placed
  2.4 um above each bank's outline at the feed points of the bank's own IR
  run. The bank's height plus the channel is 86.4 um, nine feed pitches, so
  one offset serves both rows; the script stops if that fails.
* M9 straps, 1.6 um at a 20 um pitch, the block's supply pins.
* Stacks from M8 down to the banks' M5 pins at every crossing, eight rows of
  cuts at a 78 nm cut pitch, and M5 straps and M2 rails over the top's own
  rows in the strip and channels.
* An inner M8 strap, 1.12 um wide with 1.04 um each side, in every gap over
  a bank row, of the net opposite the pair strap below it, fed from every M9
  strap of its net and stacked to every bank pin of its net below. Each net
  then has a strap every 4.8 um over the banks. On the bank's views that is
  14 inner VDD and 16 inner VSS straps with 6,000 stacks and 946 M9 arrays.

Sign-off draws each bank's current at the middle row of its M5 supply pins,
and the drop from there is mostly the M5 run (0.463 ohm a square, 3.86 ohm a
micron at 0.12 um) to the nearest stack, and the stack itself (about 3.5 ohm
for eight cuts on each of V5, V6 and V7). This model gives the product's
recorded 9.15 mV on VDD and 8.4 mV on VSS when about 2.8 to 3.0 mV is left
for the M8 and M9 part, so we used it for the derivative. Each bank draws
about 51 mW, 72.9 mA over its 50 VDD pins, 1.46 mA a pin, and its middle row
lies 36.72 um above its outline:

.. list-table:: Hand estimate of the top's static drop at 414 mW, mV and % of 0.7 V
   :header-rows: 1

   * - Net
     - Nearest straps from the middle row
     - Pairs only
     - With inner straps
   * - VDD
     - inner 1.68 um, pair 4.08 um, pair 5.52 um
     - 11.6 + 3.6 = 15.2 (2.17%)
     - 6.6 + 2.5 to 3.6 = 9.1 to 10.2 (1.30 to 1.46%)
   * - VSS
     - pair 0.72 um, inner 3.12 um
     - 7.0 + 3.6 = 10.6 (1.51%)
     - 5.1 + 2.5 to 3.6 = 7.6 to 8.7 (1.09 to 1.24%)

The second term is the M8 and M9 part, the product's 2.8 mV scaled by the
current along a bank row (0.49 against 0.39 mA a micron), less where the
inner straps double the M8 paths. Without inner straps VDD would miss its 2%
share. The inner VSS straps gain about 2 mV on this bank; on the estimated
bank, whose middle row fell 3.6 um from a VSS pair strap, they were what held
VSS within its share, and they keep the grid indifferent to where the bank's
rows fall.

The flow's own analysis spreads a block's current over its pin shapes rather
than drawing it at one row, so it reads far less: 0.21% on VDD and 0.24% on
VSS for the eight banks at 51 mW on the bank's views (M1 and M2 rail ends
taken off the abstract's supply pins, see below), and 0.53% and 0.54% at
424 mW with the top's cells after the tree on the estimated bank (run
top512-f). Sign-off draws the bank's current as the hand estimate does, so we
expect its figure near the hand estimate.

Spare cells and scan
--------------------

The product's tiles of 36 um with an 18 um reach cover a strip half as long
again with about the same logic, and took 672 cells in 61 groups, 4.6% of the
placed cells (run top512-a). The spare script can now seed its groups in rows
instead (``SPARE_LATTICE_ROWS``): two rows across the band from the banks'
pin edge to the die's edge, spaced so that every point lies within 20 um of a
group, and one more group for each 384 flops of the register block, counters
and router. In run top512-h that is 463 cells in 42 groups, 2.93% of the
placed cells, with no group added for cover. In the routed layout (run
top512-m) the spare check passes at 2.18% of 21,259 placed cells, and the
farthest logic cell stands 19.9 um from a group.

The top stitches its four chains as the product does: chains 16 to 18 of 830
flops each on ``clk`` and chain 19 of 78 flops on ``reg_clk``.

Runs
----

**top512-a** (estimated bank, ideal clocks). Timed ideally, the worst paths
ran out of the banks to the scan outputs (-132.3 ps at SS). With the tree's
offset applied afterwards (254 ps) the picture turned over: the worst path
went into bank 3 (-228.9 ps, ``scan_in[7]`` to ``u_bank3/scan_in[1]``, 621 um)
and the router's set bits into bank 7 read -67.7 ps, through a chain of INVx1
and INVx2 that repair had left weak because the ideal timing showed slack.

**top512-b** takes the offset into the flow from the floorplan on. The worst
path into bank 3 rose to -39.5 ps, still the scan input, now through 15 INVx6
(687 um), with its last 92 um over bank 3 unbuffered.

**top512-c** keeps the nets at the bank pins to M6 and M7. Measured on b's
placement alone that took the worst path from -39.5 to -30.2 ps; with repair
pricing the wires there, c placed at +76.3 ps at SS. Its spare groups at 48 um
tiles and a 20 um reach still took 606 cells in 55 groups.

**top512-d to f** seeded the spare groups in rows and ran the clock step. Run
d's clock step stopped because the derivative's hook did not run the
product's tree preparation, which the repair after the tree reads
(``sram_clock_nets``); the hook now sources it. Run f after the tree: +14.7 ps
setup and +35.6 ps hold at SS, +216.5 and +15.0 ps at FF, 917 hold buffers.

**top512-g** on the derivative bank's placed views, with the strip at
42.66 um. Five spare groups were added for one north pin each, 0.84 um above
the core's top, where the rows of groups ended; the rows now run to the die's
edge (top512-h).

**top512-i** took h's floorplan to routing on the bank's final views. Global
routing began 46,001 tracks over on 14,816 gcell edges and the router left
39,543 violations, all along the upper banks' pin edge:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 46001 tracks on 14816 gcell edges, 3685 edges short of tracks.
     143 at ( 485.56 165.60 ) - ( 494.38 167.01 ): more nets than tracks
   [WARNING DRT-9910] 39543 violations are left after 2 rounds; this layout does not close.

Every broadcast bus meets its four banks along that edge, and held to M6 and
M7 they had one horizontal layer for their trunks where the product's had
three. A global route of the same placement with the nets freed ended with
15 edges over against 174. **top512-j** frees them: global routing ends with
no edge over and detailed routing with no violation. Its clock figures gave
the offset and ratio above (-30.4 ps, 65.2 ps of skew at SS).

**top512-k** takes the ratio of 1.02 and the register buffer off the split,
**top512-l** tried the wide rule on the distribution's nets and was taken
back, and **top512-m** rebuilt k's layout from the committed files, with the
same clock figures to the tenth of a ps. **top512-n** is the committed
floorplan at placement.

.. code-block:: text

   Top outline: banks 149.256 x 74.400 um, strip 42.66 um, die 0 0 632.988 205.620
   Inner straps over the banks: VDD 14, VSS 16, with 6000 stacks to the banks' pins and 946 M9 arrays
   Spare cells: 463 in 42 groups
   bank u_bank7 SS top flop to bank 106.7 bank to top flop 94.5
   bank u_bank3 SS top flop to bank 180.1 bank to top flop 108.2

At placement (run h, on the same placed views) the stage 2 to 3 path from the
router at the west end of the strip to bank 7, the far east bank of the
south row, ran 609 um along the foot of the strip, down over bank 3 and along
the row channel, through 15 repeaters with at most 120 um between two of
them:

.. code-block:: text

   worst top flop into u_bank7: slack 82.2 ps, from u_router.bank_snoop_type[1]$_DFFE_PP_/QN to u_bank7/snoop_in_type[1], 17 cells, 609 um by Manhattan steps, longest step 120 um

Routed and timed flat across both levels with extracted wires (run m), the
paths at the bank pins keep, at SS, +124.5 ps into bank 7 and +111.0 ps out of
it, +152.6 and +88.0 ps at bank 3, and +77.1 ps or more at every bank in
either direction for hold at SS; at FF setup keeps +467.5 ps or more and hold
+38.1 ps or more. So stages 2 to 3 and 5 to 6 close in one cycle at the
farthest banks, and the plan's fallback is not needed.

.. list-table:: Placement runs, ps; a to f on the estimated bank with the tree's offset, g to n on the bank's placed views with ideal clocks
   :header-rows: 1

   * - Run
     - Change
     - SS setup / hold
     - FF setup / hold
     - Into / out of bank 7 at SS
     - Into / out of bank 3 at SS
     - Cells, spares
   * - top512-a
     - first placement, ideal clocks in the flow
     - -228.9 / +33.2
     - +106.0 / +13.4
     - -67.7 / +191.0
     - -228.9 / +158.9
     - 14,744, 672
   * - top512-b
     - the tree's offset in the flow
     - -39.5 / +32.6
     - +181.4 / +13.2
     - +111.3 / +100.9
     - +133.8 / +109.3
     - 14,765, 672
   * - top512-c
     - bank nets on M6 and M7
     - +76.3 / +32.3
     - +249.2 / +12.8
     - +139.4 / +175.6
     - +135.7 / +159.8
     - 14,614, 606
   * - top512-f
     - spare groups in rows
     - +73.8 / +32.2
     - +257.3 / +13.4
     - +160.0 / +108.5
     - +169.6 / +77.4
     - 14,320, 463
   * - top512-f, tree
     - distribution, register tree, lead
     - +14.7 / +35.6
     - +216.5 / +15.0
     - +79.6 / +37.1
     - +77.6 / +33.6
     - 15,259, 463
   * - top512-h
     - bank's placed views, strip 42.66 um
     - +61.9 / +30.7
     - +253.2 / +11.9
     - +82.2 / +95.4
     - +172.7 / +97.4
     - 15,799, 463
   * - top512-n
     - as committed, bank nets on any layer
     - +28.6 / +31.3
     - +201.0 / +12.2
     - +106.7 / +94.5
     - +180.1 / +108.2
     - 15,972, 463

The columns for banks 7 and 3 give paths between top flops and the bank, the
test pins apart. In run a they count the test pins too, since the report did
not yet set them apart. The worst setup at SS is a test pin's path in a, b,
f behind the tree and n (in n ``scan_out[6]``, bank 3's scan output at the
test pins' 400 ps), and a path at a bank pin in c and h. Global placement
ended at an overflow of 0.0998 in runs a to f, 0.0999 in h and 0.0989 in n,
and no run from c on had a negative TNS.

.. list-table:: Routed runs on the bank's final views, ps; setup at SS and hold at FF by the flow's final report, skew by the clock figures
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold
     - Global route, edges over at the end
     - Router violations
     - Bank registers minus top registers, SS
     - Skew top flop to bank register, SS / FF
   * - top512-i
     - h's floorplan, bank nets on M6 and M7
     - not reached
     - 174
     - 39,543
     -
     -
   * - top512-j
     - bank nets on any layer
     - +29.1 / +14.2
     - 0
     - 0
     - -30.4
     - 65.2 / 31.8
   * - top512-k, m
     - ratio 1.02, register buffer on the split
     - +23.4 / +9.3
     - 0
     - 0
     - -5.0
     - 42.4 / 20.0
   * - top512-l
     - wide rule on the distribution, taken back
     -
     - 0
     - 0
     - +21.6
     - 42.6 / 36.4
   * - top512-o
     - weaker lower junction, balance held off, taken back
     -
     - 0
     - 0
     - -10.9
     - 46.1 / 19.2

Flat timing of run m across both levels: func at SS +14.3 ps setup and
+34.5 ps hold, at FF +226.3 and +12.9 ps; shift at SS +7,334.2 and +34.5 ps,
at FF +7,645.4 and +12.9 ps. The layout holds 21,259 placed cells (1,441
hold buffers, 463 spare cells) of 2,688.7 um2, 297,428 um of wire and
198,500 vias.

The placed picture ``sf_top_512_placed.png`` is run top512-n's: the top's
cells gather at the foot of the strip along the upper banks' pins, densest at
the reorder buffer by the middle channel (x 311 um) and at the counters and
register block near x 490 um, with the snoop stage at the west end (x 94 um)
and the router west of the middle (x 207 um). The decision and
back-invalidate merges, which take from all eight banks, spread down the
middle channel between the upper banks. The two rows of spare groups run the
length of the strip, and repeaters fill the middle of the row channel, where
the wires to the south row come down. The routed picture
``sf_top_512_routed.png`` is run m's: a band of M6 runs the width of the die
along the upper banks' pin edge and another along the row channel, and M7
crosses the two middle upper banks where the wires to the south row come
down.

The product's flow
------------------

Three shared hooks learned the derivative through variables that the
product's configurations do not set: the bank balance its banks' master
(``BANK_MASTER``), the repair after the tree a level's own step
(``CLOCK_TREE_DONE_TCL``), and the spare script its rows (``SPARE_LATTICE_ROWS``).
The product's top built with ``make place-top`` and ``make route-top`` on a
clean worktree of a7d6b14, before these changes, and on this branch gave the
same DEF files byte for byte: placed ``880313158a9d...``, the bank's final
``ebb55067cc52...`` and the top's final ``107b650a306f...`` (SHA-256).

What failed or went unchecked
-----------------------------

* The skew from a top flop to a bank register misses its 30 ps at SS (42.4 ps)
  and holds at FF (20.0 ps). The bank's own register spread of 178 ps at SS is
  most of it and is the bank's to close; the upper row's pins 9 to 16 ps late
  against the lower row's is the top's. The estimates at the tree step do
  not see it, so neither the wide rule (run l) nor a weaker lower junction
  (run o) could be judged before extraction, and the latter moved the lead
  off. A balance of the rows and of the lead on the extracted arrivals of the
  run before, as the product's register delay was set, is the next step.
* ``scripts/clock_figures.tcl``, ``scripts/flat_timing.tcl`` and
  ``scripts/check_floorplan.tcl`` know only the product's levels. The clock
  figures and flat timing above ran on copies in the build folder with the
  derivative's names, and the floorplan and scan targets were not checked.
* No sign-off run was made: the drop, power, DRC deck and LVS are not
  measured. The drop is a hand estimate. The flow's analysis reads the bank
  abstract's M1 and M2 rail ends as the points where the bank draws its
  current and then reports 5.5% through those unjoined squares (PSM-9101), so
  its figures above were taken on a copy of the abstract with the supply pins
  on M5 only.
* The placed timing rule (``repaired_timing_*.txt``) times the top with ideal
  clocks and no offset, which is right on the placed bank views but reads the
  paths at the bank pins off by the bank's insertion delay on a view with a
  tree; this record's bank figures come from ``top_512_bank_paths.tcl``.
* Routing ran at the default seed only. Global routing reports no edge over
  at the end of each pass, but after the repair of design its incremental
  passes first left 303 and 296 tracks over, which their reroutes cleared; the
  margin at other seeds is not known.
* The outline is 3.08:1, not the plan's 2.8:1 (see Floorplan).
