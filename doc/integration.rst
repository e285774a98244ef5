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

``make handoff`` writes the views of both levels from their final layouts into
``build/handoff/sf_top/`` and ``build/handoff/sf_bank/``, and lists every file
with its size and SHA-256 in ``build/handoff/manifest.txt``. The LEF, Liberty,
SDC and pin list are also committed in ``views/sf_top/`` and
``views/sf_bank/``, each naming its generator in its first line. The sign-off
configuration of each level holds these copies equal to a fresh build, with
Liberty figures allowed to differ by 1% or 0.5 ps. GDS, netlists and SPEF are
not committed. The files of ``sf_top`` are listed below, and those of
``sf_bank`` are named alike.

=========  ==========================================  =========  ==============================================
View       Files                                       Committed  Contents
=========  ==========================================  =========  ==============================================
GDS        ``sf_top.gds``                              no         full layout, bank cells and SRAMs merged
LEF        ``sf_top.lef``                              yes        abstract with outline, pins, supply straps and
                                                                  obstructions
Liberty    ``sf_top_slow.lib``, ``sf_top_typ.lib``,    yes        timing model at SS (0.63 V, 100 C), TT (0.70 V,
           ``sf_top_fast.lib``                                    25 C) and FF (0.77 V, 0 C)
netlist    ``sf_top.v``                                no         routed Verilog with scan, without taps and
                                                                  fillers
SPEF       ``sf_top_slow.spef``, ``sf_top_typ.spef``,  no         extracted wires of the routed layout
           ``sf_top_fast.spef``
SDC        ``sf_top_func.sdc``, ``sf_top_shift.sdc``   yes        constraints of each mode, standing alone
pin list   ``sf_top_pins.csv``                         yes        every pin bit with its edge, order, layer,
                                                                  position and budget in each mode
=========  ==========================================  =========  ==============================================

The platform's extraction rules hold a single RC model, so the three SPEF
files of a level are extracted from that one model and carry the same wires.
Each says so in its first line, and only the cells' Liberty differs between
corners. The sign-off command's own extraction uses the same single model at
every corner.

The SDC files are written after the clock tree from the project's constraints,
with every value explicit. Clocks are propagated, and each port delay is a
number counted from the clock pin of one register (``-reference_pin``), so the
budget keeps its meaning at every corner. The reference register is chosen
by a rule that holds from one synthesis to the next: for each clock, the
register that drives the functional output port first in name order through
buffers alone. That is ``u_victims.backinv_line[0]`` in the bank, and
``u_backinv_merge.backinv_addr[0]`` for ``clk`` and ``u_register_port.reg_ack``
for ``reg_clk`` at the top. The project's constraints count the budgets from
the mean clock arrival over the registers, so each written delay is the
budget plus the difference between the mean-nearest register's arrival and
the reference's at the slow corner (+2.3 ps in the bank and -1.4 ps for
``clk`` at the top in run mend-b); the
pin lists give the same numbers. The files source nothing and define no
procedures. Each Liberty model is written in a
session of its own corner, from the functional constraints without their
driving cells, and the top's models rest on the bank's model of the same
corner. The models leave out path exceptions that use ``-through`` or ``-to``,
so they can be tighter than the layout.

The die is 410.994 x 205.62 um and routes M1 to M7, with power on M8 and M9.
The bank is 93.744 x 74.4 um and routes M1 to M5, with no shape outside its
outline. The bank's outline is a given value and the top's is computed by its
floorplan script from the bank's size, both the same as in release 1.2, so a
new synthesis of either level moves neither the outline nor any pin. The late
change to victim selection was made on the bank as an ECO with its outline and
every pin unchanged, so the top's LEF and pin positions did not change with it
(the ECO record in ``runs/``).

Rebuilding the views
--------------------

Every view is rebuilt from the final layouts by one target, after the layouts
themselves (``make route-bank views-bank route-top``, or ``make signoff``):

.. code-block:: sh

   make handoff        # both levels into build/handoff/, with the manifest
   make update-views   # copies the LEF, Liberty, SDC and pin lists into views/

The steps run in sessions of their own for each level, bank first, in the
order below.

