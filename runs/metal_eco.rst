Metal-only ECO of the top: counter freeze
=========================================

Architecture's change after release 1.1 (CONTROL bit 2 freezes the counters,
ID 0x5346_0002) is taken on the routed base top as a metal-only ECO: spare
cells and revision ties of the base are rewired, and no cell is added,
removed, resized or moved, fill included. Figures are from run spare-k (commit
ad1cc91, ``make top-eco``), whose layouts the release run builds again.

Logic
-----

``scripts/eco_counter_freeze.tcl`` reads the routed base and finds what it
joins by query: named registers (``force_broadcast``, ``clear_counters``,
``request_write``, ``request_wdata[0]`` and ``[2]``, ``read_data[2]``), the
nine counter clock gates, and the revision ties. It checks the shape of the
logic that it reads and stops where that differs. ``force_broadcast``'s next
state is one AO33 of two terms, and the freeze register takes the same
three nets: reset_ok, the CONTROL write and its complement. The complement
of the CONTROL write is an OR3 of the access's complement, the address
decode and ``request_write``'s QN; without the last it is the complement of
a CONTROL access.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Logic
   * - freeze register
     - SDFHx1, AND2x2 and AO32x1 of the group beside ``force_broadcast``,
       two INVx1 of the next
     - D = reset_ok & (write_n & freeze | write & wdata[2]), freeze = !QN
   * - CONTROL bit 2 read
     - OR2x2, INVx1, AO21x1 by ``read_data[2]``
     - read_data[2].D = old D | (CONTROL access & freeze)
   * - counters may step
     - two INVx1, OR3x1 by the counters
     - may_step = !freeze | clear | !reset_ok
   * - each counter's clock-gate enable
     - nine AND2x2, one by each gate
     - ENA = old enable & may_step
   * - revision 0x0002
     - ties of bits 0 and 1
     - bit 0 from its tie-high to its tie-low, bit 1 the other way

.. list-table:: Spare cells and ties rewired (distance from the cell to what it joins)
   :header-rows: 1

   * - Cell
     - Joins
     - um
   * - ``spare_25_flop`` SDFHx1
     - the freeze register, by ``force_broadcast``
     - 7.1
   * - ``spare_20_inv``, ``spare_20_inv_second`` INVx1
     - freeze from the register's QN; ``wdata[2]`` from its register's QN
     - 3.8, 3.9
   * - ``spare_25_and2`` AND2x2, ``spare_25_ao32`` AO32x1
     - reset_ok and ``wdata[2]``; the freeze register's next state
     - 2.8, 4.0
   * - ``spare_24_or2`` OR2x2, ``spare_22_inv_second`` INVx1,
       ``spare_24_ao21`` AO21x1
     - the CONTROL access and its complement; bit 2 into ``read_data[2]``
     - 5.1, 6.4, 4.8
   * - ``spare_27_inv``, ``spare_27_inv_second`` INVx1, ``spare_26_or3``
       OR3x1
     - clear, reset, counters may step
     - 3.2, 3.3, 4.0
   * - ``spare_23``, ``_27``, ``_26``, ``_20``, ``_28``, ``_22``, ``_44``,
       ``_24``, ``_47`` AND2x2
     - the enables of backinvs, direct, evicts, fills, lookups, parity,
       snoops, snoops_none and unknown
     - 3.8, 8.0, 8.1, 9.7, 11.3, 12.5, 17.6, 20.9, 23.5
   * - ``u_registers.u_revision/g_bit[0]`` and ``g_bit[1]``
     - bit 0 from ``u_high`` to ``u_low``, bit 1 from ``u_low`` to
       ``u_high``
     -

Twenty spare cells of ten groups and two revision bits are rewired; 520 spare
cells stay unused.

The clock gates' enables are (step and not frozen) or clear or reset, which
is the RTL's, with the data path unchanged, so a clear and the reset still
reach a frozen counter and ``test_mode`` holds every gate open.

Routing
-------

