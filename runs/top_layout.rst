Top layout: the register chain's scan pins, routing overflow and the final logs
================================================================================

Runs closure-top-a to closure-top-d, on 2026-12-20, uncommitted (on cad139e),
with four threads. They take the top from the synthesized netlist of freeze-e
(unchanged) on the bank views of freeze-d. Runs a to c stop after global
routing, which takes about a minute, and run d goes on to the final layout. The
figures before are those of freeze-e. The SRAM has a typical view only and the
top rests on the bank's abstract, so every timing figure is an estimate.

Scan pins of the register port's chain
--------------------------------------

The stitch gives each clock domain chains of its own. The top has three
chains of clk flops (16 to 18) and one of the 48 register port flops on reg_clk,
which ends at ``scan_out[19]``. The functional constraints timed every scan
pin against clk, so sign-off found a crossing from reg_clk into that output,
and the configuration covered it with a blanket entry (from any register to
``scan_out``):

.. code-block:: text

   func	u_register_port.reg_rdata[23]	reg_clk	scan_out[19]	clk	other/*

The scan input of that chain had the same fault. ``scan_in[19]`` reaches the
first reg_clk flop, and with its delay on clk that path fell under the bounded
crossing between the clocks, which has no hold check. Both pins of chain 19
are now timed against reg_clk with the test pins' budget of 445 ps, in the
functional mode and, for the same reason, in the shift mode (with the register
port's budget there). The blanket [[crossing]] entry is gone. The stitch now
hands the chains out by domain size, largest first, from west to east, so the
reg_clk chain keeps pin 19 by rule and not by the order of the netlist.

In run closure-top-d sign-off finds 356 crossings, all under the named
entries, and none into a scan output. Both pins of chain 19 are now timed
within reg_clk, hold included:

.. list-table::
   :header-rows: 1

   * - Path, mode and corner
     - Setup slack, ns
     - Hold slack, ns
   * - ``scan_in[19]`` to the chain's first flop, func, SS
     - +3.280
     - +0.110
   * - ``scan_in[19]`` to the chain's first flop, func, FF
     - +3.395
     - +0.044
   * - chain's last flop to ``scan_out[19]``, func, SS
     - +3.219
     - +0.248
   * - chain's last flop to ``scan_out[19]``, func, FF
     - +3.368
     - +0.125
   * - the same two, shift, SS and FF
     - +7.664 or more
     - +0.044 or more

Hold repair and its buffer limit
--------------------------------

In freeze-e the repair after the clock tree stopped at its buffer limit, short
of the margin, and the repair at global routing added another 1,918 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 4132 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3995 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3995 buffers, because its limit is 3996.

The limit is 20% of the instances. The top repaired hold to 40 ps on every
path, which flat timing had asked for only at the top's inputs on clk (run
flat-b, in the flat timing record). The 40 ps then landed on every scan hop,
where a flop's output runs straight into the next flop's scan input. Of the 5,913 hold
buffers in freeze-e, about 4,800 stand on nets that end at a scan input.

The margin is now split. Every path gets the common 15 ps, and the top's
inputs on clk (the snoop, local and back-invalidate inputs, ``scan_en``,
``test_mode`` and scan inputs 0 to 18) get theirs repaired 25 ps early, 40 ps in
all. The clock step's repair sets their minimum input delay 25 ps earlier,
and the flow's later stages take that over from the written constraints.
Sign-off reads the project's constraints, so it is never timed that way.

.. code-block:: text

   Hold taken 25 ps early at 144 inputs
   [INFO RSZ-0046] Found 798 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 908 hold buffers.

The repair at global routing added 1,014 more, and the final netlist holds
1,918 hold buffers. Sign-off's worst hold is now 13.6 ps at FF, on a scan
hop inside the counters. Flat timing (run flat-d) reads 13.5 ps on the same
end, and no input is among the 20 worst hold ends. We did not raise
``-max_buffer_percent``, since the buffers were the fault and not the limit.

Global routing overflow
-----------------------

Global routing of freeze-e ended with 4 gcell edges over the adjusted capacity,
and 2 were left after the repair at global routing:

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (262.2, 164.2) (264.5, 166.4) um: 93% of what detailed routing can fill
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Every edge over capacity, in freeze-e and in runs a and b, lies in the first
4.6 um above the pin edge of bank 1 or bank 2, where the strip meets the upper
row. All were horizontal edges (M2, M4 and M6). The nets across them are the
broadcast buses to the banks and the repair buffers on them, for example:

.. code-block:: text

   net10435: D:load_slew10557/Y(BUFx5)@213.0,162.7 L:rebuffer6386/A(BUFx5)@226.3,163.5
             L:u_bank2/snoop_in_tag[17](sf_bank)@226.3,161.6 L:load_slew10674/A(BUFx5)@251.7,162.7

Each snoop and local address or tag bit goes to the same pin of all four banks
of a row, so its trunk runs along the pin edge, and the buffers that repair
places on the trunk are legalized into the first rows above it. The power grid
is not the cause: the edges sit beside M5 straps, whose M2 to M5 stacks take
a few tracks, but such stacks stand at every strap of the strip and overflow
only where the bank pins are. Fewer hold buffers (run b) took the first
routing to 1 edge, but the repair left 1 edge over, in the same band.

The top's floorplan now removes every row that reaches into a band of 2.16 um
along a bank's pin edge, which it finds from where the bank's pins lie. That
takes in the 0.54 um halo and nine rows along each row of banks. No cell, tap
or buffer can stand there, so the band keeps all its tracks for the trunks. A placement blockage would not serve,
because the taps and end caps come after it and stood under it (DPL-0033).
Run closure-top-c routed with no edge over capacity, both first and after
every repair:

.. code-block:: text

   Rows removed along the bank pin edges: 18, in bands of 2.16 um
   Total          6114994        418056            6.84%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (277.0, 163.0) (279.3, 165.3) um: 92% of what detailed routing can fill

The tightest area is still just above the band, at 92%. The incremental
routes after each repair left no edge over capacity either, and detailed
routing in closure-top-d ended with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers, tree and global route
     - Edges over, first route
     - Edges over, after the repairs
   * - freeze-e
     -
     - 3,995 (limit reached) and 1,918
     - 4
     - 2, 6 and 2
   * - closure-top-a
     - chain 19 on reg_clk
     - 3,996 (limit reached) and 2,482
     - 3
     - 1, 2 and 1
   * - closure-top-b
     - hold margin split
     - 1,068 and 1,263
     - 1
     - 1, 4 and 1
   * - closure-top-c
     - rows off the bank pin edges
     - 908 and 1,014
     - 0
     - 0, 0 and 0
   * - closure-top-d
     - run c to the final layout
     - 908 and 1,014
     - 0
     - 0, 0 and 0

The three figures after the repairs are those after repair_design, after the
timing repair and at the end of global routing.

Other warnings in the final logs
--------------------------------

Each of these stays in the logs of closure-top-d or the bank's freeze-d, and
none points at a fault.

``PSM-9101``, 8 pins of VDD and VSS with unjoined metal, 0.1% of each bank's
pin. The bank's abstract gives each supply pin its 31 M5 straps and also
272 squares of 18 nm on M1 and on M2, where its followpin rails end on its
east and west edges. No top wire reaches those squares, since the top's rows
stop at the halo. Inside the bank the rails are joined to the straps, and every
strap is fed from the top's M8. Sign-off's grid check finds every pin and
shape joined. A bank-side cleanup would leave the rail ends out of the
abstract's pins (the bank's view script).

``FLW-0010``, more than one clock. The flow's step after global routing writes
a copy of the constraints with a period that just fails, for one clock only.
Nothing in our flow reads that copy.

``STA-1122`` on XOR2 and XNOR2 RVT A to Y, at FF, in both levels. The platform's
``SIMPLE_RVT_FF`` file of 2021 is a link to the 2025 release, so both the
platform's lists and our own corner lists load that release under the old name.
Its XOR and XNOR cells carry an unconditional non-unate group beside the
conditional positive and negative ones, and the slow library, to which the
cells are linked, has only the conditional ones. The timer passes the extra
group by and keeps the others. A delay calculation on an XOR2x2 RVT of the top
at FF gives every A to Y arc (18.7 and 22.9 ps negative, 15.5 and 18.2 ps
positive), so no arc is missing. The comment in the make include that says the
2025 release is left out is not true of the file that it loads.

``CTS-0927`` and ``CTS-0928``. The tree reaches the clock gates about 100 ps
before their last register, because each gate stands ahead of its own
registers. The spread of 118 ps by the timer takes in both derates and the gated
branches, while the tree's own skew is 30.7 ps. Sign-off's clock check keeps
every port register within 8.5 ps of the mean.

``EST-0027`` at the floorplan. The timing repair there runs before placement,
with no wires to estimate, and only removes buffers.

In the bank (freeze-d) ``MPL-0106`` reports that cells keep off the SRAMs by the
halo of 1.1 um, which is intended. ``DRT-9919`` reports 1.0 um of one clock net
routed as taper near a pin, where the double-spacing rule of the tree's root
cannot be kept. The bank routed with no violation and its sign-off passed, so
none of the bank's warnings needs a bank-side fix.

Sign-off
--------

On closure-top-d the crossings and timing checks passed first on their own
(``--only crossings,timing``, under 5 minutes), and then the whole sign-off
run gave SIGNOFF PASS with 29 checks passed in 64 minutes, DRC and LVS
included. It ran with ``--record``, which wrote the top's new figures to
``signoff.csv``. Flat timing (flat-d), the scan shift through all 20 chains
and the top's floorplan and scan targets pass on the same layout. The bank was
not rebuilt: every run here uses the bank of freeze-d, and the bank's warnings
above are read from its freeze logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze-e
     - closure-top-d
   * - setup slack at SS, ps
     - +85.7
     - +105.2
   * - hold slack at FF, ps
     - +32.6
     - +13.6
   * - flat timing, setup at SS and hold at FF, ps
     - +74.8 and +13.6 (flat-c)
     - +74.8 and +13.5 (flat-d)
   * - crossings
     - 357, one by the blanket entry
     - 356
   * - excepted endpoints
     - 7,078
     - 7,070
   * - hold buffers
     - 5,913
     - 1,918
   * - placed cells
     - 24,318
     - 20,012
   * - cell area, um2
     - 2,929.5
     - 2,500.8
   * - static IR drop, VDD and VSS
     - 1.91% and 1.08%
     - 1.91% and 1.08%
   * - router violations
     - 0
     - 0
   * - wire length, um
     - 237,436
     - 235,680
   * - vias
     - 208,203
     - 185,617