==========  ===========================================  =====================================
View        Made from                                    Script
==========  ===========================================  =====================================
SPEF        the final database, once a corner            ``scripts/handoff_parasitics.tcl``
SDC         the final database, the slow SPEF and the    ``scripts/handoff_sdc.tcl``
            mode's constraints, once a mode
Liberty     the final database, the corner's SPEF and    ``scripts/handoff_liberty.tcl``
            the functional SDC, once a corner
LEF         the final database                           ``scripts/handoff_abstract.tcl``
pin list    the final database and both SDC files        ``scripts/handoff_abstract.tcl``
GDS         the final layout's GDS, copied
netlist     the final layout's netlist, copied
==========  ===========================================  =====================================

After ``make update-views`` the changed views are committed with the layout
that made them. Two builds from the freeze layouts gave byte-equal files,
Liberty included.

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
at its centre.

The tables below give every port of both levels, each bus in one row, from the
committed pin lists. Order counts from 0 at the west end of each edge, and a
position is the pin's centre in x from the die's lower left corner. Every pin
is 24 nm wide and 480 nm deep on M5 at the edge. The budgets are the port
delays of each mode, minimum to maximum, against the clock given. The clock
pins have none, nor have the top's reset pins, which are bounded as given under
`Clocks and resets`_. The bank's ``rst_n`` comes from a top register and has a
budget like the bank's other inputs. The budgets are those of the 1 GHz
grade, and the committed pin lists are those of run mend-b.

.. Rows written by tclsh scripts/pin_table.tcl views/sf_top/sf_top_pins.csv

======================  ========  =========  =====  ==========  =====  ==================  ===========  =========  =========
Port                    Bits      Direction  Edge   Order       Layer  Position, um        Clock        func, ps   shift, ps
======================  ========  =========  =====  ==========  =====  ==================  ===========  =========  =========
``snoop_valid``         1         in         north  0           M5     6.444               ``clk``      0 to 500   0 to 2000
``snoop_ready``         1         out        north  1           M5     8.028               ``clk``      0 to 500   0 to 2000
``snoop_addr``          0 to 45   in         north  2 to 47     M5     9.612 to 80.892     ``clk``      0 to 500   0 to 2000
``snoop_type``          0 to 3    in         north  48 to 51    M5     82.476 to 87.228    ``clk``      0 to 500   0 to 2000
``snoop_tag``           0 to 9    in         north  52 to 61    M5     88.812 to 103.068   ``clk``      0 to 500   0 to 2000
``response_valid``      1         out        north  62          M5     104.652             ``clk``      0 to 500   0 to 2000
``response_ready``      1         in         north  63          M5     106.236             ``clk``      0 to 500   0 to 2000
``response_region``     0 to 1    out        north  64 to 65    M5     107.820 to 109.404  ``clk``      0 to 500   0 to 2000
``local_valid``         1         in         north  66          M5     110.988             ``clk``      0 to 400   0 to 2000
``local_ready``         1         out        north  67          M5     112.572             ``clk``      0 to 400   0 to 2000
``local_addr``          0 to 45   in         north  68 to 113   M5     114.156 to 185.436  ``clk``      0 to 400   0 to 2000
``local_op``            0 to 1    in         north  114 to 115  M5     187.020 to 188.604  ``clk``      0 to 400   0 to 2000
``local_region``        0 to 1    in         north  116 to 117  M5     190.188 to 191.772  ``clk``      0 to 400   0 to 2000
``local_tag``           0 to 7    in         north  118 to 125  M5     193.356 to 204.444  ``clk``      0 to 400   0 to 2000
``decision_valid``      1         out        north  126         M5     206.028             ``clk``      0 to 400   0 to 2000
``decision_ready``      1         in         north  127         M5     207.612             ``clk``      0 to 400   0 to 2000
``decision_broadcast``  1         out        north  128         M5     209.196             ``clk``      0 to 400   0 to 2000
``decision_tag``        0 to 7    out        north  129 to 136  M5     210.780 to 221.868  ``clk``      0 to 400   0 to 2000
``backinv_valid``       1         out        north  137         M5     223.452             ``clk``      0 to 400   0 to 2000
``backinv_ready``       1         in         north  138         M5     225.036             ``clk``      0 to 400   0 to 2000
``backinv_addr``        0 to 39   out        north  139 to 178  M5     226.620 to 288.396  ``clk``      0 to 400   0 to 2000
``reg_req``             1         in         north  179         M5     289.980             ``reg_clk``  0 to 1800  0 to 2000
``reg_ack``             1         out        north  180         M5     291.564             ``reg_clk``  0 to 1800  0 to 2000
``reg_write``           1         in         north  181         M5     293.148             ``reg_clk``  0 to 1800  0 to 2000
``reg_addr``            2 to 7    in         north  182 to 187  M5     294.732 to 302.652  ``reg_clk``  0 to 1800  0 to 2000
``reg_wdata``           0 to 31   in         north  188 to 219  M5     304.236 to 353.340  ``reg_clk``  0 to 1800  0 to 2000
``reg_rdata``           0 to 31   out        north  220 to 251  M5     354.924 to 404.028  ``reg_clk``  0 to 1800  0 to 2000
``rst_n``               1         in         south  0           M5     10.908                           none       none
``reg_clk``             1         in         south  1           M5     19.740                           none       none
``reg_rst_n``           1         in         south  2           M5     28.572                           none       none
``test_mode``           1         in         south  3           M5     37.404              ``clk``      0 to 400   0 to 2000
``scan_en``             1         in         south  4           M5     46.236              ``clk``      0 to 400   0 to 2000
``scan_in``             0 to 16   in         south  5 to 21     M5     55.068 to 196.380   ``clk``      0 to 400   0 to 2000
``clk``                 1         in         south  22          M5     205.212                          none       none
``scan_in``             17 to 19  in         south  23 to 25    M5     214.044 to 231.708  ``clk``      0 to 400   0 to 2000
``scan_out``            0 to 19   out        south  26 to 45    M5     240.540 to 408.348  ``clk``      0 to 400   0 to 2000
======================  ========  =========  =====  ==========  =====  ==================  ===========  =========  =========

