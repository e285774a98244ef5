Centaury-SF integration notes
=============================

Centaury-SF is the region snoop filter of one core cluster, placed beside the
cluster's L2 controller and its ring stop. It is delivered as one hard macro,
``sf_top``, which contains eight instances of the hardened bank ``sf_bank``.
Its behaviour at the ports and registers is stated in the interface
specification. These notes give what chip integration needs to place, connect,
time and test it.

Views
-----

Each view is built by the project's Makefile from a clean checkout.

==============  ==========================================  =====================
View            Contents                                    Levels
==============  ==========================================  =====================
GDS             full layout, bank cells and SRAMs merged    ``sf_top``, ``sf_bank``
LEF             outline, pins, obstructions, supply straps  ``sf_top``, ``sf_bank``
Liberty         timing at SS and FF                         ``sf_top``, ``sf_bank``
netlist         routed Verilog with scan                    ``sf_top``, ``sf_bank``
SPEF            extracted parasitics at each corner         ``sf_top``, ``sf_bank``
SDC             constraints for ``func`` and ``shift``      ``sf_top``, ``sf_bank``
ECO script      the late bank change and its record         ``sf_bank``
==============  ==========================================  =====================

The die is about 448 x 216 um and routes M1 to M7, with power on M8 and M9. The
size is an estimate until the first top placement measures it. The late change
to victim selection is made on the bank with its outline and pins unchanged, so
the top's LEF and pin positions do not change with it.

Pin order
---------

Every interface to the L2 controller sits on the long north edge in the
controller's order, west to east. Within an interface the valid and the ready
come first and the fields follow in the order below, each LSB first.

=================  ====  ==============================================================
Interface          Pins  Order, west to east
=================  ====  ==============================================================
snoop              62    ``snoop_valid``, ``snoop_ready``, ``snoop_addr``,
                         ``snoop_type``, ``snoop_tag``
response           4     ``response_valid``, ``response_ready``, ``response_region``
local              60    ``local_valid``, ``local_ready``, ``local_addr``,
                         ``local_op``, ``local_region``, ``local_tag``
decision           11    ``decision_valid``, ``decision_ready``,
                         ``decision_broadcast``, ``decision_tag``
back-invalidate    42    ``backinv_valid``, ``backinv_ready``, ``backinv_addr``
registers          73    ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``,
                         ``reg_wdata``, ``reg_rdata``
=================  ====  ==============================================================

The register port follows the back-invalidate interface at the east end. The
south edge carries the clocks, resets and test pins (46 in all), with ``clk``
at its centre. Exact pin positions come with the LEF.

Budgets
-------

The block is timed with the following external delays, with a minimum of 0 for
hold. Each budget is the share of the cycle taken outside the block, so the L2
side must deliver inputs and capture outputs within it.

==========================================  ===========  ===============  ================
Interface                                   Clock        Input delay, ns  Output delay, ns
==========================================  ===========  ===============  ================
snoop and response (through the ring stop)  ``clk``      0.555            0.555
local and decision                          ``clk``      0.445            0.445
back-invalidate                             ``clk``      0.445            0.445
registers                                   ``reg_clk``  1.8              1.8
==========================================  ===========  ===============  ================

Every ready and valid that the block drives comes straight from a flop, and no
output depends combinationally on an input.

Clocks and resets
-----------------

``clk`` runs at 900 MHz and ``reg_clk`` at 250 MHz. The two are asynchronous,
and the block crosses between them internally. In scan shift both run at
100 MHz. Timing is closed at SS (0.63 V, 100 C) with 5% OCV and at FF for hold,
with 35 ps setup and 8 ps hold uncertainty.

``clk`` enters at the centre of the south edge. Inside the block the clock tree
balances the eight banks with the top's logic, so integration sees one
insertion delay for each clock, given in the Liberty view.

``rst_n`` and ``reg_rst_n`` are active low and may be driven asynchronously.
Each is synchronized inside the block in assertion and release and must stay
low for at least three cycles of its running clock. A core reset must be
applied only together with a reset or flush of the L2, because the filter
forgets every region. After the core reset is released, ``snoop_ready`` and
``local_ready`` stay low for about 260 cycles while the banks clear their
SRAMs. ``STATUS`` bit 0 shows the end of that sweep.

