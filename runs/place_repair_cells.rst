Placement: cells taken by the repair after detailed placement
=============================================================

Runs place-c, place-d and place-e, on 2026-12-20, uncommitted (on c4e574a),
both levels through detailed placement and the flow's timing repair, timed at
SS and FF with ideal clocks, estimated wires, scan flops, clock gates, 5% OCV
and the clock uncertainty, at 1.111 ns. The SRAM has a typical view only, derated by
10%, and the top rests on the bank's abstract, so these figures are estimates.

The netlists of place-c held 2,578 fractional-drive cells in the bank and
3,404 in the top (``INVxp33``, ``HB1xp67``, ``NAND2xp33`` and the like), which
the platform bars and which neither synthesis nor the earlier stages had
used. The flow's timing repair after detailed placement runs in a session of
its own that does not set the cell restrictions, and it took them there. A
hook now sets them before that repair, and the netlists of place-d hold none.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank, place-c
     - bank, place-d
     - top, place-c
     - top, place-d
   * - setup WNS at SS, ps
     - +59.9
     - +63.6
     - +86.8
     - +119.5
   * - setup TNS at SS, ps
     - 0
     - 0
     - 0
     - 0
   * - hold WNS at FF, ps
     - +9.7
     - +3.7
     - +11.5
     - +13.5
   * - standard cells (taps apart)
     - 10,822
     - 10,813
     - 15,620
     - 15,411
   * - SLVT share
     - 1.7%
     - 0.9%
     - 5.9%
     - 3.2%
   * - area, um2 (macros included)
     - 3,384
     - 3,428
     - 52,433
     - 52,444

Run place-e repeated place-d on the netlists that ci-f synthesized from the
same RTL. The bank came out the same. The top's global placement differed,
and it ended at +123.1 ps with 15,132 standard cells (2.9% SLVT), hold
+13.3 ps at FF, 52,431 um2 and an overflow of 0.0997.

The worst paths at SS, of place-d for the bank and of place-e for the top:

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Slack, ps
   * - bank
     - ``u_victims.created_slot[0]``
     - ``u_victims.waits[2][2]``
     - +63.6
   * - bank, from the SRAMs
     - ``u_way1.u_macro``
     - ``u_update.update_word[0]``
     - +84.6
   * - bank, into the SRAMs
     - ``u_snoop_queue.head[1]``
     - ``u_way0.u_macro/addr_in[0]``
     - +215.8
   * - top
     - ``u_counters.lookup_event``
     - ``u_counters.u_lookups.count[31]``
     - +123.1
   * - top, to an output
     - ``scan_out`` chain
     - ``scan_out[8]``
     - +148.4

The loop from the SRAM read data back into the update register keeps at least
84.6 ps (no path into ``u_update.update_*`` has less), above the 60 ps that the zero-count detect of the planned change
needs. The worst bank path is the victim buffer's wait mask, which is set from
the slot that the last allocation created. Hold is judged with ideal clocks
and is not a figure of the routed design.