The bank's 173 pins all stand on its north edge, with ``clk`` in the middle.
The top places its eight instances in two rows of four, all with this edge to
the north.

.. Rows written by tclsh scripts/pin_table.tcl views/sf_bank/sf_bank_pins.csv

===========================  =======  =========  =====  ==========  =====  ================  =======  =================  =================
Port                         Bits     Direction  Edge   Order       Layer  Position, um      Clock    func, ps           shift, ps
===========================  =======  =========  =====  ==========  =====  ================  =======  =================  =================
``snoop_in_valid``           1        in         north  0           M5     5.580             ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``snoop_credit``             1        out        north  1           M5     6.060             ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``snoop_in_tag``             0 to 25  in         north  2 to 27     M5     6.540 to 18.540   ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``snoop_in_set``             0 to 7   in         north  28 to 35    M5     19.020 to 22.380  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``snoop_in_type``            0 to 3   in         north  36 to 39    M5     22.860 to 24.300  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``snoop_in_seq``             0 to 5   in         north  40 to 45    M5     24.780 to 27.180  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``response_out_valid``       1        out        north  46          M5     27.660            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``response_out_seq``         0 to 5   out        north  47 to 52    M5     28.140 to 30.540  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``response_out_region``      0 to 1   out        north  53 to 54    M5     31.020 to 31.500  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``local_in_valid``           1        in         north  55          M5     31.980            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``local_credit``             1        out        north  56          M5     32.460            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``local_in_tag``             0 to 25  in         north  57 to 82    M5     32.940 to 44.940  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``local_in_set``             0 to 2   in         north  83 to 85    M5     45.420 to 46.380  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``clk``                      1        in         north  86          M5     46.860                     none               none
``local_in_set``             3 to 7   in         north  87 to 91    M5     47.340 to 49.260  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``local_in_op``              0 to 1   in         north  92 to 93    M5     49.740 to 50.220  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``local_in_region``          0 to 1   in         north  94 to 95    M5     50.700 to 51.180  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``local_in_lookup_tag``      0 to 7   in         north  96 to 103   M5     51.660 to 55.020  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``local_in_stale``           1        in         north  104         M5     55.500            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``decision_out_valid``       1        out        north  105         M5     55.980            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``decision_done``            1        in         north  106         M5     56.460            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``decision_out_broadcast``   1        out        north  107         M5     56.940            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``decision_out_lookup_tag``  0 to 7   out        north  108 to 115  M5     57.420 to 60.780  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``backinv_out_valid``        1        out        north  116         M5     61.260            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``backinv_done``             1        in         north  117         M5     61.740            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``backinv_out_line``         0 to 36  out        north  118 to 154  M5     62.220 to 79.500  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``error_valid``              1        out        north  155         M5     79.980            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``error_set``                0 to 7   out        north  156 to 163  M5     80.460 to 83.820  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``error_way``                0 to 1   out        north  164 to 165  M5     84.300 to 84.780  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``rst_n``                    1        in         north  166         M5     85.260            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``scan_en``                  1        in         north  167         M5     85.740            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``test_mode``                1        in         north  168         M5     86.220            ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``scan_in``                  0 to 1   in         north  169 to 170  M5     86.700 to 87.180  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
``scan_out``                 0 to 1   out        north  171 to 172  M5     87.660 to 88.140  ``clk``  2.2845 to 502.284  2.2845 to 2002.28
===========================  =======  =========  =====  ==========  =====  ================  =======  =================  =================

