Late ECO: zero-count victim preference on the routed bank
==========================================================

Runs eco-base, eco-a and eco-b, on 2026-12-20, on the uncommitted tree over
cad139e with the change in ``eco/zero_count_victim.patch`` applied to
``rtl/``. The change replaces the gates of ``u_update.u_victim_select`` in the
routed bank and leaves every other cell where it was.

Base
----

The base is the bank's normal layout, built by ``make eco-base`` from
``build/eco_base/rtl/``, a copy of the RTL with the patch reversed. Its DEF is
byte for byte the one that ``route-bank`` gave on the tree before the patch
was applied, two builds out of two. It is not the freeze-d layout, which was
made before synthesis kept the victim select as a module. The victim select
came out of the flow as 32 cells under its instance name: 28 gates of
synthesis, two output buffers and two cells that the flow's repair had
rebuilt (``remap3767``, ``remap3768``).

Three things in that layout were not as the synthesized netlist has them, and
the ECO script had to find them by query:

* The net of ``plru[0]`` (``_06207_``) is gone. Repair had taken out its
  inverter and fed the loads from the flop's ``QN`` (``_02622_``). The script
  follows the base netlist from the lost net to the first net that is still
  there and, since the way leads through an inverter, gives the new gates an
  inverter of their own (``eco_plru_0_``).
* A parent gate, ``_13933_``, reads ``u_update.u_victim_select/_07_``, a net
  inside the module. The first ECO run stopped there (``FLW-0814``). The
  script now keeps every cell under the instance name that drives a parent
  load, with its fan-in as far as the module's outputs. That keeps ``_32_``
  and the two output buffers ``rebuffer441`` and ``rebuffer454``.
* The count inputs are read by no old gate. Their nets are found by the names
  of the instance's port list in the base netlist.

Timing
------

In eco-a the new gates came from the patched RTL synthesized as the base is,
with the 60 ps margin on the SRAM loop. They routed clean, but the loop
missed setup at SS by 33.5 ps, through five levels of the new priority logic
(timed on the extracted wires of the flow, by ``scripts/eco_timing.tcl``):

.. code-block:: text

   _13585_/Y (OR2x2_ASAP7_75t_SL)                               793.0 ^
   u_update.u_victim_select/eco_063_/Y (AND3x1_ASAP7_75t_SL)    836.8 ^
   u_update.u_victim_select/eco_064_/Y (NOR2x1_ASAP7_75t_L)     864.4 v
   u_update.u_victim_select/eco_065_/Y (OA211x2_ASAP7_75t_SL)   913.6 v
   u_update.u_victim_select/eco_067_/Y (AO32x1_ASAP7_75t_L)     959.5 v
   u_update.u_victim_select/eco_077_/Y (AO331x1_ASAP7_75t_SL)  1012.3 v
   ...
   u_update.plru_write_bits[2]$_DFFE_PP_/D                     1282.9 v
   slack (VIOLATED)                                             -33.5

Timing repair on the routed bank, with every other cell held by dont_touch
and the sizes and threshold voltages of the new gates free, changed no cell
(``RSZ-0062``). The cause is in synthesis: its estimate saw
some 300 ps more spare in this loop than the routed bank has, so it built the
victim select for area. In eco-b the ECO's synthesis takes a margin of 350 ps
on the SRAM loop (``SRAM_LOOP_MARGIN``), and only the victim select's gates
of that netlist go into the layout. A margin of 200 ps gave 35.5 ps on the
loop. At 350 ps the module has 55 gates in place of 48, and the loop keeps
its slack.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-base
     - eco-a
     - eco-b
   * - SRAM to update register setup at SS, flow's timing, ps
     - +53.1
     - -33.5
     - +52.8
   * - worst setup at SS, flow's timing, ps
     - +49.0
     - -39.9
     - +42.5
   * - worst hold at SS and at FF, flow's timing, ps
     - +35.8, +13.4
     -
     - +35.8, +13.4
   * - worst SRAM read path at SS, sign-off, ps
     - +59.8
     -
     - +65.5
   * - worst setup at SS, sign-off, ps
     - +59.8
     -
     - +58.1
   * - worst hold, sign-off, ps
     - +13.7
     -
     - +13.7
   * - gates removed, added, resized
     -
     - 29, 49, 0
     - 29, 56, 0
   * - fillers removed, added
     -
     - 300, 244
     - 341, 240
   * - nets rerouted (ECO script, sign-off)
     -
     - 79
     - 86, 113
   * - router violations
     - 0
     - 0
     - 0

The sign-off figures of eco-base are from ``--only slack`` on
``signoff/sf_bank.toml``. In eco-b the worst setup path runs from
``u_update.update_valid`` through the count adder to
``u_update.update_word[0]``. It touches no new gate, but the forwarded count
bits now also drive the zero-count detect. The frozen check counts 56 cells
added, 29 removed, none resized or moved, and 113 nets rerouted, the 86 of
the script and those that the router moved to make way. The ECO bank's LEF
has the base's outline and all 174 pins in place (``make eco-lef-check``),
and the ECO netlist is equivalent to the patched RTL (``make eco-equiv``).

Sign-off
--------

``signoff run signoff/sf_bank_eco.toml`` on eco-b passed every layout,
timing, equivalence and frozen check, and failed the bench:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  slack        36 of 36 items passed, 190 s
   PASS  rtl          6 of 6 items passed, 811 s
   FAIL  bench        10 of 15 items passed, 672 s
           fail run/test=live_victim: BENCH FAIL at 1046.392 ns, edge 941 (live_victim): decision with tag 20 that no lookup waits for

The bench and its reference model in this tree still follow the old rule, so
the bench, coverage, mutant and gate-level checks failed with it. They change
with the RTL in a change of their own. A second run on the same layout, in a
copy of this tree with that change's reference model and bench as they stood
then, passed the bench, coverage and gate-level checks and failed the mutants
alone:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 942 s
   PASS  coverage     3 of 3 items passed, 1021 s
   PASS  gatesim      24 of 24 items passed, 1124 s
   FAIL  mutants      1 of 2 items passed, 1417 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Six of the survivors sit in ``rtl/sf_plru_array.sv``, whose bits now pick a
victim less often. That run wrote the ECO bank's rows of ``signoff.csv``.

Two things in the frozen check went otherwise than planned. The removed
fillers are not cells to it, so listing them under its exceptions failed its
item ``listed`` (300 names that match no change), and the exceptions now name
the removed gates alone. The first window for the fillers held every new
place at once and cleared 3,260 fillers; each new gate now clears its own
row about its place, 341 in all.

Not checked
-----------

The top was not laid out or signed off again with the ECO bank's views, and
flat timing was not rerun. The ECO bank is not signed off until the bench
change lands and its mutant score is back at 85%. The base keeps 59.8 ps on the SRAM loop by
sign-off, under the 60 ps that the plan keeps for the change, since the
victim select has stood as a module.
