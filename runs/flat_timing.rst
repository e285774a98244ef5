Flat timing across both levels
==============================

Run flat-a, on 2026-12-20, uncommitted (on 3c3c7e9), on the final layouts of
route-c (bank) and route-f (top). ``make flat-timing`` reads both final
netlists, links the top with its eight banks as modules, reads the top's
extracted wires and each bank's under its instance name, and times the top's
constraints with propagated clocks, one session for each mode and corner. The
SRAM's cells get the bank's 10% derate, as it has a typical view only, so the
paths through it are estimates.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack, ps
     - Hold slack, ps
     - Worst setup end
     - Worst hold end
   * - func, SS
     - +59.3
     - +33.0
     - ``u_bank*/u_update.update_valid``
     - ``u_bank*/u_local_queue.g_entry[3].entry[42]`` (scan input)
   * - func, FF
     - +307.8
     - +9.5
     - ``u_counters.none_event``
     - ``u_backinv_merge.backinv_valid``
   * - shift, SS
     - +7,457.2
     - +33.0
     - ``scan_out[0]``
     - as in func
   * - shift, FF
     - +7,698.4
     - +9.5
     - a bank's scan input
     - as in func

TNS is 0 everywhere. The worst setup path of the design stays inside the
banks, from the SRAM read data into the update register, and every bank
gives the same +59.3 ps, since the top delivers the clock to each bank pin
at its own time and the bank's tree does the rest.

Paths across a bank's edge, clock pins aside:

.. code-block:: text

   func, SS, setup
   scan_out[0] (output)                 1007.81  884.56  123.25 (MET)
   u_reorder_buffer.entry_region[27][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1401.99 1256.98  145.00 (MET)

   func, FF, hold
   error_set_q[5][3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  243.65  286.42   42.76 (MET)
   u_backinv_merge.g_fifo[6].u_fifo.entries[0][36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  240.50  286.30   45.81 (MET)

The bank's port budgets split the period in the middle, 555 ps on each side
of the pin (the budgets document, section Bank ports). Flat, the worst
functional path across the edge, a bank's region response into the reorder
buffer, keeps 145 ps, and the bank input that binds in the bank's own run
keeps 347.7 ps (``u_bank3/backinv_done`` into ``u_issue.access_stale``), so the
split holds with room on both sides. The worst hold across the edge has
42.8 ps.

In the top's own run the worst hold at FF was +10.0 ps, and flat it is
+9.5 ps on the same end, so the bank's view gives the top a faithful clock
arrival. In the bank's own run the worst hold at FF was +10.5 ps on a scan
input, and flat the banks' worst is +13.3 ps.

Freeze pass
-----------

Runs flat-b and flat-c time the freeze layouts (bank freeze-d). In flat-b the
top was built with the first pass's hold margin of 15 ps, and hold missed at
FF on the top's own input ports:

.. code-block:: text

   u_decision_merge.g_fifo[4].u_fifo.entries[5][4]$_DFFE_PP_/SI   -7.32 (VIOLATED)
   u_reorder_buffer.entry_region[12][0]$_DFFE_PP_/SI              -4.83 (VIOLATED)
   u_local_stage.skid_data[42]$_DFFE_PP_/D                        -3.38 (VIOLATED)

The input delays count from the mean clock arrival at the registers. Flat,
that mean takes in the banks' registers too and comes out at 202 ps at FF,
while the capturing flop above is clocked at 249 ps, so the top's own
sign-off, whose mean covers its own registers only, saw these paths with
more hold. The top now repairs hold to 40 ps. In flat-c, on that top:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack, ps
     - Hold slack, ps
   * - func, SS
     - +74.8
     - +36.5
   * - func, FF
     - +308.1
     - +13.6
   * - shift, SS
     - +7,382.7
     - +36.5
   * - shift, FF
     - +7,679.4
     - +13.6