Only the nets whose pins changed are routed: 49 nets, in a scratch
session from the edited DEF in which every other net is special wiring with
its shapes as special boxes (``scripts/eco_route_nets.tcl``). Clock nets'
shapes under their non-default rule get boxes grown by the rule's extra
spacing, so that new wiring keeps its distance. The changed nets are limited
to M2 to M6, where their old wiring lies, and their wiring is then spliced
into the edited DEF (``scripts/eco_splice_nets.py``); nothing else of the
scratch session is kept.

.. code-block:: text

   ECO route summary
     changed nets routed: 49 of 49
     held nets: 20936
     layers: M2-M6
     router calls: 1
     router violations on changed nets: 0
     violations between held nets in this session: 1842
     time: 8.2 s

The 1,842 violations between held nets are the grown boxes against their
neighbours in the scratch session; none is in the spliced layout, whose held
nets are the base's own wiring. The 49 nets are the nine old enable nets and
the nine new ones, the tie nets of the ten groups used, the scan link from
the freeze flop, the nets that the new gates read (reset_ok, the CONTROL
write decode, the address terms, ``read_data[2]``'s old D, the QN nets of
``clear_counters``, ``request_wdata[2]`` and the freeze flop) and the nets
that the new gates drive, with the two revision bits. Four nets go or keep
one pin: the old revision bit nets and the unused ties' open outputs.

Masks
-----

``scripts/compare_wires.py`` compares every net's wiring, regular and
special, with the base's.

.. code-block:: text

   changed shapes by layer (removed, added):
     M2           rect          6     39
     M2           segment     197    173
     M3           rect          1     39
     M3           segment      54    164
     M4           rect          3     31
     M4           segment      27    155
     M5           rect          6     56
     M5           segment      14    102
     M6           segment       3     27
     via M1-M2    vias        154    173
     via M2-M3    vias         60    153
     via M3-M4    vias         31    149
     via M4-M5    vias         22    142
     via M5-M6    vias          6     54
   PASS: only allowed nets differ, and none of the 170 clock nets

Only the 49 routed nets and the four that go or keep one pin differ.

The changed layers are M2 to M6 and the vias V1 to V5, where the changed
nets' old wiring comes off and their new wiring goes on, and M1, where the
new vias to the rewired pins have their pads. V6, M7 and the supply layers
V7, M8, V8 and M9 are unchanged, as are every cell and filler in its place,
so the base layers are as in the base. These are the layers that the top's
ECO configuration names under ``[frozen]``. A first configuration named M1
as well, and the release run's frozen check failed on 50 new VIA12 on it
(run rel-c), which the wire comparison counts under the vias from M1 to M2.

Every clock net (170, found as the nets marked as clock in the base
and by trace from the clock ports and clock pins through repeaters) has the
same wiring as in the base; the comparison fails on a changed clock net, and
refuses ``tests/cases/wires_clock_moved``, where ``clk`` jogs one track on M3.

Timing of the new paths
-----------------------

