Port budgets
============

The top's port budgets are the specification's: 500 ps for the snoop and
response interfaces, 400 ps for the local, decision and back-invalidate
interfaces and the test pins, and 1.8 ns for the register port on ``reg_clk``,
each counted from the mean clock arrival at the registers. At the 1 GHz
(1.000 ns) grade these are 50% and 40% of the cycle, the same shares as the
555 ps and 445 ps of the 900 MHz grade. This document derives the budgets of
the bank partition, whose ports face the top's own registers.

Bank ports
----------

Every bank input comes from a top register (the router's request registers, the
decision and back-invalidate merges' done signals, the registered core reset),
and every bank output goes to a top register (the reorder buffer, the decision
and back-invalidate merges, the credit counters, the error log). The farthest
bank sits about 550 um from the top's logic strip, so each such path is a top
flop, up to 550 um of repeated wire on M6 and M7, and the bank's own logic at
its port. The period, less the 35 ps setup uncertainty, leaves 965 ps for the
two sides together.

We estimate the top's side at the slow corner from the kit's Liberty tables and
the platform's wire values. The estimate depends on wires and cells only, not
on the period:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - How it was got
   * - clock to output of the launching flop
     - 85
     - DFFHQNx2 LVT at SS, 40 ps clock slew, 6 fF load
   * - 550 um of repeated wire
     - 270
     - BUFx4 LVT at SS every 150 um of M7: 58 ps for the buffer into
       23 fF (22 fF of wire at 0.147 fF/um and one input pin) and 16 ps for the
       segment's own RC at 12.5 ohm/um, 3.7 segments
   * - late derate
     - 18
     - 5% of the two lines above
   * - clock skew between the top's flop and the bank's register
     - 30
     - the project's own budget (see below)
   * - top's side, inputs
     - 403
     - sum
   * - top's side, outputs
     - 330
     - wire 284 with derate, 15 ps setup of the capturing flop, 30 ps skew

Sign-off allows a register on a port path to sit within the larger of 5% of
the period and 30 ps of the mean clock arrival, which is 50 ps at 1 GHz. We
keep 30 ps as our own, tighter budget between the top's flop and the bank's
register, because the top's side of every bank port path in the estimate
above carries it.

The bank keeps part of the logic at its ports. The worst bank input path in
the first synthesis runs from ``backinv_done`` through the victim walk's
control into its registers, about 460 ps with ideal clocks and wires estimated
by fan-out, so a registered boundary alone does not describe the bank.

We therefore split the period at the bank's pins in the middle. Each input and
output of the bank gets half the period, 500 ps, as its budget. That leaves
the top 97 ps (inputs) and 170 ps (outputs) over its estimate, and the bank
465 ps for its own logic on each port path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, ps
     - Output delay, ps
   * - ``rst_n``, ``snoop_in_*``, ``local_in_*``, ``decision_done``,
       ``backinv_done``
     - 0 to 500
     -
   * - ``snoop_credit``, ``local_credit``, ``response_out_*``,
       ``decision_out_*``, ``backinv_out_*``, ``error_*``
     -
     - 0 to 500
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (functional mode)
     - 0 to 500
     - 0 to 500
   * - every port in scan shift mode (10 ns period)
     - 0 to 2000
     - 0 to 2000

The minimum delays are 0, so hold at the bank's pins is checked as if the top's
flop and wire added nothing. These figures are estimates. Flat timing across
both levels with extracted parasitics decides whether the split holds, and
these budgets are revised from its first run.

Scan enable
-----------

``scan_en`` keeps the test pins' budget at the top's port, 400 ps, but it
changes only between shift and capture and is timed at the shift rate of
100 MHz, as the integration notes give it in section Scan. The top's functional
constraints therefore give paths from ``scan_en`` ten core periods (10 ns), with
a setup multicycle of 10 and a hold multicycle of 9, which keeps their hold
check at the launching edge. Within one period the pin could not be met,
because the enable runs from the south edge to every bank's north edge and
then through the bank's own enable tree. In run place-b (see the run records)
the farthest bank missed by 35 ps at 900 MHz. The table adds that run's
release 1.2 measurements to the 1 GHz budget, against which the path would
miss one period by 101 ps:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - input delay at the top's ``scan_en`` pin
     - 400
   * - port driver and repeated wire to ``u_bank3``, from the south edge to
       its north edge
     - 339
   * - the bank's enable tree and scan flop setup, from its view
     - 327
   * - setup uncertainty
     - 35
   * - total, against a period of 1000
     - 1101

The premise that ``scan_en`` changes only at the shift rate is checked by a
monitor in the scan shift simulation (Centaury-SF verification, section Checks
on the netlists and layouts).

Drivers and loads
-----------------

Every port of both levels is driven by a BUFx4 LVT cell and loaded with 4 fF in
the constraints, which stands for a buffer input and a short wire on the other
side of the pin. The clock ports take the same driver.

The 512-set derivative
----------------------

The derivative keeps every budget of the product. The top's ports keep
500 ps for snoop and response, 400 ps for the local, decision and
back-invalidate interfaces and the test pins, and 1.8 ns for the register
port, each from the mean clock arrival, with minimum delays of 0. The
clocks are the product's (``clk`` at 1.000 ns, ``reg_clk`` at 4 ns, scan
shift at 10 ns), with the same corners, 5% OCV and 35 ps setup and 8 ps hold
uncertainty. The bank's ports keep half the period, 500 ps in ``func`` and
2000 ps in ``shift``, and ``scan_en`` keeps its ten-period allowance.

