Runs
====

Every run so far, on 2026-12-20, the placement runs on the uncommitted tree
over c4e574a, the routing runs over 3c3c7e9, and the runs of the bank layout
record and the first ECO runs over cad139e. Later rows name their commit or
build. The placed figures are timed
with ideal clocks and wires estimated from the placement. The routed figures
are timed with the built tree and extracted wires, by sign-off where it ran,
else by the flow's own report. The SRAM has a typical view only and the top
rests on the bank's abstract, so all of them are estimates. Setup is read at
SS and hold at FF. Overflow is that of global placement for the placed runs
and of global routing for the routed ones. DRC counts the router's checker,
and the deck where sign-off ran it. Area counts the macros. Cells are standard
cells, taps and fillers apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - DRC
     - Area, um2
     - Cells
   * - ci-a
     - bank
     - global placement, stopped by 4 open supply pins
     -
     -
     -
     -
     -
     -
     - 9,492 with taps
   * - ci-b
     - bank
     - global placement; equivalence, early and floorplan steps stopped
     -
     -
     -
     - 0.099
     -
     -
     -
   * - ci-c
     - bank
     - CI, 4 of 5 steps
     -
     -
     -
     - 0.099
     -
     -
     - 10,888
   * - ci-d
     - bank
     - CI, 4 of 5 steps (the bench changed during the run)
     -
     -
     -
     - 0.099
     -
     -
     - 10,888
   * - ci-e
     - bank
     - CI, 4 of 5 steps (a pending row outlived its failure)
     -
     -
     -
     - 0.099
     -
     -
     - 10,888
   * - ci-f
     - bank
     - CI, 5 of 5 steps
     -
     -
     -
     - 0.099
     -
     -
     - 10,888
   * - place-a
     - bank
     - detailed placement and repair
     - +62.5
     - 0
     - +0.5
     - 0.099
     -
     - 3,388
     - 10,796
   * - place-a
     - top
     - detailed placement and repair
     - -1.5
     - -1.5
     - +9.3
     - 0.099
     -
     - 54,454
     - 14,861
   * - place-b
     - bank
     - detailed placement and repair
     - +59.9
     - 0
     - +9.7
     - 0.099
     -
     - 3,384
     - 10,822
   * - place-b
     - top
     - detailed placement and repair
     - -34.8
     - -59.8
     - +9.1
     - 0.099
     -
     - 52,425
     - 15,671
   * - place-c
     - top
     - detailed placement and repair
     - +86.8
     - 0
     - +11.5
     - 0.098
     -
     - 52,433
     - 15,620
   * - place-d
     - bank
     - detailed placement and repair
     - +63.6
     - 0
     - +3.7
     - 0.099
     -
     - 3,428
     - 10,813
   * - place-d
     - top
     - detailed placement and repair
     - +119.5
     - 0
     - +13.5
     - 0.099
     -
     - 52,444
     - 15,411
   * - place-e
     - bank
     - detailed placement and repair, on the netlist of ci-f
     - +63.6
     - 0
     - +3.7
     - 0.099
     -
     - 3,428
     - 10,813
   * - place-e
     - top
     - detailed placement and repair, on the netlist of ci-f
     - +123.1
     - 0
     - +13.3
     - 0.100
     -
     - 52,431
     - 15,132
   * - synth-depth
     - bank
     - synthesis at queue depths 8, 16 and 24
     -
     -
     -
     -
     -
     - 2,744 to 3,410 (cells only)
     - 8,573 to 11,866
   * - route-a
     - bank
     - final layout, filled with the other Vts' decaps
     - +49.3
     - 0
     - -
     - 11 edges over the adjusted capacity
     - 0 (router)
     - 3,632
     - 13,023
   * - route-b
     - bank
     - stopped at fill (DPL-0050)
     - -
     - -
     - -
     - 11 edges over the adjusted capacity
     - 0 (router)
     - -
     - 13,023
   * - route-c
     - bank
     - final layout and views; whole sign-off run
     - +55.4
     - 0
     - +10.5
     - 11 edges over the adjusted capacity
     - 0
     - 3,632
     - 13,023
   * - route-d
     - top
     - final layout, on the views of route-c
     - -45.3
     - -1,993
     - -
     - -
     - 0 (router)
     - -
     - -
   * - route-e
     - top
     - final layout, on the views of route-c
     - +127.8
     - 0
     - +10.0
     - 1 edge over the adjusted capacity
     - 0 (router)
     - 52,774
     - 19,449
   * - route-f
     - top
     - final layout with 78 nm stacks; whole sign-off run failed crossings
       and DRC (1,253 of M6.W.2)
     - +128.3
     - 0
     - +7.1
     - 1 edge over the adjusted capacity
     - 1,253
     - -
     - -
   * - route-g
     - top
     - final layout with stacks of eight rows; whole sign-off run failed
       levels only (the bank's GDS written again after its run)
     - +117.6
     - 0
     - +8.1
     - 1 edge over the adjusted capacity
     - 0
     - -
     - 19,812
   * - freeze-a
     - bank
     - final layout; whole sign-off run, failed the clock slew at TT
     - 
     - 
     - 
     - 
     - 0
     - 
     - 11,809 synthesized
   * - freeze-b
     - bank
     - final layout; clock slew at TT still over on one pin
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
     - 11,809 synthesized
   * - freeze-c
     - bank
     - final layout; whole sign-off run, SIGNOFF PASS, SRAM loop +51.9
     - +51.9
     - 0
     - +6.6
     - 
     - 0
     - 
     - 11,809 synthesized
   * - freeze-d
     - bank
     - final layout and views; whole sign-off run, SIGNOFF PASS
     - +78.4
     - 0
     - +13.6
     - 
     - 0
     - 6,967 (die)
     - 15,948 placed
   * - flat-b
     - both
     - flat timing on freeze-d and the first top layout, hold missed at FF
     - +74.8
     - 0
     - -7.3
     - 
     - 
     - 
     - 
   * - freeze-e
     - top
     - final layout on the views of freeze-d; whole sign-off run, SIGNOFF PASS
     - +85.7
     - 0
     - +32.6
     - 
     - 0
     - 84,288 (die)
     - 24,318 placed
   * - flat-c
     - both
     - flat timing on freeze-d and freeze-e
     - +74.8
     - 0
     - +13.6
     - 
     - 
     - 
     - 
   * - closure-top-a
     - top
     - global routing; scan chain 19 timed on reg_clk, hold repair at its
       buffer limit
     -
     -
     -
     - 3 edges, 1 after repair
     -
     -
     -
   * - closure-top-b
     - top
     - global routing; hold margin of 40 ps at the inputs on clk only
     -
     -
     -
     - 1 edge, 1 after repair
     -
     -
     -
   * - closure-top-c
     - top
     - global routing; rows removed along the bank pin edges
     -
     -
     -
     - 0
     -
     -
     -
   * - closure-top-d
     - top
     - final layout with the settings of closure-top-c; whole sign-off run,
       SIGNOFF PASS
     - +105.2
     - 0
     - +13.6
     - 0
     - 0
     - 84,288 (die)
     - 20,012 placed
   * - flat-d
     - both
     - flat timing on freeze-d and closure-top-d
     - +74.8
     - 0
     - +13.5
     - 
     - 
     - 
     - 
   * - clock-a
     - both
     - clock figures on freeze-d and freeze-e; 47.2 ps of skew across a bank
       pin, over the budget's 30
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - grt-a to grt-m
     - bank
     - global routing and its repair; outline and congestion trials
     - 
     - 
     - 
     - 0 to 89 edges
     - 
     - 6,975 (die)
     - 11,832 synthesized
   * - closure-bank-a
     - bank
     - final layout and views; whole sign-off run, SIGNOFF PASS
     - +74.3
     - 0
     - +12.1
     - 2 edges
     - 0
     - 6,975 (die)
     - 15,939 placed
   * - eco-a
     - bank
     - ECO on the routed base, gates of the patched RTL synthesized as the
       base; setup missed at SS (flow's timing)
     - -39.9
     -
     -
     -
     - 0
     - 6,950 (die)
     -
   * - eco-b
     - bank
     - ECO with the patched RTL synthesized at a 350 ps SRAM loop margin;
       whole sign-off run failed the bench, whose model keeps the old rule,
       and with the new bench the mutants only
     - +58.1
     - 0
     - +13.7
     -
     - 0
     - 6,950 (die)
     - 15,690 placed
   * - sram-a
     - both
     - final layouts with the SRAM clock buffers beside the leaf buffers and
       60 ps of setup margin in the bank's repair; clock figures only
     - +98.2 (flow)
     - 0
     -
     -
     -
     -
     -
   * - int-a
     - both
     - final layouts and project checks of adf0ee1, no sign-off
     - +119.4 (flat)
     - 0
     - +12.5 (flat)
     - bank 1 edge, top 0
     -
     -
     -
   * - closure-a
     - both
     - clean make signoff at adf0ee1; SIGNOFF PASS on both levels
     - bank +129.0, top +121.2
     - 0
     - bank +12.7, top +13.5
     - bank 1 edge, top 0
     - 0
     - 6,974.6 and 84,508.6 (die)
     - 15,573 and 19,478 placed
   * - eco-c
     - both
     - ECO of the zero-count victim rule on the closure bank, views, the
       top's GDS merged again, project checks; the bank's sign-off
     - bank +129.9
     - 0
     - bank +12.7
     -
     - 0
     - 6,974.6 (die)
     - 15,600 placed
   * - release-pre
     - both
     - layouts of 059e758 from a clean checkout; the bank's whole sign-off and
       the top's figure checks with --record
     - bank +129.9, top +121.2
     - 0
     - bank +12.7, top +13.5
     -
     - 0
     -
     -
   * - release-a
     - both
     - clean make signoff with --release at 970ed6f: base bank, ECO bank, top,
       hand-off views; SIGNOFF PASS on both ECO configurations
     - bank +129.9, top +121.2, flat +119.4
     - 0
     - bank +12.7, top +13.5, flat +12.4
     - bank 1 edge, top 0
     - 0
     - 6,974.6 and 84,508.6 (die)
     - 15,600 and 19,478 placed
   * - scan-a
     - bank
     - hold slack at every scan flop's SI after the tree, before repair;
       diagnostic, not kept
     -
     -
     -
     -
     -
     -
     -
   * - grt-n to grt-y
     - bank
     - global routing and its repair; scan order by clock leaf, outline,
       placement, strap and via trials in worktrees of cd45f97
     -
     -
     -
     - 0 to 13 edges
     -
     - 6,974.6 or 6,949.2 (die)
     - 11,832 synthesized
   * - closure-b
     - both
     - clean make signoff with --record at 2081527; SIGNOFF PASS on the
       bank, the top's lvs check failed on a short from via cells of one name
     - bank +97.0
     - 0
     - bank +12.3
     - 0 edges on both levels
     - 0
     - 6,974.6 (die)
     - 13,500 placed
   * - lvs-a
     - both
     - lvs check alone on the layouts of closure-b with the bank's via
       cells renamed; pass on both levels
     -
     -
     -
     -
     -
     -
     -
   * - mut-b
     - top
     - sign-off's lock, design, bench, coverage and mutant checks with the
       new bench checks; 30 of 30 mutants caught
     -
     -
     -
     -
     -
     -
     -
   * - closure-d
     - both
     - clean make signoff with --record at 1b48cb5; SIGNOFF PASS on the
       bank, the top's drc check failed on the SRAM supply vias' pads
     - bank +97.0, top +111.7
     - 0
     - bank +12.3, top +13.2
     - bank 0 edges, top 0 at the end
     - top 1,586 (M4.W.3)
     - 6,974.6 and 84,508.6 (die)
     - 13,500 and 19,918 placed
   * - grt-z
     - bank
     - global routing and its repair with the SRAM supply vias replaced,
       worktree of 1b48cb5
     -
     -
     -
     - 0 edges at every step
     -
     -
     -
   * - record-e
     - both
     - layouts, hand-off views and project checks of 851335a from a clean
       checkout; the bank's whole sign-off and both levels' figure checks
       with --record
     - bank +135.8, top +99.2, flat +100.5
     - 0
     - bank +11.2, top +13.7, flat +11.2
     - bank 0 edges, top 0 at the end
     -
     - 6,974.6 and 84,508.6 (die)
     - 13,326 and 21,033 placed
   * - release-b
     - both
     - clean make signoff with --release at e746244: base bank, ECO bank,
       top, hand-off views; SIGNOFF PASS on both ECO configurations
     - bank +135.8, top +99.2, flat +100.5
     - 0
     - bank +11.2, top +13.7, flat +11.2
     - bank 0 edges, top 0 at the end
     - 0
     - 6,974.6 and 84,508.6 (die)
     - 13,326 and 21,033 placed

   * - rel11-a
     - both
     - release 1.1 layouts rebuilt at 65a46e7 on 2026-12-21, the reference of
       the spare cell record
     - bank +118.1, top +98.0 (flow)
     - 0
     - bank +11.2, top +13.9 (flow)
     - bank 0 edges; top 0 after the first route, 2 edges after each repair
       (its rebuild's congestion reports)
     - 0
     - 6,974.6 and 84,508.6 (die)
     - 13,299 and 21,033 placed
   * - spare-a to spare-e
     - both
     - spare groups placed and refined, routed, with both ECOs (spare cell
       record); from 46933a5 on the tree
     - bank +92.6 to +119.5, top +84.4 to +93.8 (flow)
     - 0
     -
     - bank up to 3 edges after repair (spare-c, spare-e), top 1 (spare-h)
     - 0
     - as release 1.1
     - bank 308 to 319 spare cells, top 529 to 650
   * - spare-f to spare-j
     - both
     - victim select port nets kept, taller corner blockages, top keep-out trials
     - bank +115.7, top +93.8 to +110.5 (flow)
     - 0
     -
     - bank 0; top 1 edge (spare-h), 0 (spare-i, spare-j)
     - 0
     - as release 1.1
     - bank 308, top 518 to 595 spare cells
   * - spare-k
     - both
     - layouts of ad1cc91 with both ECOs: the release 1.2 layouts
     - bank +115.7, top +95.9 (flow)
     - 0
     - bank +7.4, top +13.9 (flow)
     - 0 edges at every step, both levels
     - 0
     - 6,974.6 and 84,508.6 (die)
     - 13,540 and 19,986 placed, with 308 and 540 spare cells
   * - seed-s1, seed-s3
     - bank
     - the final bank scripts at placement seeds 1 and 3
     - +111.6, +105.9 (flow)
     - 0
     - +14.6, +5.8 (flow)
     - 0 edges at every step
     - 0
     - 6,974.6 (die)
     - 352 and 330 spare cells
   * - seed-n1, seed-n3
     - bank
     - release 1.1's bank scripts at seeds 1 and 3, no spare cells
     - +115.1, +82.0 (flow)
     - 0
     - +10.4, +13.9 (flow)
     - 1 edge; 17 to 47 edges after repair
     - 0
     - 6,974.6 (die)
     -
   * - top-nospare
     - top
     - the new RTL without spare groups (earlier top scripts)
     - +99.6 (flow)
     - 0
     - +13.4 (flow)
     - 2 edges after each repair
     - 0
     - 84,508.6 (die)
     -
   * - top-seed2, top-seed3
     - top
     - spare groups at placement seeds 2 and 3 (earlier top scripts)
     - +50.1, +110.9 (flow)
     - 0
     - +12.8, +14.3 (flow)
     - 2 edges after each repair; 0
     - 0
     - 84,508.6 (die)
     -
   * - top-skew12
     - top
     - tree skew bound 12 ps in place of 20
     - +77.2 (flow)
     - 0
     - +12.9 (flow)
     - 0
     - 0
     - 84,508.6 (die)
     - register skew 28.1 ps SS, unchanged
   * - top-fseed2, top-fseed3
     - top
     - the final top scripts at placement seeds 2 and 3
     - +94.5, +43.0 (flow)
     - 0
     - +12.9, +10.5 (flow)
     - 0 edges at every step
     - 0
     - 84,508.6 (die)
     -
   * - metal-a
     - top
     - first metal-only ECO trial on a spare base (20 spares, 49 nets routed,
       M2 to M7 and M2 to M6)
     -
     -
     -
     -
     - 0 on the changed nets
     -
     -

   * - base-b
     - both
     - make signoff-base --record on a clean checkout of ad1cc91: SIGNOFF PASS
       on the bank's base (28 checks); the bank ECO's run was then stopped by
       mistake, so the top's base was signed off on rel-c's build (rel-c-topbase)
     - bank +118.4
     - 0
     - bank +9.4
     - 0 edges
     - 0
     - 6,974.6 (die)
     - 13,540 placed, 308 spare cells
   * - rel-c
     - both
     - make signoff --record on a clean checkout of 800ad8a: all layouts, both
       ECOs and the views in 10 min; SIGNOFF PASS on the bank's ECO (30
       checks); the top's ECO failed frozen layer/M1 (50 new VIA12)
     - bank +118.4, top +90.1; flat +88.3
     - 0
     - bank +9.6, top +13.9; flat +13.5
     - 0 edges at every step, both levels
     - 0
     - 6,974.6 and 84,508.6 (die)
     - 13,565 and 19,986 placed, with 308 and 540 spare cells
   * - rel-c-top2
     - top
     - the top's ECO configuration of 29a94eb (M1 off the frozen layers) on
       rel-c's build
     - setup +90.1, hold +13.9 (slack check); frozen 12 of 12, equiv and rtl
       pass, mutants pass; stopped with the session during DRC (143 of 177
       windows done), so no verdict
     -
     -
     -
     -
     -
     -
   * - rel-c-topbase
     - top
     - the top's base configuration on the ECO bank, on rel-c's build
     - 29 checks passed, mutants among them; stopped with the session during
       DRC, so no verdict
     -
     -
     -
     -
     -
     -
   * - rel-d
     - both
     - clean checkout of 1fc8893 (the inputs of 800ad8a and 29a94eb), empty
       build: layouts, both ECOs and views in 8 min, equal to rel-c's (same
       SPEF sums); the top's ECO and base configurations with --record, side
       by side at 7 cores each, failed power, ir and levels only, since the
       bank ECO's report did not exist yet (every other check passed, DRC
       included, 74 min); the bank's ECO then SIGNOFF PASS (31 checks,
       18 min at 10 cores, figures equal to rel-c's), and the top ECO's
       power, ir and levels checks passed again with --record (power
       198.5 mW, IR 1.90%), which completed its recorded figures
     - top +90.1 (ECO), +90.8 (base)
     - 0
     - top +13.9 (ECO and base)
     - 0 edges at every step, both levels
     - 0
     - 6,974.6 and 84,508.6 (die)
     - 13,565 and 19,986 placed, with 308 and 540 spare cells
   * - rel-e
     - both
     - make signoff --release on a clean checkout of 2fe8143: SIGNOFF PASS on
       the bank's ECO (31 checks, record 18 of 18); the machine stopped during
       the top's sign-off, so no verdict for the top and no release
     - bank +118.4
     - 0
     - bank +9.6
     - 0 edges at every step, both levels
     - 0
     - 6,974.6 (die)
     - 13,565 placed, with 308 spare cells
   * - rel-f
     - both
     - the release run of release 1.2: make signoff --release on a clean
       checkout of af01109 with an empty build, 42 min at 10 sign-off cores;
       SIGNOFF PASS on the bank's ECO (31 checks) and the top's metal ECO
       (32 checks), record checks equal to runs/signoff.csv; flat timing,
       clock figures, outline, target, spare, scan shift (20 chains) and
       four-state checks pass; hand-off files equal to rel-c's but for the
       GDS dates
     - bank +118.4, top +90.1; flat +88.3
     - 0
     - bank +9.6, top +13.9; flat +13.5
     - 0 edges at every step, both levels
     - 0
     - 6,974.6 and 84,508.6 (die)
     - 13,565 and 19,986 placed, with 308 and 540 spare cells
   * - base-f
     - both
     - the recorded sign-off of the top's base: a clean checkout of af01109
       with an empty build, its layouts (the same netlists and parasitics
       as rel-f's), SIGNOFF PASS on the bank's ECO (31 checks) and, with
       --record, on the top's base configuration on the ECO bank (29 checks,
       DRC and mutants included), 1 h 4 min at 5 sign-off cores beside rel-f
     - top +90.8
     - 0
     - top +13.9
     - 0 edges at every step, both levels
     - 0
     - 84,508.6 (die)
     - 19,986 placed, with 540 spare cells
   * - bank512-a
     - bank 512
     - detailed placement and repair
     - +50.0
     - 0
     - +5.2
     -
     -
     -
     - 17,956
   * - bank512-a
     - bank 512
     - routed; sign-off's slack and electrical checks pass; whole sign-off 23 checks passed, failed on the bench, mutants, gate-level simulation, power and IR (no derivative bench) and the record; register skew 60.3 ps at SS
     - +36.1
     - 0
     - +14.0
     - 0 edges at the end, 1 after repair of design
     - 0
     - 11,104.6 (die)
     -
   * - bank512-b
     - bank 512
     - routed; no rows beside the outer SRAMs, SRAM clock pins kept on their buffers, buffers by the nearest branch; skew 25.2 ps, one SRAM 51.8 ps after its capture registers
     - +35.6
     -
     -
     - 5, 2, 0, 0 edges
     - 0
     - 11,104.6 (die)
     -
   * - bank512-c
     - bank 512
     - routed; SRAM clock distances round the row; skew 23.8 ps, one SRAM 30.0 ps after its capture registers
     -
     -
     -
     -
     -
     - 11,104.6 (die)
     -
   * - bank512-d
     - bank 512
     - first attempt stopped at the clock tree (FLW-0760); routed with the nearest tap; one SRAM 9.0 ps after its capture registers
     -
     -
     -
     -
     -
     - 11,104.6 (die)
     -
   * - bank512-e
     - bank 512
     - routed; a tap beyond reach one level higher; every SRAM before its capture registers at SS
     - +26.2
     - 0
     -
     - 1, 2, 2, 1 edges
     - 0
     - 11,104.6 (die)
     -
   * - bank512-f
     - bank 512
     - first attempt stopped at the clock tree on a buffered scan link (FLW-0772); routed with each way's read logic held in its column; sign-off's slack check failed on scan_in[0] hold
     - +62.5
     - 0
     - -9.2
     - 0 edges at every step
     - 0
     - 11,104.6 (die)
     -
   * - bank512-g
     - bank 512
     - detailed placement and repair (the placement of run f)
     - +49.9
     - 0
     - +4.2
     - 0.097
     -
     - 6,036.9
     - 18,103
   * - bank512-g
     - bank 512
     - routed; scan inputs' hold repaired 20 ps early; sign-off's slack and electrical checks pass; whole sign-off 23 checks passed, failed as run a's; power 49.3 mW and IR drop 0.26% VDD, 0.32% VSS with the derivative's bench merged in a scratch copy
     - +41.5
     - 0
     - +12.0
     - 0 edges at every step
     - 0
     - 11,104.6 (die)
     - 19,160 placed, with 495 spare cells

   * - top512-a
     - derivative top
     - placement and repair on an estimated bank abstract (148 x 84 um), timed
       with the tree's offset of 254 ps afterwards
     - -228.9
     - -1,338.6
     - +13.4
     - 0.0998
     -
     - 140,842 (die)
     - 14,744 placed, 672 spare cells
   * - top512-b
     - derivative top
     - as a, with the offset in the flow from the floorplan on
     - -39.5
     - -85.4
     - +13.2
     - 0.0998
     -
     - 140,842 (die)
     - 14,765 placed, 672 spare cells
   * - top512-c
     - derivative top
     - as b, nets at the bank pins kept to M6 and M7, spare tiles of 48 um
     - +76.3
     - 0
     - +12.8
     - 0.0998
     -
     - 140,842 (die)
     - 14,614 placed, 606 spare cells
   * - top512-d, e
     - derivative top
     - spare groups in rows; the clock step, which stopped in d on the
       product's missing tree preparation
     - +50.7 placed, +7.2 after the tree (e)
     - 0
     - +13.4, +14.8 after the tree (e)
     - 0.0998
     -
     - 140,842 (die)
     - 14,433 placed, 507 spare cells (e)
   * - top512-f
     - derivative top
     - as e, 384 flops a dense spare group, through the clock step
       (distribution, register tree, lead)
     - +73.8 placed, +14.7 after the tree
     - 0
     - +13.4, +15.0 after the tree
     - 0.0998
     -
     - 140,842 (die)
     - 14,320 placed, 15,259 after the tree, 463 spare cells
   * - top512-g
     - derivative top
     - make place-repair-top-512 on the derivative bank's placed views, strip
       of 42.66 um
     - +57.9
     - 0
     - +12.1
     - 0.0996
     -
     - 130,155 (die)
     - 15,897 placed, 517 spare cells
   * - top512-h
     - derivative top
     - as g, the spare rows to the die's edge
     - +61.9
     - 0
     - +11.9
     - 0.0999
     -
     - 130,155 (die)
     - 15,799 placed, 463 spare cells
   * - top512-i
     - derivative top
     - make route-top-512 on the bank's final views with the nets at the bank
       pins on M6 and M7: stopped at detailed routing, 39,543 violations along
       the upper banks' pin edge
     -
     -
     -
     - 174 edges
     - 39,543
     - 130,155 (die)
     -
   * - top512-j
     - derivative top
     - the same with the bank nets on any layer, to the final layout
     - +29.1
     - 0
     - +14.2
     - 0 edges
     - 0
     - 130,155 (die)
     -
   * - top512-k, m
     - derivative top
     - estimate ratio 1.02 and the register buffer on the split, to the final
       layout; m rebuilt k from the committed files; flat func +14.3 and +12.9
       ps, skew from a top flop to a bank register 42.4 ps at SS (budget 30)
       and 20.0 ps at FF
     - +23.4
     - 0
     - +9.3
     - 0 edges
     - 0
     - 130,155 (die)
     - 21,259 placed, 463 spare cells, 1,441 hold buffers
   * - top512-l
     - derivative top
     - as k with a rule of twice the width and spacing on the clock
       distribution, taken back
     -
     - 0
     -
     - 0 edges
     - 0
     - 130,155 (die)
     -
   * - top512-o
     - derivative top
     - as k with a BUFx6f at the lower row's junction and the bank balance
       held off, taken back: bank pins 9.8 ps apart at SS, skew from a top
       flop to a bank register 46.1 ps at SS and 19.2 ps at FF
     -
     - 0
     -
     - 0 edges
     - 0
     - 130,155 (die)
     -
   * - top512-n
     - derivative top
     - make place-repair-top-512 as committed (bank nets on any layer)
     - +28.6
     - 0
     - +12.2
     - 0.0989
     -
     - 130,155 (die)
     - 15,972 placed, 463 spare cells
   * - sums-a
     - product, both levels
     - make sums-release-check on a clean clone of ca6c800: the product's
       layouts, ECOs and hand-off rebuilt, all 10 files of release 1.3's
       table equal in size and SHA-256
     -
     -
     -
     -
     -
     -
     -
   * - d512-a
     - derivative bank
     - final layout from 6768d2a, sign-off: 27 passed, mutants (25 of 30)
       and record failed; SRAM loops +70.5 and +85.8 ps at SS
     - +43.1
     - 0
     - +14.3
     - 0 edges
     - 0
     - 11,104.6 (die)
     - 19,128 placed, 506 spare cells, 628 hold buffers
   * - d512-a
     - derivative top
     - final layout with the registers set to the final bank's 193 ps, flat
       func +29.5 ps at SS and +13.9 ps hold at FF, skew from a top flop to
       a bank register 18.1 ps at SS and 17.0 ps at FF
     - +29.5 (flat)
     - 0
     - +13.9 (flat)
     - 0 edges
     - 0
     - 130,155 (die)
     - 21,167 placed, 463 spare cells, 1,259 hold buffers
   * - mend-a
     - product bank
     - the bank's zero-count ECO script on a base laid out from the mended
       RTL (b71a8c0): 32 cells removed, 70 added, 29 router violations left,
       extraction stopped (18 nets touching others); both levels then laid
       out from the whole RTL
     -
     -
     -
     -
     - 29
     - 6,974.6 (die)
     -
   * - mend-a
     - product, both levels
     - working build, laid out from the whole RTL, clock settings tried:
       skew from a top flop to a bank register 48.7, 46.4, 51.0, 34.8 and
       18.5 ps at SS; the last with the SRAM clocks kept and release 1.3's
       top settings (ab8d403)
     - +81.4 (flat)
     - 0
     - +13.7 (flat)
     - 0 edges
     - 0
     - 84,508.6 (die)
     -
   * - mend-a
     - derivative, both levels
     - working build; register lead 194, 197 and 201 ps: skew 30.0, 31.4
       and 25.5 ps at SS
     - +20.3 (flat)
     - 0
     - +13.8 (flat)
     - 0 edges
     - 0
     - 130,155 (die)
     -
   * - mend-b
     - all four levels
     - make signoff --record on a clean clone of 68f4069: SIGNOFF PASS on
       sf_bank (29 checks), sf_top (30), sf_bank_512 (28) and sf_top_512
       (29); every project check passes
     - +85.9 bank, +83.0 top, +34.4 bank 512, +18.5 top 512
     - 0
     - +14.0, +13.2, +13.7, +14.0
     - 0 edges
     - 0
     - 6,974.6, 84,508.6, 11,104.6, 130,155 (die)
     - 13,763, 20,637, 18,850 and 22,038 placed

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
     - Decided
   * - ``ci_supply.rst``
     - ci-a to ci-e
     - the supply connection after the scan stitch, the file lists, the
       equivalence folder and mutants in CI
   * - ``place_outline.rst``
     - place-a, place-b
     - the bank outline where the SRAM row binds its width
   * - ``place_scan_enable.rst``
     - place-b, place-c
     - the scan enable's timing in functional mode
   * - ``place_repair_cells.rst``
     - place-c to place-e
     - the cell restrictions of the repair after detailed placement; the
       placed figures of both levels
   * - ``queue_depth.rst``
     - synth-depth
     - the bank's size against ``QUEUE_DEPTH``
   * - ``freeze.rst``
     - freeze-a to freeze-d
     - the queue depth of 24 and the SRAM clock buffers at freeze
   * - ``top_layout.rst``
     - closure-top-a to closure-top-d, flat-d
     - the register chain's scan pins on reg_clk, the hold margin at the
       top's inputs alone, the rows along the bank pin edges, and the
       warnings of the final logs
   * - ``flat_timing.rst``
     - flat-a to flat-c
     - flat timing across both levels, and the top's hold margin
   * - ``clock_figures.rst``
     - clock-a
     - clock insertion delay and skew of both levels and flat, and the
       top's tree against the bank's insertion delay
   * - ``route_first.rst``
     - route-a to route-g
     - the clock tree and repair after it, the fill cells, the scan enable
       into the register port, the top's via stacks and crossings; the
       bank's sign-off and flat timing
   * - ``bank_layout.rst``
     - grt-a to grt-m, closure-bank-a
     - the bank's core a row above the die's south edge, the SRAM row's
       height, the screens under and beside the SRAM row and the global
       routing reserve
   * - ``closure.rst``
     - int-a, closure-a, record-e, release-b
     - the clean sign-off of both levels at the closure commit, with the
       clock figures and the defects of the first pass
   * - ``bank_routing.rst``
     - scan-a, grt-n to grt-z, closure-b, lvs-a, closure-d
     - the bank's scan chains regrouped by clock leaf, its strap via pads on
       the routing tracks, its via cells renamed in its GDS, and its SRAM
       supply vias
   * - ``eco.rst``
     - eco-base, eco-a to eco-c, release-pre, release-a
     - the late zero-count victim ECO on the routed bank: its base, the
       border nets that repair had changed, and the synthesis margin of the
       new gates
   * - ``speed_grade.rst``
     - wl-a, g1 to g26, g1b, cb1 to cb3, bs1, bs3, ts2, ts3, tb1 to tb3,
       rec-a to rec-d, base-g, rel-g
     - the 1 GHz grade: the work list from release 1.2's layouts, what was
       done for each class of path, the top's inner VDD straps and the
       centred register delay, the recorded and release sign-off runs of
       release 1.3, and what failed or went unchecked
   * - ``bank_512_layout.rst``
     - bank512-a to bank512-g
     - the 512-set bank's outline from its first synthesis, the rows beside
       the outer SRAMs, the SRAM clock taps, each way's read logic held in
       its column, the buffered scan links and the scan inputs' hold
   * - ``derivative.rst``
     - sums-a, d512-a
     - both levels of the 512-set derivative built from the committed files:
       the first synthesis, the floorplans, clock figures, loop slack, spares,
       scan and the sign-off of its bank, and the product's files kept
   * - ``stale_and_reset.rst``
     - mend-a, mend-b
     - the mends of the stale marks and the register port, both levels laid
       out anew instead of the ECOs, the SRAM clocks kept in the product
       bank, the derivative top's register lead, and the sign-off of all four
       levels
   * - ``top_512_layout.rst``
     - top512-a to top512-o
     - the derivative top's floorplan and outline, its clock distribution,
       the grid with inner straps of both nets, the tree's offset before the
       tree, the bank nets on any layer, the estimates' ratio and the spare
       groups in rows