Budgets
-------

The block is timed with the following external delays, with a minimum of 0 for
hold, each counted from the mean clock arrival at the block's registers. Each
budget is the share of the cycle taken outside the block, so the L2 side must
deliver inputs and capture outputs within it.

==========================================  ===========  ===============  ================
Interface                                   Clock        Input delay, ns  Output delay, ns
==========================================  ===========  ===============  ================
snoop and response (through the ring stop)  ``clk``      0.500            0.500
local and decision                          ``clk``      0.400            0.400
back-invalidate                             ``clk``      0.400            0.400
registers                                   ``reg_clk``  1.8              1.8
test pins, functional mode                  ``clk``      0.400            0.400
==========================================  ===========  ===============  ================

The test pins go with the local interface. ``scan_in[19]`` and
``scan_out[19]`` belong to the register port's chain and are timed against
``reg_clk``, with the same 0.400 ns. The budgets on ``clk`` are 50% and 40% of
the 1.000 ns cycle, the shares that release 1.2 had at 900 MHz (0.555 and
0.445 ns). A layout that signs off at 1 GHz also meets the 900 MHz budgets
(the specification, section The 1 GHz grade).

Every ready and valid that the block drives comes straight from a flop, and no
output depends combinationally on an input.

Clocks and resets
-----------------

``clk`` runs at 1 GHz and ``reg_clk`` at 250 MHz. The two are asynchronous,
and the block crosses between them internally. In scan shift both run at
100 MHz. Timing is closed at SS (0.63 V, 100 C) with 5% OCV and at FF for hold,
with 35 ps setup and 8 ps hold uncertainty.

``clk`` enters at the centre of the south edge. Inside the block the clock tree
balances the eight banks with the top's logic, so integration sees one
insertion delay for each clock, given in the Liberty view.

Both resets are active low and may be driven asynchronously. Each is
synchronized inside the block in assertion and release by a two-stage
synchronizer on its own clock, and must stay low for at least three cycles of
that clock while it runs. A core reset must be applied only together with a
reset or flush of the L2, because the filter forgets every region and drops
every accepted request.

=============  ===========  ===============================  ======================================  ================================
Pin            Clock        Clears                           Ports during and after                  Timing
=============  ===========  ===============================  ======================================  ================================
``rst_n``      ``clk``      every region, queue, victim,     ``snoop_ready``, ``local_ready`` and    ``func``: 1000 ps to the
                            counter and register but the     every output valid low by the third     synchronizers, no hold check;
                            register port                    ``clk`` edge; readies rise 287 cycles   ``shift``: 10 ns, straight to
                                                             after ``rst_n`` rises, once every bank  the registers
                                                             has swept its 256 sets, and ``STATUS``
                                                             bit 0 then reads 1
