Clock insertion delay and skew
==============================

Run clock-a, on 2026-12-20, uncommitted (on cad139e), on the final layouts of
freeze-d (bank) and freeze-e (top). ``make clock-figures`` times each level in
a session of its own for each corner, with the functional constraints,
propagated clocks and the level's extracted wires from the flow
(``final.spef``): the bank alone, the top alone on the bank's LEF and timing
views, and both levels flat with the eight banks as modules, each bank's wires
read under its instance name. A sink's arrival is that of the rising edge,
midway between the early and the late arrival, as the port budgets take it.
Clock gates are not sinks, and the SRAMs are counted apart from the registers.
The run read the freeze layouts in place. For this run the Makefile's inputs
in the build folder were links to them, and make was told not to remake them.

Figures
-------

The table holds the ``clock`` lines of ``build/clock/summary.txt``, one row
for each level, clock and sink group, in ps. Skew is the latest arrival less
the earliest. Refreshing it from a later run takes only those lines.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sinks
     - Count
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - sf_bank
     - clk
     - registers
     - 3,555
     - 188.0 / 192.8 / 200.5
     - 12.5
     - 109.7 / 113.1 / 121.9
     - 12.2
   * - sf_bank
     - clk
     - SRAMs
     - 4
     - 235.1 / 238.5 / 245.6
     - 10.5
     - 137.9 / 140.8 / 148.0
     - 10.2
   * - sf_top
     - clk
     - registers
     - 2,438
     - 383.0 / 392.8 / 411.0
     - 28.0
     - 229.6 / 237.3 / 245.6
     - 16.1
   * - sf_top
     - clk
     - bank clock pins
     - 8
     - 169.4 / 174.5 / 179.9
     - 10.5
     - 99.5 / 104.2 / 108.5
     - 9.1
   * - sf_top
     - reg_clk
     - registers
     - 48
     - 298.2 / 299.1 / 299.7
     - 1.5
     - 187.8 / 188.2 / 190.1
     - 2.2
   * - flat
     - clk
     - registers
     - 30,878
     - 348.4 / 361.1 / 411.0
     - 62.6
     - 205.2 / 215.3 / 245.6
     - 40.5
   * - flat
     - clk
     - top registers
     - 2,438
     - 383.0 / 392.8 / 411.0
     - 28.0
     - 229.6 / 237.3 / 245.6
     - 16.1
   * - flat
     - clk
     - bank registers
     - 28,440
     - 348.4 / 358.4 / 371.5
     - 23.1
     - 205.2 / 213.4 / 226.6
     - 21.5
   * - flat
     - clk
     - SRAMs
     - 32
     - 395.5 / 404.1 / 416.7
     - 21.2
     - 233.3 / 241.1 / 252.8
     - 19.4
   * - flat
     - reg_clk
     - registers
     - 48
     - 298.2 / 299.1 / 299.7
     - 1.5
     - 187.8 / 188.2 / 190.1
     - 2.2

The SRAMs are clocked about 46 ps (SS) after the bank's registers, from the
BUFx12 at each SRAM clock pin (run freeze-d). Their figures come from the tree
alone, since the SRAM's typical view only sets the pin's load.

Skew across the bank's edge
---------------------------

The port budgets (the budgets document, section Bank ports) allow 30 ps of
clock skew between the top's flop and the bank's register on a path across a
bank pin. The script takes every such path, up to 20 for each end point, from
the top's flop to the bank's register and back, and holds the difference of
their two arrivals to 30 ps. The test pins and the clock pin are left out,
since no top flop drives or takes them. Both corners miss:

.. code-block:: text

   budget flat clk SS top_flop_to_bank_register worst 47.2 limit 30.0 pins 1320 paths 34412 over 20253 FAIL
   worst u_bank7/backinv_out_line[20]: launch u_bank7/u_victims.backinv_line[20]$_DFFE_PP_/CLK, capture u_backinv_merge.g_fifo[7].u_fifo.entries[1][20]$_DFFE_PP_/CLK, capture minus launch 47.2 ps
   info flat clk SS bank_registers_minus_top_registers -34.4
   budget flat clk FF top_flop_to_bank_register worst 32.7 limit 30.0 pins 1320 paths 34412 over 119 FAIL
   worst u_bank7/rst_n: launch bank_rst_n[7]$_DFF_P_/CLK, capture u_bank7/u_update.response_out_valid$_SDFF_PP0_/CLK, capture minus launch -32.7 ps
   info flat clk FF bank_registers_minus_top_registers -23.9

The top's tree brings ``clk`` to the bank pins at 174.5 ps (SS) and to its own
flops at 392.8 ps, 218.3 ps apart. Flat, the bank's tree takes 183.9 ps from
its pin to its registers, so the banks' registers see the edge 34.4 ps before
the top's flops on average, and the spread of both trees comes on top of that.
At FF the offset is 23.9 ps. The top's tree therefore clocks the bank pins
too early for the bank's insertion delay. The bank alone reads 192.8 ps,
most likely because its constraints drive ``clk`` through a BUFx4, where flat
a BUFx12 of the top's tree drives it. That was not traced further.

Measured against the mean arrival of all registers, as the top's budgets
count, the registers on these paths stand at most 41.0 ps (SS) and 27.4 ps
(FF) from it. This figure is printed for reference and not judged. Flat
timing (run flat-c) still meets setup and hold on every path across the edge,
so the miss eats budget that the bank's 555 ps split assumed free.

The fix is in the top's tree: the bank clock pins must arrive about 34 ps
(SS) later, so that the mean of the banks' registers meets the mean of the
top's flops. That is for the next top build. Until then ``make
clock-figures`` fails, and with it ``make signoff``.

Bad inputs
----------

The script was run on inputs that it must refuse. Each exited with 1 and no
figure:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - the bank's constraints without the clock
       (``tests/cases/clock_bank_no_clock.sdc``)
     - ``CLOCK ERROR: clock clk is not defined in tests/cases/clock_bank_no_clock.sdc``
   * - corner TT
     - ``CLOCK ERROR: unknown corner TT, expected SS or FF``
   * - corner FF with the SS libraries
     - ``CLOCK ERROR: library asap7sc7p5t_SEQ_LVT_SS_nldm_220123 is not of corner FF``
   * - a SPEF path that does not exist
     - ``CLOCK ERROR: BANK_SPEF is missing or not readable``
   * - the top's SPEF on the bank
     - ``CLOCK ERROR: the clock net at u_local_queue.g_entry[0].entry[0]$_DFF_P_/CLK has no extracted wires``

The budget check itself failed on the freeze layouts above.

The fix
-------

The banks' registers were clocked early because the SRAM clock pins hung one
buffer below a leaf of the bank's tree and saw the edge 45 ps after the
registers. The bank's timing view then gave the top that later arrival as
the bank's insertion delay, and the top's tree balanced its flops to it. Each
SRAM's clock buffer now hangs beside the leaf buffer, on the net that drives
it. In run sram-a (a worktree over da3ee0a) the bank's SRAMs came at
204.4 ps against 197.1 ps mean at the registers (SS), and flat the budget
check passed with 24.2 ps at SS and 16.6 ps at FF. The closure run closure-a
passed it with 22.5 ps at SS and 19.3 ps at FF, and its full table of figures
is in the closure record.

Not run
-------

Scan shift mode was not measured, because its clocks run at 100 MHz and share
the functional tree. The per-corner SPEF that sign-off extracts, with its own
via resistances, was not read. The flow's single extraction was used at both
corners, as in flat timing.