Bank ports of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's top is wider, and its longest top-to-bank wire, from the
snoop stage at the west end of the strip to the far bank at the east, is
about 650 um where the product's is about 550 um. The estimate of section
Bank ports, with the same cells and wire model, becomes:

.. list-table::
   :header-rows: 1

   * - Item
     - Product, ps
     - Derivative, ps
   * - clock to output of the launching flop
     - 85
     - 85
   * - repeated wire, 74 ps for each 150 um segment
     - 270 (550 um)
     - 321 (650 um)
   * - late derate, 5% of the two lines above
     - 18
     - 20
   * - clock skew between the top's flop and the bank's register
     - 30
     - 30
   * - top's side, inputs
     - 403
     - 456
   * - top's side, outputs (wire with derate, 15 ps setup, skew)
     - 330
     - 382

Against the 500 ps that each bank port leaves the top, the inputs keep
44 ps and the outputs 118 ps, so the half-period split holds. The bank keeps
465 ps for its own logic on each port path. In the derivative that logic
includes the AND-OR gate that selects between the two halves' output
registers (the specification, section The 512-set derivative).

The router register to the bank input register (edges 1 to 2) and the bank's
output to the reorder buffer or decision merge (edges 4 to 5) must each close
in one cycle across this wire. If either misses at placement, the router's
bank select moves into the top's input stage and the freed stage becomes a
repeater register in the channel, which keeps both latencies at seven
cycles.

Clock skew
~~~~~~~~~~

The 30 ps between a top flop and a bank register is tight in the
derivative. It is the only line of the estimate that the clock tree sets, and
with it the inputs keep 44 ps. In the product it came to 25.4 ps at SS (run
rec-d). The derivative's outer bank clock pins stand about 90 um farther
from the middle channel and each bank's tree spans 148 um, which adds about
15 to 18% to the insertion delay and would bring the same tree to about
30 ps. The derivative's top clock is therefore a designed distribution, a
trunk up the middle channel with matched branches to each row's bank pins
and the product's balance after the tree (the specification, section The
512-set derivative). ``make clock-figures`` holds it to 30 ps at SS and FF
on the derivative as on the product, since sign-off alone would allow 50 ps.

IR drop
~~~~~~~

The 3% a rail is shared as in the product, 1% in the bank and 2% at the top,
counting 3 mW for each SRAM. The currents are the derivative's, which are
estimates until its workload run.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Product, run rec-d
     - Derivative, estimate
   * - bank
     - 1%
     - 25.5 mW, drop 0.35%
     - about 51 mW, eight SRAMs
   * - top with its eight banks
     - 2%
     - 210.2 mW, drop 1.31%
     - about 414 mW, 64 SRAMs

The product's top grid would give about 2.6% at the derivative's current,
so the derivative's top grid is designed for it. The bank's IR run is fed at
the top's via stack points, as in the product, so the drop along the bank's
M5 straps counts in its 1%.