``reg_rst_n``  ``reg_clk``  the register port; an access in  ``reg_ack`` low; a request is taken in  ``func``: 4000 ps to the
                            flight ends without an           the first cycle after release           synchronizer, no hold check;
                            acknowledge                                                              ``shift``: 10 ns
=============  ===========  ===============================  ======================================  ================================

A request accepted in the first cycle after the readies rise is processed
normally. The register reset leaves the core domain, its counters and the
control register as they were. In test mode both synchronizers are bypassed
(see `Scan`_). The interface specification (Centaury-SF interface), section
Resets, states what each reset does in full.

Clock insertion delay and skew
------------------------------

Each bank has its own clock tree from its ``clk`` pin, and the bank's
insertion delay is what the top balances to. The top's tree brings ``clk`` to
the eight bank pins that much earlier than to its own flops, so that a bank's
registers and the top's flops see the same edge together. After the tree is
built, a bank whose pin comes early against the others gets a buffer ahead
of it, and the top's register branches one buffer more, so that the bank
registers at the ends of paths across the bank pins meet the top's flops
(the speed grade record). The bank's SRAM clock
pins hang on buffers of their own, one level above the leaf buffers of the
registers, so they see the edge a little before the registers, and the
bank's timing views give the top the registers' insertion delay. ``reg_clk``
reaches only the top's register port.

The figures below are from ``make clock-figures`` on the layouts of run
mend-b, with extracted
wires and propagated clocks. Each is a sink's arrival from the block's clock
pin, in ps, midway between the early and late arrival, given as the minimum,
mean and maximum over the sinks. The spare flops are sinks like any register.

=================================  ======  =====================  =====================
Sinks                              Count   SS                     FF
=================================  ======  =====================  =====================
``clk``, top registers             2,490   403.7, 416.0, 425.4    240.3, 249.1, 253.9
``clk``, bank registers, flat      28,152  390.7, 411.1, 426.8    233.7, 245.5, 258.2
``clk``, SRAMs, flat               32      382.0, 402.2, 419.0    235.5, 254.3, 269.8
``clk``, bank clock pins           8       212.9, 216.9, 224.4    125.7, 129.2, 133.7
``clk``, bank alone, registers     3,519   187.9, 204.1, 212.1    112.5, 120.9, 129.1
``clk``, bank alone, SRAMs         4       179.1, 195.2, 204.3    114.3, 129.7, 140.7
``reg_clk``, top registers         78      317.7, 319.6, 320.4    196.4, 198.2, 199.7
=================================  ======  =====================  =====================

The bank alone has 24.3 ps of skew over its registers at SS and 16.6 ps at
FF, with its SRAM clock pins kept on their own buffers. The port budgets allow 30 ps between the
top's flop and the bank's register on a path across a bank pin, tighter than
sign-off's own limit (the budgets document, section Bank ports). Over the
34,376 such paths of run mend-b that skew is at most 18.5 ps at SS and
12.3 ps at FF; ``make clock-figures`` fails beyond 30 ps. On the freeze layouts before release 1.0, where the SRAMs were
clocked 45 ps after the bank's registers, it was 47.2 ps at SS (run clock-a).

Power hookup
------------

The block's supply pins are the M9 straps of its M8 and M9 mesh, 1.6 um wide
at 20 um pitch for each net, and the chip grid must connect to every one of
them. The static IR target of 3% a rail covers the drop from those pins down
to the cells, and the chip's own drop above them is not part of it. The drops
of the two levels add, so the target is split between them as below. The 32
SRAMs are counted at 3 mW each, 96 mW in all. The workload run gives 208.6 mW
for the whole block at the typical corner at 1 GHz, SRAMs included (run
mend-b).

===========  ========  ===========================  ==============================================
Level        Share     Static drop, run mend-b      Fed at
===========  ========  ===========================  ==============================================
``sf_top``   2%        1.30%                        every M9 strap, the block's supply pins
``sf_bank``  1%        0.35%                        the 465 points where the top's M8 straps cross
                                                    the bank's M5 straps (248 ``VDD``, 217 ``VSS``)
sum          3%        1.65%
===========  ========  ===========================  ==============================================

