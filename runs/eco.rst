Late ECO: zero-count victim preference on the routed bank
==========================================================

The architecture's one change after the RTL freeze makes victim selection take
a valid way with good parity and a line count of zero before the pseudo-LRU
way. The RTL in ``rtl/`` carries the change, and ``eco/zero_count_victim.patch``
holds it as a patch. The bank's signed-off layout is not rebuilt for it: the
ECO replaces the gates of ``u_update.u_victim_select`` in the routed bank and
leaves every other cell where it was. One hardened bank serves all eight
instances, so the top's netlist and layout stay as signed off.

The figures below are from run eco-c, on the tree of commit 2009812 (the ECO
merged over the closure commit adf0ee1), unless a run is named. The release
run release-a (commit 970ed6f, a clean checkout with an empty build folder)
gave the same DEF, netlist and figures.

Base
----

``make eco-base`` (the bank's ``route-bank`` and ``views-bank`` whenever
``eco/`` holds a patch) builds the base from ``build/eco_base/rtl/``, a copy of
the RTL with the patch reversed, through the same flow at four threads. Its
final DEF is byte for byte the one of the closure run (SHA-256 995ebe0c...
for both, and for the integration run int-a before them), so the ECO starts
from the signed-off bank.

Synthesis keeps the victim select as a module with the ports of the text, so
its gates carry the instance's name in the routed bank and the nets on its
border keep the names of the parent. In the base the module's count inputs are
read by no gate, but their nets are driven, since the forwarded count also
feeds the next-state logic.

The ECO stage
-------------

``scripts/eco_victim_select.tcl`` runs as a variant of the flow on the base's
routed database:

#. It reads the module ``sf_victim_select`` of the patched netlist
   (``build/sf_bank_eco/synth.v``) and the base netlist's port list of the
   instance.
#. It finds the old gates by the instance name and the border nets by the
   port list, and follows a net that repair has removed to the first net that
   still stands. Every border net must be found, or the stage stops.
#. It keeps an old cell that a parent gate reads (``_32_`` and one repair
   buffer in eco-c), removes the other 29 and adds the 56 gates of the new
   module, wired to the existing valid, parity, count, pseudo-LRU and output
   nets. The parity trees, tag compares and SRAM read nets are not touched.
#. Each new gate frees the filler sites of its own row around its place near
   its fan-in. The new gates are placed with every other cell locked, and
   fill is placed again.
#. Only the nets whose pins changed are routed again, by incremental global
   routing and detailed routing. No register is added, so the scan chains and
   the clock tree stay as they are.
#. The flow's last stages write the layout, netlist, parasitics and GDS of
   the variant ``eco``, and ``make eco`` writes the ECO bank's views, compares
   its LEF with the base's and proves its netlist equal to the patched RTL.

The stage prints its summary (``build/sf_bank_eco/summary.txt``):

.. code-block:: text

   ECO summary
     cells removed: 29 (0 of them dead repeaters)
     cells added: 56
     cells resized: 0
     fillers removed: 296
     fillers added: 199
     nets rerouted: 85 (51 of them new)
     base: SRAM to update register setup at SS 157.3 ps, SRAM read setup at SS 147.1 ps
     base: worst setup at SS 119.7 ps, worst hold at SS 26.9 ps, at FF 12.5 ps
     ECO: SRAM to update register setup at SS 151.7 ps, SRAM read setup at SS 151.7 ps
     ECO: worst setup at SS 119.7 ps, worst hold at SS 26.9 ps, at FF 12.4 ps

No timing or hold repair was needed. The frozen check of sign-off counts 56
cells added, 29 removed, none resized or moved and 112 nets rerouted, the
script's 85 and the neighbours that the router moved to make way.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (closure run)
     - ECO (eco-c)
   * - SRAM read to update register setup at SS, flow's extraction, ps
     - +157.3
     - +151.7
   * - worst setup at SS, sign-off, ps
     - +129.0
     - +129.9
   * - worst hold at FF, sign-off, ps
     - +12.7
     - +12.7
   * - synthesized cells of the bank
     - 11,832
     - 11,770 (the patched netlist)
   * - placed cells (sign-off)
     - 15,573
     - 15,600
   * - die, um
     - 93.744 x 74.4
     - 93.744 x 74.4, every pin in place
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - IR drop
     - 0.35%
     - 0.35%

The SRAM loop keeps 151.7 ps after the change, above the 60 ps that the plan
reserved for it.

Equivalence
-----------

The project's own run (``make eco-equiv``) proves the ECO netlist equivalent
to the patched RTL. Sign-off's ``equiv`` compares the ECO netlist with the
resynthesized patched RTL and ``rtl`` with the RTL; both pass. The LEF of the
ECO bank equals the base's in outline and all 174 pins, the 172 signal pins
and the two supplies (``make eco-lef-check``), and the comparison fails on the moved pin of
``tests/cases/lef_pin_moved``.

