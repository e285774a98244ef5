512-set bank layout: floorplan, SRAM clocks and read columns
=============================================================

Runs bank512-a to bank512-g, on 2026-12-22, each on the uncommitted tree over
the commit before the one that took its change, at four threads. Each run
placed the bank (``make place-repair-bank-512``), routed it
(``make route-bank-512``), and was judged by the flow's reports and by
diagnostic timing sessions on its databases. Sign-off's slack and electrical
checks ran on runs a, f and g, and a whole sign-off on runs a and g. The SRAM
has a typical view only, so every slack that touches an SRAM is an estimate.

Floorplan
---------

The bank holds eight SRAMs in one row against the south edge. The lower half's
four (``u_lower_way0`` to ``u_lower_way3``) stand in the west, the upper
half's in the east. Each half is two mirrored pairs, and each pair faces a
12 um logic column with its pin edges, so each half has two columns about
30 um apart and the halves meet back to back at the die's centre. The SRAMs
stand upside down, as in the product's bank, so that their read data pins
face the mouths of the columns. The shared queues, issue, victim buffer and
port registers fill the band of about 30 um above the row, under the pins on
the north edge (M5, the product's order, ``clk`` at the centre).

The outline comes from the first synthesis of ``sf_bank_512`` (commit
3d71ffe's RTL, with the synthesis script of f17abaf):

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - standard cells, registers
     - about 18,000
     - 16,507, of them 4,414 registers
   * - cell area, flops at their scan twin's area
     - about 3,600 um2
     - 2,875.1 um2
   * - SRAMs, eight of 8.93 x 42 um
     - 3,000 um2
     - 3,000.5 um2
   * - SLVT share
     -
     - 6.0%
   * - synthesis estimate of the clock at 1,000 ps (FLOW-040)
     -
     - met with 7 ps to spare

At 54% the cells and SRAMs fill 10,880.7 um2 of core. The row of eight
SRAMs, four 12 um columns and two sides of 14.04 um (14 um in whole sites)
is 147.52 um wide. The die height plus the top's 12 um channel must be a
whole number of 9.6 um strap pitches. The plan's 84 um (ten pitches) was
sized for 3,600 um2 of cells and would leave this netlist at 48%, so the
bank takes nine pitches, 74.4 um, as the product's bank does. Its core of
72.9 um then needs 149.256 um of width, which centres the row with 0.87 um
to spare on each side. ``flow/sf_bank_512/config.mk`` gives these as fixed
values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 149.256 x 74.4 um, 11,104.6 um2 (goal at most 13,000)
   * - core
     - 0 to 149.256 um by 0.27 to 73.17 um, 54.0% used at the start
   * - SRAM row
     - y = 1.32 um, top edge 43.32 um on a gcell boundary
   * - feed points of the IR run (``power_sources.toml``)
     - 750, at the top's M8 strap crossings of the M5 straps

The rest is the product bank's: the grid (M1 and M2 rails, M5 straps, the
SRAMs fed from the same straps), the screens under the SRAMs, the soft
blockages over each column's mouth, over each half's inner pair and at its
inner corners, two scan chains stitched by location, spare groups placed by
``spare_cells.tcl`` with the product's settings, and the SRAM clock rules
(each SRAM's own buffer two levels above a flop's leaf, no clock wire across
an SRAM below its top edge).

First layout, run bank512-a
---------------------------

Placed, the bank met the clock at SS with +50.0 ps. The worst path ran
inside the lower half's update unit, from ``update_way[0]`` through the
count update into ``update_word[0]``, about 20 um long, so the margin is
logic, not wire. The SRAM loops were positive in both halves, the port paths
had +99.6 ps (inputs) and +156.2 ps (outputs), and a trial global route on
the placed database ended with no edge over capacity (tightest area 111% at
the mouth of the lower half's inner column).

The picture showed what the timing did not. Each half's read logic, all four
ways of it, sat in and beside the half's inner column, where nearly all of
every SRAM's read data loads lay, and the outer columns held only spare
groups. The
snoop queue had spilled into the west side beside ``u_lower_way0`` and into
the column beyond it.

Routed, the bank met timing (sign-off +36.1 ps setup at SS, from
``u_upper_way3``'s read data round the inner pair into the victim buffer,
and +14.0 ps hold at FF), but its clock did not. The registers spread over
60.3 ps at SS against the product's 28.2 ps (rebuilt in this build), and two
SRAMs took the clock after the registers that capture their read data:

.. code-block:: text

   clock sf_bank clk SS registers min 202.0 mean 227.0 max 262.3 skew 60.3 count 4458
   trace late sink u_snoop_queue.g_entry[19].entry[17]$_DFF_P_/CLK 262.3 at 21.1 46.4
   trace late stage u_snoop_queue.g_entry[19].u_gate.u_cell ICGx1_ASAP7_75t_L out 169.2 fanout 1 at 12.7 35.4
   Clock load u_lower_way2.u_macro/clk moved from sram_clock_3 to clknet_leaf_28_clk, +32.1 ps

SRAM clocks
-----------

Three causes showed in those lines.

#. The snoop queue's clock gates stood on the west side, below the SRAM
   row's top, with their flops in the column beyond ``u_lower_way0``. The
   gated clock wires ran round that SRAM, and those flops were the bank's
   latest. No rows stand now beside the outer SRAMs below the row's top
   (``bank_512_macros.tcl`` draws those rows again between the outer SRAMs;
   a blockage would have covered their end caps), so nothing can stand
   where only a wire round an SRAM reaches it.
#. The clock crossing step moved ``u_lower_way2``'s clock pin off its own
   buffer onto a leaf 32 ps later. With ``SRAM_CLOCK_KEPT`` an SRAM's pin
   stays on its buffer.
#. An SRAM's buffer stood by the driver of its tap net, which in this wider
   tree stood up to 58 um away in the band, and in run b the nearest flop by
   a straight line lay beyond the next SRAM. With ``SRAM_CLOCK_NEAR_LOAD``
   the nearest flop and the buffer's place are judged by the wire that runs
   round the row, the buffer stands by the tap's load nearest the SRAM, a
   flop counts only if its tap has a load within ``SRAM_CLOCK_REACH``
   (55 um, the 41.4 um from pin to mouth and about 14 um beyond), and an SRAM
   whose nearest tap lies beyond that hangs one level higher.

Runs b to e took these steps one at a time; each SRAM's clock against the
mean of the registers that capture its read data, at SS:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register skew, SS
     - Latest SRAM against its capture registers
   * - bank512-a
     -
     - 60.3 ps
     - ``u_lower_way2`` +26.4 ps
   * - bank512-b
     - rows beside the outer SRAMs removed, pins kept, buffer by the nearest load
     - 25.2 ps
     - ``u_lower_way3`` +51.8 ps (its buffer three SRAMs away)
   * - bank512-c
     - distances round the row
     - 23.8 ps
     - ``u_upper_way0`` +30.0 ps (its tap's loads all in the next column)
   * - bank512-d
     - reach of 55 um; the first attempt stopped at the tree (FLW-0760,
       no flop within reach of ``u_upper_way3``), the second took the
       nearest tap
     - 25.6 ps
     - ``u_upper_way3`` +9.0 ps
   * - bank512-e
     - a tap beyond the reach one level higher
     - 23.9 ps
     - none, all 5.6 to 44 ps before

Read columns
------------

Run e's clock was right, but global routing ended with one gcell edge a
track over capacity, at the mouth of the upper half's inner column
(x = 95.2 um, just below the SRAMs' top edge), and the worst SRAM path had
fallen to +26.2 ps by the flow's report. That mouth carried the read data of
all four of the half's SRAMs, because the placer gathered the whole read
logic of each half in its inner column.

Each SRAM has about 140 to 160 cells that its read data alone reaches (its
parity tree, tag compare and count decode). Run f holds those of the two
SRAMs that face a column in a placement region of that column, and leaves
the logic that joins the ways free. Its first attempt stopped at the tree on
a broken scan chain: a spare flop at a column's foot took its scan input
from a flop about 100 um away, and the slew repair after global placement
had buffered that link. With ``SCAN_LINK_REPEATERS`` the regrouping of the
chains takes such a scan input back onto the previous flop's output first.

.. list-table::
   :header-rows: 1

   * - Figure, routed
     - bank512-e
     - bank512-f
   * - overflow of the first global routes
     - 9,379 tracks on 7,742 edges
     - 6,509 tracks on 5,411 edges
   * - gcell edges over at the end of each step (first route, repair of
       design, repair of timing, end)
     - 1, 2, 2, 1
     - 0, 0, 0, 0
   * - worst setup at SS, flow's report
     - +26.2 ps
     - +57.9 ps
   * - lower half, read data to update unit and to victim buffer, SS
     - +49.0, +26.2 ps
     - +91.8, +69.0 ps
   * - upper half, the same
     - +51.1, +35.7 ps
     - +95.9, +78.1 ps
   * - register skew, SS and FF
     - 23.9, 17.1 ps
     - 10.1, 7.9 ps

Scan input hold
---------------

Sign-off's slack check failed run f on one path, and its electrical check on
the same port:

.. code-block:: text

   fail hold/func/SS: -0.009216 ns (at least 0), scan_in[0] to u_snoop_queue.g_entry[2].entry[24]$_DFF_P_/SI
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The first flop of chain 0 is a snoop queue flop behind a clock gate, which at
sign-off took the clock 31 ps after the register that the input budgets count
from. Repair after the tree had met that hold with its margin on its own
estimates, so it left the port without a buffer. Run g repairs the scan
inputs' hold 20 ps early (``HOLD_EARLY_INPUTS``), and both checks pass.

Results
-------

Run g is the committed configuration. Its placement equals run f's.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank512-a
     - bank512-g
   * - placed setup and hold at SS, at FF (ideal clocks)
     - +50.0 and +19.9, +230.3 and +5.2 ps
     - +49.9 and +18.7, +258.6 and +4.2 ps
   * - placed SRAM loops at SS, lower and upper half
     - +50.0, +68.9 ps
     - +55.1, +49.9 ps
   * - sign-off setup at SS, hold at FF
     - +36.1, +14.0 ps
     - +41.5 (``decision_done`` into the victim buffer's waits), +12.0 ps
   * - routed SRAM loops at SS, lower and upper half
     - +33.0, +30.5 ps (flow's extraction)
     - +39.2, +59.0 ps (flow's extraction)
   * - TNS at SS and FF
     - 0
     - 0
   * - register skew at SS and FF, insertion delay at SS (mean)
     - 60.3 and 34.4 ps, 227.0 ps
     - 10.3 and 7.5 ps, 191.2 ps
   * - SRAM clock against the capture registers' mean, SS
     - up to 26.4 ps after
     - 1.2 to 40.1 ps before, but ``u_lower_way0`` 2.0 ps after
   * - global-route edges over capacity, end
     - 0 (1 after repair of design)
     - 0 at every step
   * - router DRC
     - 0
     - 0
   * - placed cells, spare cells, hold buffers
     - 17,956 placed before the tree
     - 19,160 routed, 495 spare (2.58%, worst logic cell 17.9 um from a group), 629 hold
   * - scan chains
     - 2,229 and 2,229 flops
     - 2,230 and 2,229 flops
   * - SLVT
     - 6.6% placed
     - 3.9% routed

Sign-off of run g (``signoff run signoff/sf_bank_512.toml -j 4``) passed
23 checks, DRC, LVS, equivalence, routing, grid, clocks and slack among them,
and failed on the testbench:

.. code-block:: text

   fail dut: sf_bank_512 must stand as sf_tb.dut.u_bank0; found: none
   error run: the workload test=workload fails on the final netlist: it is not in the bench
   SIGNOFF FAIL sf_bank_512 (not signed off): 23 passed; failed: bench, mutants, gatesim, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

This tree's bench does not yet instantiate the derivative, so the bench,
gate-level simulation, mutant, power and IR checks could not run here, and
the record check needs a first ``--record`` run. The power and IR checks
then ran alone on the same layout from a scratch copy of this tree with the
derivative's bench merged in, not committed:

.. code-block:: text

   power total 49.34 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 0.26086 % (at most 1), 1.83 mV at u_upper_way0.u_macro (79.089, 22.152)
   ir drop/VSS 0.32386 % (at most 1), 2.27 mV at u_upper_way3.u_macro (129.879, 22.536)

Of the 49.3 mW, sign-off puts 46.6 mW on the SRAMs.

What failed or went unchecked
-----------------------------

- The bench, gate-level simulation and mutant checks did not run on this
  tree, and power and IR only from the scratch copy above. The whole
  sign-off must run again once the derivative's bench is merged.
- At FF five SRAMs take the clock 4.3 to 6.7 ps after the mean of the
  registers that capture their read data, as the product's did by 2.2 ps.
  The loop has over 340 ps of setup slack there.
- From run f to run g one hold setting moved the routed SRAM loop paths by
  up to 30 ps, so a single run's slack carries that much noise. No other
  seed was tried.
- The floorplan check and the CI step run on ``sf_bank`` only, and
  ``make floorplan-check`` and the spare and clock figure targets do not yet
  take the derivative's level; the spare and clock figures above come from
  the project's scripts run by hand on this build.
- The top (``sf_top_512``) was not laid out, so no flat timing, top clock
  figures or skew from a top flop to a bank register exist yet.
