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

Run mend-b
----------

Run mend-b is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on a
clean clone of commit 68f4069 with an empty build folder. Its layouts took
6 min, and their netlists equal those of the working build mend-a. The
project's checks were started on its build while the sign-off runs went on,
and ``make signoff`` found them done. Every level gave SIGNOFF PASS, and
every project check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sf_bank``
     - ``sf_top``
     - ``sf_bank_512``
     - ``sf_top_512``
   * - checks passed
     - 29
     - 30
     - 28
     - 29
   * - setup, func SS / FF, ps
     - +85.9 / +272.9
     - +83.0 / +249.1
     - +34.4 / +244.6
     - +18.5 / +228.9
   * - hold, func SS / FF, ps
     - +26.9 / +14.0
     - +34.4 / +13.2
     - +36.5 / +13.7
     - +32.7 / +14.0
   * - setup, shift SS / FF, ps
     - +7,599.8 / +7,772.9
     - +7,375.8 / +7,669.0
     - +7,544.4 / +7,744.6
     - +7,370.0 / +7,642.9
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - static IR drop, VDD / VSS
     - 0.32% / 0.35%
     - 1.30% / 1.19%
     - 0.26% / 0.32%
     - 1.56% / 1.22%
   * - power, workload at TT
     - 25.3 mW
     - 208.6 mW
     - 49.3 mW
     - 401.1 mW
   * - synthesized / placed cells
     - 11,624 / 13,763
     - 11,103 / 20,637
     - 16,336 / 18,850
     - 11,213 / 22,038
   * - spare cells, share, worst distance
     - 363, 2.64%, 17.0 um
     - 518, 2.51%, 17.8 um
     - 528, 2.80%, 17.3 um
     - 463, 2.10%, 20.2 um
   * - SLVT share
     - 1.6%
     - 9.7%
     - 2.7%
     - 15.0%
   * - hold buffers in repair after the tree
     - 643
     - 1,553
     - 709
     - 607
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 29 of 30 / 19 of 20

The worst setup path of the product top is the new compare, from
``local_addr[12]`` to the output mark of the local input stage (+83.0 ps at
SS). Global routing ends with no gcell edge over capacity on every level at
the pinned seeds; other seeds were not run for these layouts.

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Product
     - 512-set derivative
   * - flat func, setup SS / hold FF
     - +81.4 / +13.7 ps
     - +20.3 / +13.8 ps
   * - flat func, setup FF / hold SS
     - +258.2 / +35.3 ps
     - +237.9 / +33.8 ps
   * - flat shift, setup SS / FF
     - +7,369.9 / +7,666.7 ps
     - +7,364.7 / +7,651.0 ps
   * - skew from a top flop to a bank register, SS / FF
     - 18.5 / 12.3 ps
     - 25.5 / 14.1 ps
   * - bank register skew at SS
     - 24.3 ps
     - 16.6 ps
   * - scan shift
     - 20 chains (bank 1,760 and 1,759, top 3 x 830 and 78)
     - 20 chains (bank 2,197 and 2,196, top 831, 832, 831 and 78)
   * - four-state, outline, target, spare checks
     - pass
     - pass

The run took 1 h 41 min. The worst setup path of the derivative's top is the
same compare, from ``local_addr[14]`` to the stage's output mark, at +18.5 ps.
Its mutant check passes with one survivor in each draw, both in the
pseudo-LRU array's write decode of one half (``sf_plru_array``, a set bit of
the write address stuck at 0, and the write enable stuck at 1), which no
bench run tells apart; they stand as a weakness of the bench.

What went unchecked: routing at seeds other than the pinned ones; the
derivative's hand-off views (``make handoff`` covers the product only); a CI
run on the final commit before it landed.