``scripts/metal_eco_paths.tcl`` times every path through a net that the ECO
made, in both modes at SS and FF, from the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, ps
     - Hold, ps
   * - func, SS
     - +332.4 (core reset to the direct counter's gate enable)
     - +119.1 (``read_data[2]`` hold loop)
   * - func, FF
     - +676.6
     - +53.6
   * - shift, SS
     - +9,034.0
     - +119.1
   * - shift, FF
     - +9,491.3
     - +53.6

The new paths have more slack than the level's worst, so the ECO's setup and
hold are those of the base.

Sign-off
--------

The top's ECO configuration (``signoff/sf_top_eco.toml``) keeps outline,
ports, pins, pin order, the clock tree and the base layers under
``[frozen]``, and V6 to M9 as unchanged layers. It proves the ECO netlist
equal to the resynthesized patched RTL (``equiv``) and to the RTL (``rtl``).
The crossing entry of the register port's fields already names
``request_wdata``, which the freeze register reads, and the ``reg_clk`` spare
flop needs no entry of its own. Run rel-c, with M1 named as unchanged, failed
the frozen check on M1 alone; on the same build with 29a94eb's configuration
(run rel-c-top2): frozen 12 of 12 (outline, ports, pins and pin order 0
changes; clock tree 0 changes; base layers 0 changes; V6, M7, V7, M8, V8 and
M9 0 changes; figures cells added 0, resized 0, moved 0, nets rerouted 51),
equiv and rtl pass, crossings pass, slack +90.1 ps setup and +13.9 ps hold,
IR 1.90%. That run stopped during DRC, with no verdict. The release run
rel-f (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
af01109) gave SIGNOFF PASS on the configuration: 32 checks passed, frozen
12 of 12 (each item 0 changes; figures cells added 0, removed 2, resized 0,
moved 0, nets rerouted 51), equiv 6 of 6, rtl 6 of 6, DRC 0 violations
in the 177 windows that the deck ran, mutants 30 of 30 and 20 of 20, and its
record check equal to ``runs/signoff.csv``.

At 1 GHz (release 1.3) the base's router took ``reset_ok``, which the new
gates read, partly onto M7, and the ECO, which routes its changed nets on M2
to M6, took that M7 wire and its M6 to M7 via away with the rest of the net's
old wiring. The frozen check of run rec-d failed on V6 and M7, one change
each, and the configuration now names V7, M8, V8 and M9 as unchanged layers;
the base layers, outline, pins, pin order and clock tree stay frozen. The
ECO's mask set thus grows by V6 and M7 in this release. Keeping the ECO's
nets off M7 in the base would take them back out; that is not built.

The frozen check's figure of 2 removed cells stands beside 0 changes in base
layers. The base's and the ECO's final DEFs of run rel-f hold the same
783,123 components at the same places and orientations, and their netlists
the same 20,535 instances. In the ECO netlist two cells have no connection
left: the tie-high of revision bit 0 and the tie-low of bit 1
(``u_registers.u_revision/g_bit[0].u_high`` and ``g_bit[1].u_low``), whose
loads moved to the other tie of their bit. They stand placed in the layout,
and the figure is read here as those two cells.

A first trial of the method on a base of the same scripts routed 49 nets in
7.4 s with none of them in violation. A later base left three end-of-line
violations between a rewired AND2's output and the tie net at its
neighbour's input, abutted in their group; the spare cells now stand with two
free sites beside each (run spare-e), and the router called again on its own
wires did not clear them before that.

Database and GDS
----------------

The spliced database is written from DEF, so it lacks the base's stored flow
properties. Up to release 1.2 it lacked the global connection rules as well,
and the flow's final report warned that global connections were not set up
(ODB-0378). From release 1.3 ``scripts/eco_write_db.tcl`` adds the
floorplan's supply connection rules (``VDD`` and ``VSS`` by pin name) before
it saves the database (8bb7bde), and ODB-0378 is absent from the logs of
the release run rel-g. The supplies are in the DEF's special nets either
way, and the wire comparison and the frozen check judge the final DEF, not
the database.

A GDS used to carry the dates of its writing, so its SHA-256 differed from
build to build even for the same layout. From release 1.3 the final GDS of
both levels and the metal ECO's GDS pass through
``scripts/gds_fixed_date.py``, which sets every date record to one fixed
date (c0bb309). A file's sum then follows its content alone. The README's
release 1.3 file table gives the GDS sums of run rel-g, and the bank's files
built again in run base-g, beside it, have the same sums.

Weaknesses
----------

- The ECO script checks the shape of the logic that it reads (the
  broadcast-force state as one AO33, the address decode as an OR); a base
  whose synthesis maps that logic otherwise stops the script with an error,
  and the script must then be adapted to it.
- The ECO database lacks the flow's stored properties (section Database
  and GDS), so a later flow step on it would need them set again.
- Carried over from release 1.1: the bank ECO's synthesis keeps a 350 ps
  SRAM-loop margin; the Liberty views leave out -through/-to exceptions;
  sign-off's frozen check does not count removed fillers.