The pictures ``sf_bank_routed.png``, ``sf_top_routed.png``,
``sf_bank_512_routed.png`` and ``sf_top_512_routed.png`` show the routed
layouts of run mend-b. The pictures ``sf_bank_placed.png``,
``sf_top_placed.png``, ``sf_bank_spares.png`` and ``sf_top_spares.png`` show
the 1 GHz layouts of run rec-d (release 1.3): the bank's base placed, and the
ECO bank and the metal ECO top with the spare cells marked. In the routed
bank the four SRAMs stand in one row along the south edge, upside down, the
west one alone, the middle two back to back and the east one alone. The
logic fills the band above them up to the pins along the north edge, the
strips west and east of the outer SRAMs and the upper part of the two
columns between the pairs, next to the SRAMs' read data pins, while the
columns' lower part holds little beyond the cells at the SRAMs' address and write
data pins. Over the inner pair's top edge a band stays thin, where the nets
between the columns cross. In the top the eight banks stand in two rows of
four under the strip; the top's cells gather at the foot of the strip,
along the banks' pins and in the channels, and the wires between the strip
and the banks run over the banks on M6 and M7.

The picture ``sf_bank_512_placed.png`` shows the 512-set bank of run
bank512-g. Its eight SRAMs stand in one row along the
south edge, upside down, in four pairs around four columns, with nothing
beside the outer two below the row's top. Each column holds the read logic
of the two SRAMs that face it at its upper end, near their read data pins,
and the band above the row is full of logic up to the pins on the north edge.

The picture ``sf_top_512_placed.png`` shows the 512-set derivative's top of
run top512-n, as the derivative top layout record describes it.
