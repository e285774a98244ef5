Stale fills and evicts, and register accesses across a core reset
=================================================================

Three faults were found in the RTL of release 1.3, each in both
configurations. A fill or evict that waited in the top's local input stage
for a decision slot or a queue credit reached its bank after the victim had
retired, unmarked, and was applied to the region allocated again. One that
the L2 presented before the region's last back-invalidate and that the port
took after it was applied the same way. And a core reset that fell after the
core domain had made a register access, before ``reg_clk`` captured its data,
made the access again on every edge, so the read data changed while it could
be captured and a CONTROL write was made twice.

The mend (commit b71a8c0): at each accepted back-invalidate the top marks the
fill or evict of that region held at the port and those in both entries of
the input stage, and the router register carries the mark to the bank's
input register through the new pin ``local_in_stale``. The bank checks its
input register against the retiring victim alone, since everything that
passed the router later carries the top's mark. The register access is made
only out of reset, and the done level is no longer cleared by the reset.
Latency stays at seven cycles and throughput at 1000 per 1000 cycles in both
configurations.

Bench
-----

The runs ``stale_wait``, ``stale_presented`` and ``reg_core_reset`` were
written from the corrected rules and run on the RTL before the mend (5cfe98e)
and after it. Both configurations give the same lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - ``stale_wait``, four cases
     - ``response 0 to the snoop of 0a3a7a7956c0 accepted at edge 424, the
       specification gives 2``, and a direct decision where the new region
       gives a broadcast
     - pass
   * - ``stale_presented``, four stale cases and one control
     - ``response 0 to the snoop of 39ac40c9ccc0 accepted at edge 540, the
       specification gives 1``; the control passes
     - pass
   * - ``reg_core_reset``, reg_clk phases 0.30 and 0.65 ns
     - SNOOPS read returns 0 for ``rst_n`` falling 0 to 6 ns after the
       access; CONTROL reads 1 after the reset for 0 to 5 ns
     - pass

Every other bench run passes on both configurations (12 of 12 each), and
``make bench-signoff`` passes the lock, design, bench, coverage and mutant
checks on ``sf_top``.

Why new layouts
---------------

The mend adds a bank pin and logic at both levels. The bank's zero-count ECO
script of release 1.3 was first run on a base laid out from the mended RTL:
it removed 32 cells and added 70, and its router left 29 violations after 33
rounds (shorts on M2 to M5 and end-of-line spacing on M2 and M4), so the
extraction stopped on 18 nets touching others and the ECO's final report
failed. Rather than rework two ECOs on new bases, both product levels are
laid out from the whole RTL, which has held the zero-count rule and the
counter freeze since release 1.2, and are signed off by ``sf_bank`` and
``sf_top``. Release 1.3's patches stand in ``eco/release_1.3/``, outside the
build's search, and the ECO scripts stay in ``scripts/``; they run at
79b4355.

Clock skew at the bank pins
---------------------------

The first layouts (working build mend-a) failed the skew from a top flop to a
bank register (budget 30 ps). The product bank's clock-crossing step had moved
way 2's SRAM clock pin onto a tree net, whose slew rose to 57 ps, and the ten
leaves below it, with the SRAM loop's registers and the parity error
registers, took the clock up to 235 ps after the pin against a mean of 203 ps
(bank register skew 47.8 ps). With the SRAM pins kept on their own buffers,
as the derivative's bank already had them, the bank's skew fell to 24.3 ps,
and the top's settings of release 1.3 then centre its registers on the
banks'. Two other settings were tried on the way and dropped: a uniform delay
ahead of the bank pins, and a step that delays the early leaves of the top's
register tree, which found no leaf to delay because the estimates at that
step put the registers within 16 ps where the extracted layout shows 31 ps.

.. list-table:: Product, skew from a top flop to a bank register
   :header-rows: 1

   * - Bank and top settings
     - SS, ps
     - FF, ps
     - bank minus top registers, SS
   * - release 1.3's (register delay 9.5 ps), SRAM pins moved
     - 48.7
     - 30.9
     - -31.8 ps
   * - bank pins 19 ps late, no register delay, SRAM pins moved
     - 46.4
     - 33.7
     - +0.8 ps
   * - bank pins 19 ps late, SRAM pins kept
     - 51.0
     - 29.0
     - +26.7 ps
   * - no delay either way, SRAM pins kept
     - 34.8
     - 23.1
     - +11.0 ps
   * - release 1.3's, SRAM pins kept
     - 18.5
     - 12.3
     - -4.9 ps

In the 512-set top the registers follow the bank pins by
``BANK_CLOCK_INSERTION``, the bank's mean register arrival (193.9 ps for the
bank from this tree). Early leaves of the top's register tree, 14 ps ahead of
its mean, set the worst paths, so the value was raised until they came
within budget.

.. list-table:: 512-set derivative, skew from a top flop to a bank register
   :header-rows: 1

   * - ``BANK_CLOCK_INSERTION``
     - SS, ps
     - FF, ps
     - bank minus top registers, SS
   * - 194 ps
     - 30.0
     - 28.2
     - +2.4 ps
   * - 197 ps
     - 31.4
     - 32.3
     - +1.2 ps
   * - 201 ps
     - 25.5
     - 14.1
     - -11.8 ps