The top's M8 straps cross every bank at 9.6 um pitch for each net, ``VDD`` and
``VSS`` 4.8 um apart, and reach the bank's M5 straps (0.12 um at 2.976 um
pitch) through via stacks of up to eight rows of cuts. Over the banks' rows
the top adds an inner ``VDD`` strap of 1.12 um in the gap above each ``VSS``
strap, with the same stacks to every bank ``VDD`` strap, so the top feeds
``VDD`` at more points than the bank's run assumes. The bank's own sign-off
run is fed only at those crossings, not along whole straps, so the drop along
its M5 straps counts in its 1%. The points are written by the bank's floorplan
step into ``build/sf_bank/power_sources.toml``, which the bank's sign-off
configuration reads.

Spare cells and the revision field
----------------------------------

Both levels hold groups of spare cells for metal-only changes. A group holds
one cell of each of the eight functions that the level's netlist uses most,
a second inverter, a tie-low cell for every input and a scan flop, all LVT.
Gates have open outputs and tied inputs; the flop is a sink of the clock
tree and a link of a scan chain with its D tied low. Cells are named
``spare_<group>_<function>`` (``spare_<group>_tie``, ``spare_<group>_flop``),
so a script finds them by name. The counts below are those of run mend-b.

=========  =======  ============  ===================================================
Level      Groups   Spare cells   Where
=========  =======  ============  ===================================================
bank       33       363           over the logic, every logic cell within 17.0 um of a
                                  group; clear of the column mouths and the SRAM
                                  corners beside them
top        47       518           the strip north of the banks, denser at the register
                                  block, counters and router; the register port's
                                  group also has a flop on ``reg_clk``
=========  =======  ============  ===================================================

The ID's low 16 bits are the revision. Each bit comes from a tie-high and a
tie-low cell in ``u_registers.u_revision`` (``g_bit[i].u_high`` and
``g_bit[i].u_low``), placed by the read data registers, and is wired to one
of the two. To change the revision in the metals, move each changed bit's
loads to its other tie. Release 1.2 reads 0x5346_0002, bits 0 and 1 moved
from the base's 0x0001.

CONTROL bit 2 freezes the event counters (the interface specification,
section Registers). It was taken as a metal-only change of the top from the
spare cells above, and nothing at the ports changed with it.

Scan
----

The block has 20 scan chains, two for each bank and four for the top level,
on ``scan_in`` and ``scan_out``. ``scan_en`` selects shift and is timed at
100 MHz. ``test_mode`` must be high throughout test. It drives the internal
resets straight from the reset pins and holds every clock gate open, so the
tester controls every flop. The lengths below were counted in the chain lists
of the final layouts of run mend-b. In
the bank the order within each chain follows the clock leaves.

=============================  ===========================  ===========  =====================
Chains                         ``scan_in``, ``scan_out``    Clock        Flops in each chain
=============================  ===========================  ===========  =====================
``u_bank0`` to ``u_bank7``     bits 2b and 2b+1 of bank b   ``clk``      1,760 and 1,759
top level                      bits 16, 17 and 18           ``clk``      830 each
top level, register port       bit 19                       ``reg_clk``  78
=============================  ===========================  ===========  =====================