Clock insertion delay and skew
------------------------------

Each bank has its own clock tree from its ``clk`` pin, and the bank's
insertion delay is what the top balances to. The top's tree brings ``clk`` to
the eight bank pins that much earlier than to its own flops, so that a bank's
registers and the top's flops see the same edge together. The SRAM clock pins
are driven by a buffer of their own and see the edge after the registers
around them. ``reg_clk`` reaches only the top's register port.

The figures below are from run clock-a (``make clock-figures``) on the freeze
layouts, with extracted wires and propagated clocks. Each is a sink's arrival
from the block's clock pin, in ps, midway between the early and late arrival,
given as the minimum, mean and maximum over the sinks.

=================================  ======  =====================  =====================
Sinks                              Count   SS                     FF
=================================  ======  =====================  =====================
``clk``, top registers             2,438   383.0, 392.8, 411.0    229.6, 237.3, 245.6
``clk``, bank registers, flat      28,440  348.4, 358.4, 371.5    205.2, 213.4, 226.6
``clk``, SRAMs, flat               32      395.5, 404.1, 416.7    233.3, 241.1, 252.8
``clk``, bank clock pins           8       169.4, 174.5, 179.9    99.5, 104.2, 108.5
``clk``, bank alone, registers     3,555   188.0, 192.8, 200.5    109.7, 113.1, 121.9
``reg_clk``, top registers         48      298.2, 299.1, 299.7    187.8, 188.2, 190.1
=================================  ======  =====================  =====================

Across the whole block ``clk`` has 62.6 ps of skew at SS and 40.5 ps at FF
over all registers. The port budgets of the bank allow 30 ps between the
top's flop and the bank's register on a path across a bank pin. On the freeze
layouts that skew is 47.2 ps at SS and 32.7 ps at FF, because the banks'
registers are clocked 34.4 ps (SS) before the top's flops on average. Flat
timing still meets setup and hold on those paths. The top's tree is to be
rebalanced so that the bank pins arrive later, and the table will be
refreshed from that layout.

Power hookup
------------

The block's supply pins are the M9 straps of its M8 and M9 mesh, and the chip
grid must connect to every one of them. The static IR target of 3% a rail
covers the drop from those pins down to the cells, and the chip's own drop
above them is not part of it. The 32 SRAMs are counted at 3 mW each, 96 mW in
all. The workload run gives 198.6 mW for the whole block at the typical
corner, SRAMs included (run freeze-e).

Scan
----

The block has 20 scan chains, two for each bank and four for the top level,
mapped to ``scan_in`` and ``scan_out`` as the interface specification lists.
``scan_en`` selects shift and is timed at 100 MHz. ``test_mode`` must be high
throughout test. It drives the internal resets straight from the reset pins and
holds every clock gate open, so the tester controls every flop. Each bank's
chains hold 1,778 and 1,777 flops, and the top's 813, 812 and 813 on ``clk``
(chains 16 to 18) and 48 on ``reg_clk`` (chain 19). The tester must drive
``scan_in[19]`` and strobe ``scan_out[19]`` against ``reg_clk``, and every
other scan pin against ``clk``. Every ASAP7 scan flop inverts, so a chain of
odd length delivers its pattern inverted.

What the L2 must do
-------------------

The filter is correct only if the L2 keeps the rules in the interface
specification, section L2's side. The ones that most affect integration are
these:

* ``backinv_ready`` and ``decision_ready`` must never wait on the filter's
  other interfaces or on the ring, or the ports can deadlock.
* A back-invalidate may be accepted only once the line has left the L2 with its
  dirty data written back.
* A back-invalidate of a line with a decided miss cancels that miss, and the L2
  repeats the lookup later.
* Local operations on one region must be sent in program order.

The interface specification also lists a known limitation, an evict that
crosses a back-invalidate of the same line, which the filter does not guard
against yet.
