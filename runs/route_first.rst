Routing: first pass of both levels to GDS
=========================================

Runs route-a to route-c (bank) and route-d to route-g (top), on 2026-12-20,
uncommitted (on 3c3c7e9), with eight cores. Each run goes from the synthesized
netlist to the final layout in the ``final`` variant of the flow, in a build
folder of its own. The SRAM has a typical view only, so every figure that
touches it is an estimate.

Clock tree and repair
---------------------

The tree is built of BUFx12 with its skew bounded to 20 ps. The SRAM clock pins
leave the net for the build and are hung on the nearest leaf that no clock gate
drives afterwards. The constraints are then read again, since the port delays
count from the built tree's mean arrival, and setup and hold are repaired at SS
and FF with a hold margin of 15 ps. In the bank the tree reached 2,823 sinks
with 242 buffers:

.. code-block:: text

   [INFO CTS-0901]  Latency 187.9 - 205.7 ps, skew 17.8 ps, largest slew at a register 44.6 ps, wire 6608 um
   worst slack max 30.0
   worst slack min -23.3
   [INFO RSZ-0032] Inserted 1826 hold buffers.
   worst slack max 45.0
   worst slack min 15.0

Most of the hold buffers sit on the scan paths, where a flop's output runs
straight into the next flop's scan input, and on the SRAM inputs. In the top the
tree starts the bank clock pins about 200 ps before the strip's flops, which is
the bank's own insertion delay in its timing view (197 ps at SS), so bank and
strip flops see the clock together:

.. code-block:: text

   [INFO CTS-0901]  Latency 206.8 - 414.3 ps, skew 207.5 ps, largest slew at a register 37.5 ps, wire 6549 um
   [INFO CTS-0102]  Path depth 4 - 11

The reported skew is that offset, not a fault.

Fill
----

In route-a the platform added the decap cells of the RVT and SLVT libraries to
the fill list, although the flow names fillers only. Decaps carry M1 shapes that
the router has not seen, so the list is now overridden. In route-b, with LVT
fillers alone, the fill stopped:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Each Vt needs fillers of its own implant, and route-c fills with the fillers of
all three (77,486 instances in the bank).

Register port and scan enable at the top
----------------------------------------

In route-d the top missed setup at SS by 45 ps on 47 endpoints, all scan enable
pins of the register port's flops on ``reg_clk``:

.. code-block:: text

   u_register_port.reg_rdata[19]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) 1065.93 1111.18  -45.26 (VIOLATED)
   u_register_port.request_level$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) 1065.97 1109.48  -43.51 (VIOLATED)

``scan_en`` is timed against ``clk`` and carries the shift period on its paths,
but into ``reg_clk`` flops the bound between the two clocks (one core period,
clock latency ignored) took precedence. The pin's 445 ps and the tree's mean
arrival of 407 ps left 260 ps for a wire across the die. The top's functional
constraints now give these paths the shift period as well. Before the change
the repair after the tree chased these ends with 452 buffers and 1,273 Vt swaps.

.. list-table::
   :header-rows: 1

   * - Top, setup at SS
     - route-d
     - route-e
   * - WNS, ps
     - -45.3
     - +127.8
   * - TNS, ps
     - -1,993
     - 0
   * - worst path
     - ``scan_en`` to ``u_register_port.reg_rdata[19]``
     - a bank input from the router

Via stacks of the top's grid
----------------------------

The stacks from the top's M8 straps down to the banks' M5 straps had their V6
cuts 34 nm apart, in arrays of 24 by 2:

.. code-block:: text

   - via6_7_120_1600_24_2_66_66 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 34 34 ...

The DRC deck's rule V6.S.1-2-3 asks for 45 nm. This was found by reading the
via definitions of route-e against the deck, before the top's DRC had run.
In route-f every stack from M5 to M8 has a cut pitch of 78 nm, which leaves
one column of 20 cuts on each 0.12 um M5 strap under a 1.6 um M8 strap:

.. code-block:: text

   - via6_7_120_1600_20_1_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46 ...

Route-f repaired to +55.7 ps and 15.0 ps of hold after the tree (route-e to
+49.1 ps and 15.0 ps), and routed with no violation.

Routing
-------

Global routing left no edge over its real tracks, but some over the capacity
that the flow's 25% layer adjustment leaves, near the top of the logic column
between the eastern SRAM pair (105% of what detailed routing can fill, at
58 um, 41 um):

.. code-block:: text

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.

Detailed routing of the bank went from 986 violations after its first pass to
none after its sixth, in nine seconds, and the top's from 1,319 to none in six
passes, also in nine seconds. Both levels route with no violation.

Sign-off of the bank
--------------------