That is 30,720 flops in all, the spare flops included, and the longest chain
takes 1,760 shift cycles, 17.6 us at 100 MHz. Every ASAP7 scan flop inverts,
so a chain of odd length (each bank's second, 1,759) delivers its pattern
inverted. The tester drives
``scan_in[19]`` and strobes ``scan_out[19]`` against ``reg_clk``, and every
other scan pin against ``clk``.

What the L2 must do
-------------------

The filter is correct only if the L2 keeps the rules in the interface
specification (Centaury-SF interface), section L2's side, which lists them in
full. These are the ones that most affect integration:

.. list-table::
   :header-rows: 1

   * - Rule
     - If it is broken
   * - ``backinv_ready`` and ``decision_ready`` never wait on the filter's
       other interfaces or on the ring
     - the ports can deadlock
   * - a back-invalidate is accepted only once the line has left the L2, its
       dirty data written back
     - the L2 keeps a line that the filter no longer counts, and a snoop to it
       can be answered 0
   * - a back-invalidate of a line with a decided miss cancels that miss, and
       the lookup is repeated later
     - the L2 keeps a line of a region that the filter has replaced
   * - local operations on one region are sent in program order
     - a region's count or state can end wrong
   * - every miss lookup is followed by exactly one fill or one evict of that
       line, unless a back-invalidate cancels it
     - the region's count stays too high or too low

Fills and evicts that the L2 presented by the edge at which it accepted the
last back-invalidate of their region are ignored by the filter, as the
interface specification gives in section Stale fills and evicts.

The 512-set derivative
----------------------

The 512-set derivative is delivered as one hard macro, ``sf_top_512``,
which contains eight instances of the hardened bank ``sf_bank_512``. It
goes beside the L2 controller and ring stop of the part with a 4 MB L2 in
each cluster, and connects as the product does. Its behaviour at the ports
and registers is stated in the interface specification, section The 512-set
derivative. The derivative has not been laid out yet, so its outline, pin
positions, clock figures, power, chain lengths and spare cell counts are not
given here.

Pins
~~~~

``sf_top_512`` has the product's top pins, with the same names, widths,
directions and order (section `Pin order`_). Every interface to the L2
controller is on the north edge in the controller's order, west to east,
with the register port at the east end, and the clocks, resets and test pins
are on the south edge with ``clk`` at its centre.

``sf_bank_512`` has the product bank's pins, names and order, all on its
north edge. Five buses differ in width, which gives 174 pins where the
product's bank has 173.

=======================================  ==============  =================  =================================
Port                                     Product, bits   Derivative, bits   Contents in the derivative
=======================================  ==============  =================  =================================
``snoop_in_tag``, ``local_in_tag``       26              25                 address bits 45 to 21
``snoop_in_set``, ``local_in_set``       8               9                  address bits 20 to 12
``error_set``                            8               9                  the full set, the half in bit 8
``backinv_out_line``                     37              37                 address bits 45 to 9, unchanged
=======================================  ==============  =================  =================================

Budgets, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's port budgets are the product's (section `Budgets`_), and
the bank's ports keep 500 ps in ``func`` and 2000 ps in ``shift``. ``clk``
runs at 1 GHz and ``reg_clk`` at 250 MHz, asynchronous, with scan shift at
100 MHz and the product's corners and uncertainties. Inside the block
``clk`` runs from the south edge up the middle channel and in matched
branches to the eight bank pins, balanced with the top's registers, so
integration sees one insertion delay for each clock, given in the Liberty
view.

The resets behave as the product's (section `Clocks and resets`_). After a
core reset the readies rise once every bank has swept its 256 set addresses,
both halves at once, 287 cycles after ``rst_n`` rises as in the product.

Power
~~~~~

The supply pins are the M9 straps of the top's M8 and M9 mesh, as in the
product, and the chip grid must connect to every one of them. The static IR
target is 3% a rail, shared as 2% at the top and 1% in the bank. The 64 SRAMs
are counted at 3 mW each, 192 mW in all. The block is estimated at about
414 mW, or about 51 mW a bank, which is not a measured figure.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

The derivative has the product's 20 scan chains on the same pins: bits 2b
and 2b+1 of ``scan_in`` and ``scan_out`` for bank b, bits 16 to 18 for the
top on ``clk``, and bit 19 for the top's register port on ``reg_clk``.
``test_mode`` and ``scan_en`` work as in the product (section `Scan`_).

Both levels carry spare cell groups made up as the product's, from the
functions that each level's own netlist uses most, and named alike. They
make 1.5 to 3% of each level's placed cells, with a group within about
20 um of every logic cell, and the top's register port group also holds a
flop on ``reg_clk``.

Registers
~~~~~~~~~

The ID register reads 0x5347_0002, where the product reads 0x5346_0002.
The revision bits come from the same tie cells in ``u_registers.u_revision``,
so a metal change can move them. Software that reads the ERROR register must
use the derivative's fields, bank in bits 13 to 11 and set in bits 10 to 2.
The rules that the L2 must keep (section `What the L2 must do`_) are the
product's.