What failed on the way
----------------------

Runs eco-a and eco-b, on an earlier base made before the bank's repair kept
60 ps of setup slack:

* The net of ``plru[0]`` was gone: repair had removed its inverter and fed the
  loads from the flop's ``QN``. The script follows the base netlist from a
  lost net to the first net that stands, and gives the new gates an inverter
  of their own where the way leads through one.
* A parent gate read a net inside the module, and the first run stopped there
  (``FLW-0814``). The script now keeps every old cell that drives a parent
  load, with its fan-in up to the module's outputs.
* With the new gates synthesized as the base is, the loop missed setup at SS
  by 33.5 ps through five levels of the new priority logic, and timing repair
  of the new gates alone changed nothing (``RSZ-0062``). Synthesis saw some
  300 ps more spare in that loop than the routed bank has, so it built the
  victim select for area. The ECO's synthesis now takes a margin of 350 ps on
  the SRAM loop, and only the victim select's gates of that netlist go into
  the layout.
* Removed fillers are no cells to the frozen check, so listing them under its
  exceptions failed its item ``listed``. The exceptions name the removed gates
  alone, with the reason in ``signoff/sf_bank_eco.toml``.
* One window for all new places cleared 3,260 fillers. Each new gate now
  clears its own row about its place.

Sign-off
--------

In eco-c, ``signoff run signoff/sf_bank_eco.toml`` passed 30 checks, ``frozen`` among
them, and failed only ``record``, because ``runs/signoff.csv`` had no row of
the ECO bank yet.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 63 s
           note: placement: frozen.except allows 29 changes
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  rtl          7 of 7 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 1053 s

Sign-off takes no ``--record`` beside ``--release``, so run
release-pre (commit 059e758, a clean checkout) wrote those rows with a whole
run of the bank and the top's figure checks, and release-a then ran both ECO
configurations with ``--release``:

.. code-block:: text

   LEF MATCH: sf_bank, size 93.744 BY 74.4, 174 pins
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sf_bank_eco: 31 passed; not applicable: antenna, levels, faults

In release-a the bank's mutants were all caught (100% and 100%), after the
bench gained cases for the two survivors of eco-c (a set whose only good way
is way 0, and a live victim whose tag has the upper bits set).

The top
-------

The top's netlist and layout are those of the closure run. Its GDS held the
base bank's drawing, so sign-off's ``lvs`` on the top's ECO configuration
first failed with ``sf_bank is not drawn as in its library``. ``make
eco-top-gds`` runs the flow's merge again on the top's final DEF with the ECO
bank's GDS, and ``lvs`` then passed (7 of 7). In release-a the top's ECO
configuration, on the ECO bank's GDS, LEF, Liberty views and report, gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 512 s
   PASS  slack        36 of 36 items passed, 651 s
   SIGNOFF PASS sf_top_eco: 31 passed; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Figure, ps
     - closure-a (base bank)
     - release-a (ECO bank)
   * - top, func setup at SS and hold at FF
     - +121.2, +13.5
     - +121.2, +13.5
   * - flat, func setup and hold at SS
     - +119.4, +26.9
     - +119.4, +26.9
   * - flat, func setup and hold at FF
     - +311.8, +12.5
     - +311.8, +12.4
   * - flat, shift hold at FF
     - +12.5
     - +12.4
   * - top flop to bank register skew, SS and FF
     - 22.5, 19.3
     - 22.5, 19.3

Flat timing was run again on the ECO bank's netlist and parasitics, at SS and
FF in both modes, and the scan shift through all 20 chains, the clock figures
and the target checks passed on the ECO build.

On the bank of release 1.1
--------------------------

The bank's layout was built again for its global routing (bank routing
record), so the ECO ran again on the new base, through the same scripts and
with no change to them. In run record-e (commit 851335a, a clean checkout):

.. code-block:: text

   cells removed: 29 (0 of them dead repeaters)
   cells added: 56
   cells resized: 0
   fillers removed: 283
   fillers added: 187
   nets rerouted: 86 (51 of them new)
   base: SRAM to update register setup at SS 137.8 ps, SRAM read setup at SS 137.8 ps
   ECO: SRAM to update register setup at SS 137.8 ps, SRAM read setup at SS 137.8 ps
   LEF MATCH: sf_bank, size 93.744 BY 74.4, 174 pins
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...

The SRAM loop keeps 137.8 ps at SS through the ECO, against the 60 ps that
the late change was given. Sign-off's frozen check counted 115 rerouted nets
in the release run release-b, whose bank configuration ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sf_bank_eco: 31 passed; not applicable: antenna, levels, faults The top is laid out again on the new bank's views
and merged with the ECO bank's GDS as before.