The bank's whole run on route-c ends in FAIL only because the pending list
still held rows for checks that now pass. Those rows are gone. Open are the
mutants (21 of 30 and 10 of 20 caught), the record, and three unread inputs,
``local_in_line[2:0]``, which the port list carries and no bank operation
needs. They are now listed under ``[[allow]]``.

.. list-table::
   :header-rows: 1

   * - Bank figure (route-c)
     - func
     - shift
   * - setup slack at SS, ps
     - +55.4
     - +7,499
   * - setup slack at FF, ps
     - +287.1
     - +7,731
   * - hold slack at SS, ps
     - +32.6
     - +32.6
   * - hold slack at FF, ps
     - +10.5
     - +10.5

The worst setup path is a port path, ``backinv_done`` into
``u_issue.access_stale``, and the worst hold path runs from ``scan_in[0]``
through two hold buffers. TNS is 0 in every mode and corner. The router's
checker and the DRC deck find nothing beyond the stock markers (15,891), the
kit has no antenna rules, and LVS passes. Power on the workload is 24.0 mW, of
which 22.2 mW are the SRAMs, and the static drop is 2.4 mV (0.34%, limit 1%),
fed only at the points below the top's M8 straps. The clock reaches the
registers at 186 ps (SS) with 26.6 ps of skew and 16.8 ps at the port
registers. The die is 96.714 x 64.800 um, the core 54.0% full at the floorplan
and 59.2% at the end, with 13,023 standard cells, 83 of them SLVT (0.6%).

Flat timing
-----------

The flat run reads both final netlists, links the top with its banks as
modules, and reads each bank's extracted wires under its instance name.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack, ps
     - Hold slack, ps
   * - func, SS
     - +59.3
     - +29.8
   * - func, FF
     - +304.3
     - +5.9
   * - shift, SS
     - +7,444.6
     - +29.8
   * - shift, FF
     - +7,699.0
     - +5.9

The worst setup path lies inside the banks (``u_update.update_valid``), the
worst hold path in the top (a scan input of ``u_decision_merge``). Hold in the
top is 4 ps worse flat (+5.9 ps) than in the top's own run (+10.0 ps).

Scan
----

The shift simulation of both final netlists passes every chain: 16 bank chains
of 1,412 and 1,411 flops and the top's chains of 816, 815, 816 and 48 flops,
each checked over 1,476 to 2,840 bits. Given a chain length one short, it
failed with 743 wrong bits, and with one scan input of the bank tied low it
failed on the eight chains through that flop (5,883 wrong bits).

Sign-off of the top
-------------------

Route-f, the top on 78 nm stacks, had its whole run fail two checks:

.. code-block:: text

   FAIL  crossings    4 of 6 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_register_port.reg_rdata[15] (reg_clk) to scan_out[19] (clk).
        fail other/rst_n: reg_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  drc          3 of 4 items passed
        fail rule/M6.W.2: 1253 of 'Max. vertical width of M6 : 640nm' at (207.04, 70.68) in sf_top, (210.01, 70.68) in sf_top ...

The register port's flops on ``reg_clk`` make a scan chain of their own, and
its tail drives ``scan_out[19]``, which the functional constraints time
against ``clk`` like every scan output. That path carries shift data only and
is now listed as a crossing of scheme other in functional mode. The shift
mode's entry for the reset pins named ``reg_rst_n`` too, which no crossing
matched there, so it names ``rst_n`` alone.

The markers stand 2.976 um apart, the M5 strap pitch, on every stack from M5
to M8. With 20 rows of cuts the stack's M6 pad was 1.572 um long across M6's
direction, where the deck allows 640 nm. Route-g limits each stack to eight
rows of cuts, which gives a 600 nm pad. Its whole run passed every check but
``levels``, because the bank's GDS had been written again after the bank's own
run, so that no run had judged it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3904 s
   FAIL  levels       0 of 1 items passed, 0 s
        fail sf_bank: no run of its own has judged this GDS; see 'signoff help levels'

.. list-table::
   :header-rows: 1

   * - Top figure
     - route-f
     - route-g
   * - setup slack at SS, ps
     - +128.3
     - +117.6
   * - hold slack at FF, ps
     - +7.1
     - +8.1
   * - M6.W.2 markers
     - 1,253
     - 0
   * - cuts in each M5 to M8 stack
     - 20
     - 8

Both ran on the tree before the RTL freeze. The runs after it, with their
whole sign-off runs, are recorded in ``freeze.rst``.

Not checked here
----------------

The bank's rails on its south edge reach 9 to 23 nm below the die, which
global routing warns of (GRT-0041) and no check has failed on.
