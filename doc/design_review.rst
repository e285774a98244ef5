Centaury-SF design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported only faults that they
could show. Rows R1 to R10 come from that review. The later changes to the
protocol and resets were reviewed in the same way, which gave rows S1 to S6,
and so was the late change (zero-count victim preference), which gave rows E1
to E4. The plan for the spare cells and the metal-only counter freeze after
release 1.1 gave rows C1 to C4, and the plan for the 1 GHz speed grade after
release 1.2 rows G1 to G5. The plan for the 512-set derivative after
release 1.3 gave rows D1 to D4, and faults found in the RTL after release
1.3 rows F1 to F3. A case is rated serious when it gives a wrong response or decision,
loses a transfer, deadlocks the ports or keeps the layout from closing, and
moderate when it costs cells, wiring or slack without breaking the function.

Bench runs are the testbench's ``+test=NAME`` runs. The message model and the
pipeline model are the two protocol models that ``make model`` runs. The
``workload``, ``latency``, ``backpressure`` and ``random`` runs cover every row
again under load.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A write miss to a region without local lines decides direct. A read
       snoop from another cluster to the same line one cycle later answers
       "no lines", and both clusters fetch the line from memory.
     - serious
     - A lookup allocates its region and adds one to the count, so the count
       includes lines being fetched. The fill merges the other clusters'
       response into the state.
     - message model, ``inflight_miss``
   * - R2
     - A fill replaces a region that holds a dirty line. Until its
       back-invalidates are accepted, a snoop to that region misses every way
       and answers "no lines".
     - serious
     - Live victims are compared at issue. A snoop that hits one answers from
       it, and a local operation on its region waits for the walk to end.
     - message model, ``live_victim``
   * - R3
     - Two fills to one set read two cycles apart, with another set's lookup
       between them. The second reads the old count while the first's word is
       still unwritten, so the count ends one low.
     - serious
     - A write takes the first free cycle after the update register loads, and
       issue holds back a read that would make a second write wait. The update
       register is then the only forward source.
     - pipeline model, ``same_set``
   * - R4
     - A write miss broadcasts, the combined response is clean and the fill
       leaves the region clean here. The L2 modifies the line, and another
       cluster's read goes direct and gets stale data.
     - serious
     - This cluster's part turns dirty at a write lookup and at any fill that
       no other cluster shares.
     - message model, ``write_then_read``
   * - R5
     - With ``backinv_ready`` low the victim buffer fills, and the next
       allocation finds out at the end of the loop. Freezing the loop stops the
       snoops, and an L2 that needs the ring to write back never raises
       ``backinv_ready``.
     - serious
     - A lookup reserves a victim slot before it issues, and snoops never wait
       on back-invalidates. ``backinv_ready`` must not wait on other traffic.
     - message model deadlock check, ``backinv_stall``
   * - R6
     - ``rst_n`` falls while ``snoop_ready`` is high, and the L2 counts a
       transfer that the filter drops. Later responses pair with the wrong
       snoops, and the sweep forgets regions that the L2 still holds.
     - serious
     - The readies fall as the reset asserts. A core reset is applied only
       with an L2 reset or flush, and the effect of each reset alone is
       specified.
     - ``core_reset``, ``reg_reset``
   * - R7
     - A flipped tag bit makes a snoop miss its region and answer "no lines".
       An unknown snoop type that gets no response stalls the reorder buffer.
     - serious
     - A way with bad parity is never matched or chosen, its set answers
       conservatively and the error is logged. An unknown type gets the
       conservative answer and is counted. The late zero-count detect is gated
       by good parity.
     - ``errors``
   * - R8
     - Two stacked SRAMs take 84 um of an 88 um bank. The walled-in logic
       column keeps about 4 um for some 120 nets and 880 hold buffers.
     - serious
     - The SRAMs stand in one row along the south edge as two mirrored pairs,
       each facing its own logic column. The bank is about 100 x 84 um.
     - first bank floorplan and placement, with its congestion map
   * - R9
     - Feeding the bank's IR run along whole M5 straps hides the drop along
       them, about 0.9% over an SRAM pair, and single-cut stacks add 2.7%.
     - serious
     - The top's M8 straps run at 10 um pitch or less with multi-cut stacks,
       and the bank's IR run is fed only at the stack points.
     - bank and top IR runs
   * - R10
     - After reset the input stages' ready rises while the banks still sweep.
       A snoop accepted in the first cycle waits about 260 cycles, and the port
       accepts while the logic behind it is in reset.
     - serious
     - The readies stay low until every bank has ended its sweep and granted
       its credits.
     - ``core_reset``
   * - S1
     - A lookup decides direct for a region, and another lookup to the set
       replaces the region before the fill. The back-invalidate can reach the
       L2 before the decision, and the line then arrives in a region that the
       filter has forgotten.
     - serious
     - Back-invalidates start only after every decision that the bank gave
       earlier has been accepted, and each one cancels a decided miss of its
       line.
     - ``inflight_miss``
   * - S2
     - A request issues in the cycle in which its region is chosen as a victim.
       The issue check does not see the victim yet and the forwarded word holds
       the new region, so a snoop answers "no lines".
     - serious
     - The read stage compares each request with the victim made in the same
       cycle.
     - ``live_victim``
   * - S3
     - The L2 holds a line shared and wants to modify it. A write lookup would
       raise the count with no fill to follow, and without one the region stays
       clean here while the L2 writes.
     - serious
     - A write lookup with ``local_region[0]`` set is an upgrade. It makes the
       region dirty here and leaves the count alone.
     - ``write_then_read``
   * - S4
     - A broadcast's combined response shows no other holder, and another
       cluster's write snoop arrives before the fill. The fill then clears the
       other clusters' part, and a later read goes direct while that cluster
       holds the line dirty.
     - serious
     - Lookups allocate in a pending state, and a snoop to a pending region
       marks other clusters dirty. A fill lowers the other clusters' part only
       in a pending state.
     - ``inflight_miss``
   * - S5
     - The L2 sends an evict just before it accepts the same line's
       back-invalidate, and a lookup of another line allocates the region
       again first. The stale evict lowers the new count, and the region can
       later answer "no lines" with a line held.
     - serious
     - Fixed. The L2 drops the fills and evicts of a back-invalidated line
       that it has not presented, and the filter ignores every fill or evict
       of a region presented or accepted at or before the edge at which the
       region's last back-invalidate is accepted (the interface
       specification, section Stale fills and evicts).
     - message model, ``live_victim``
   * - S6
     - With asynchronous reset assertion, ``rst_n`` falling between edges
       changes the port readies and valids at a time that no path is timed
       for, so the L2 can sample them while they change.
     - serious
     - Both resets are asserted as well as released at a clock edge through
       the synchronizer.
     - ``core_reset``
   * - E1
     - Under the zero-count rule the reference model, the interface's victim
       rules, the pipeline model and the stale fill and evict cases of
       ``live_victim`` still follow the old rule. In set 33 of bank 5 region 1
       (count 1) sits in way 0, which the pseudo-LRU bits name, and regions 2
       to 4 were looked up and evicted to count 0 in ways 1 to 3. Region 5's
       lookup forgets way 1 instead of making region 1 a live victim, so
       region 1's next lookup hits and goes direct where the case expects a
       broadcast after a walk. Sets 34 to 42 fail the same way, and no stale
       case makes a victim any more.
     - serious
     - The reference model, the interface specification (section Victim
       selection) and the pipeline model take the rule. The stale cases are
       rebuilt so that the other ways hold lines and each checks that its
       live victim is made. The check of every set's pseudo-LRU bits in
       ``same_set`` also relied on a zero-count way and now replaces regions
       with lines. Directed cases cover the rule itself.
     - ``live_victim``: a zero-count way over the pseudo-LRU way, a count
       brought to 0 by an evict still in the update register and one raised
       from 0 by a lookup there, a zero-count way with bad parity passed
       over, all four ways at count 0, and the rebuilt stale cases;
       ``same_set``; pipeline model
   * - E2
     - The top cannot be signed off again with only the bank's views changed.
       Its design lists the frozen RTL, so pointing its bank entry at the ECO
       bank's report fails the levels check on the RTL, pointing it at the
       frozen bank's report fails it on the GDS, and the top's bench would
       check the old rule against a layout with the new one.
     - serious
     - The RTL in the tree takes the change. The top gets an ECO
       configuration that reads the patched RTL and the ECO bank's GDS, LEF,
       Liberty views and sign-off report.
     - sign-off of the top's ECO configuration, and flat timing run again
       with the ECO bank's netlist and parasitics, in the release run
       (README, section Status)
   * - E3
     - The routed bank has no free site, and removed cells fail the frozen
       placement. The freeze layout holds about 77,000 fillers, so the first
       new cell has no legal site with every other cell locked, and removing
       fillers or the old priority gates removes cells that the frozen
       placement check expects.
     - serious
     - Fillers are removed around the new cells, which are placed with every
       other cell firm, then fill is placed again and only the touched nets
       are rerouted. The bank's ECO configuration keeps outline, pins, pin
       order, clock tree and placement in its frozen section, with the
       removed fillers and gates listed as exceptions with a reason.
     - sign-off of the bank's ECO configuration with its frozen section
       (runs eco-c and the release run): 56 cells added, 29 removed, none
       moved
   * - E4
     - Copying the fan-in cones of the changed registers duplicates the
       loop's parity and compare logic. Through the hit signal the cones of
       the way, pseudo-LRU and victim buffer registers take in all four parity
       trees and tag compares, so the copy adds about 270 gates where the
       change needs about 20, and loads and reroutes all 136 SRAM read nets
       that start the worst path.
     - moderate
     - The patch is taken at the victim select's inputs. The existing valid,
       parity and forwarded count nets are reused and only the selection
       gates are replaced.
     - the ECO record (Late ECO: zero-count victim preference on the routed
       bank): 29 gates replaced by 56, none resized, 115 nets rerouted, the
       SRAM loop at +137.8 ps before and after (release 1.1; on the release
       1.0 bank 112 nets, +157.3 ps and +151.7 ps)

   * - C1
     - The freeze bit's write data has no register in the base, and no spare
       can supply one. Synthesis removed bits 2 to 30 of the register port's
       write data register because nothing read them, and every spare flop
       was planned on ``clk``. Wiring the ``reg_wdata[2]`` pin into ``clk``
       logic leaves the patched RTL's register unmatched and makes a crossing
       with no entry.
     - serious
     - The base keeps every write data bit (a keep attribute in
       ``sf_register_port``, with its reason), and the register port's spare
       group holds a ``reg_clk`` flop in that clock's chain. The freeze
       register reads the kept ``request_wdata[2]``, which the existing
       qualified crossing entry covers.
     - base synthesis (32 write data registers) and the ``reg_clk`` chain's
       length in the scan shift run; the ECO's equivalence and crossing
       checks in the top's ECO sign-off
   * - C2
     - The RTL and the metal change can apply the freeze differently. With
       ``test_mode`` high, bit 2 set and a snoop event, a gate-enable-only
       change still counts (the clock gate is held open), while an RTL that
       holds the count in the data path does not, so ``equiv`` and ``rtl``
       fail with ``test_mode`` free.
     - moderate
     - The freeze acts on the clock-gate enables alone, the data path is
       unchanged, and the interface specification says that the freeze has
       no effect while ``test_mode`` is high.
     - ECO equivalence in the top's ECO sign-off; bench cases of freeze,
       clear while frozen, unfreeze, and a freeze write in the same cycle as
       events (``backpressure``, ``core_reset``, ``reg_reset``)
   * - C3
     - Bank spares placed in the SRAM columns take routing that has no
       margin. The column mouths and the corners above the inner SRAMs sit
       at 100 to 113% of what detailed routing can fill, and a script that
       sets cell locations ignores the soft blockages.
     - moderate
     - Groups stay out of the soft blockages and the column mouths, and the
       column groups stand in the southern part of their column. Global
       routing must end with no overflow at the pinned seed, with two other
       seeds' overflow recorded as margin.
     - the base bank's global route and the seed runs in the spare cell
       record (``runs/spare_cells.rst``)
   * - C4
     - An incremental reroute moves wires that the metal-only change
       freezes. The bank ECO's incremental route changed 115 nets where its
       script rerouted 86, and the router moves clock trunks whatever their
       wire type, so a frozen layer fails and a moved trunk shifts the
       latency at the bank clock pins.
     - moderate
     - Only the changed nets are routed, with every other net held as special
       wiring, and their wiring is spliced into the base layout. Only the
       layers so held are named unchanged, and every clock net's wiring is
       compared with the base.
     - the top's ECO sign-off with its frozen section; the wire comparison
       in the metal ECO record (``runs/metal_eco.rst``)
   * - G1
     - Rebuilding for 1 GHz moves both outlines. The bank's outline was
       computed from its synthesized cell area at 54% and the top's from the
       bank's width, so a netlist that grows moves every pin and can take
       the dies past their area goals.
     - serious
     - The bank's outline is release 1.2's, as a given value, and the top's
       is computed from the bank's size, which gives release 1.2's. The
       bank's starting utilization is measured on its outline and held
       within 54 +/- 1.5%.
     - ``make lef-release-check`` (both LEFs against release 1.2's, supply
       pins included), the die-area goals in sign-off and the floorplan
       check, in the release run (the speed grade record)
   * - G2
     - The SRAM loop has the least margin and was left off the work list,
       and a later SRAM clock would take the loop's slack one for one.
     - serious
     - Every loop end below 171 ps at 900 MHz is on the work list. Paths
       into the SRAM are fixed in placement, and the SRAM clock moves only
       earlier.
     - the base bank's loop slack at SS and the bank's clock figures in the
       speed grade record
   * - G3
     - The IR fix would change the top's supply pins, and the power rise was
       overstated.
     - moderate
     - The M9 straps stay, and the estimate is the measured power at 1 GHz
       (210.2 mW). More M8 over the banks is the fix. Drawn by the grid
       generator it changed the M8 shapes at the block's edge, which its LEF
       gives as supply pins, in every form tried (drop 2.007%). Inner VDD
       straps over the banks' rows, drawn by script with the pairs' stacks
       and stopped short of the die's edges, keep the pins and take the drop
       to 1.31% (run rec-d).
     - the top's ``ir`` check at 1 GHz in sign-off, and the top's LEF
       against release 1.2's (the speed grade record)
   * - G4
     - A work list sorted by 900 MHz slack puts the wrong paths first, and
       the test pins kept 445 ps.
     - serious
     - Paths are projected by their own change and sorted by projected
       slack. The test pins take 400 ps with the local interface.
     - the work list in the speed grade record, and flat timing at 1 GHz
   * - G5
     - At exactly 1.000 ns the register clock's phase stops moving in the
       bench, so the register crossing and reset are tested at one phase.
     - moderate
     - The register reset run has a period of its own, 0.994 ns, in the
       design file, and the four-state run takes its period from the
       design file.
     - the bench runs at both periods (design file) and the four-state run
   * - D1
     - Nothing showed that the product keeps release 1.3's files, and its
       base might not build. The product's bases are built by reversing the
       ECO patches on copies of the RTL and the bench. A derivative ID value
       at the revision's ``VALUE`` line, or a change to the bench's case of
       upper tag bits (26-bit tags, which a 25-bit tag cannot hold), breaks a
       hunk and stops the base build. A parameterized package or a renamed
       ``u_update`` changes the netlist's names and every hand-off sum. An
       RTL equivalence run passes on all of these.
     - serious
     - The derivative lives in files of its own. A shared unit takes the set
       count as a parameter whose default leaves the product's elaboration,
       names and netlist as they were, and the bench keeps the product's
       cases. The patches must still reverse without fuzz. Where a sum
       moves, the record gives the file and the reason, the patches are made
       again, and the product's four configurations are signed off again.
     - ``make equiv-release``, the product's bank and top RTL against
       release 1.3's, and the release run's comparison of the product's
       hand-off sums with release 1.3's table (``make sums-release-check``).
       Both pass: the RTL of both levels is proved equal to release 1.3's,
       and all 10 files of the table are equal in run sums-a (commit
       ca6c800).
   * - D2
     - The derivative's release bar named only sign-off and flat timing. The
       product's skew from a top flop to a bank register is 25.4 ps at SS of
       its 30 ps budget. With the outer bank pins about 90 um farther and a
       148 um bank tree, about 15 to 18% more insertion delay brings it to
       about 30 ps, which only the project's clock figures check, since
       sign-off allows 50 ps. Scan shift through the longer chains, the
       four-state run and the outline, target and spare checks would not run
       on the derivative either.
     - serious
     - The derivative's top clock is a designed distribution, a trunk in the
       middle channel with matched branches to each row's bank pins and the
       product's balance after the tree. Every project check runs on the
       derivative at release.
     - the clock figures, scan shift, four-state run, and the outline,
       target and spare checks on ``sf_bank_512`` and ``sf_top_512``. All
       pass in run d512-a: 18.1 ps at SS and 17.0 ps at FF from a top flop to
       a bank register, after the top's registers were set to the final
       bank's insertion delay (54.3 ps before).
   * - D3
     - Two update registers shared one write rule that was never restated.
       A lookup to set 3 (lower half) loads the lower update register, a
       snoop to set 259 (upper half) loads the upper one in the next cycle,
       and a second lookup to set 3 then reads. The product's rule that the
       update register is the only unwritten word does not say which write
       waits, and a one-register pipeline model at its smallest size keeps
       both sets in one half and never meets the case.
     - serious
     - Each half writes in the first cycle after its update register loads
       in which that half is not read, and issue holds back a read of a half
       that would make a second write of that half wait. Forwarding stays in
       the half and compares all nine set bits (the specification, section
       The 512-set derivative). The pipeline model gets two halves, with one
       set and an update register each, the write slots and the output
       select, and runs before the derivative's RTL.
     - the two-half pipeline model, its counterexamples as bench cases, and
       the bench case of a lookup to set 3, a snoop to set 259 and a lookup
       to set 3 (lower, upper, lower on one SRAM address). The model finds
       no error in 3,745,225 states and refuses its bad copies, its traces
       run in the bench's ``halves`` run in every bank, and the pseudo-LRU
       forward that it found crossing halves is built within the half.
   * - D4
     - The top's cell ceiling was raised, and both levels' settings were
       taken from placed counts. Sign-off holds the synthesized netlist to
       1.5 times ``cells``. The product's top has 30,000. A draft's 46,000,
       twice a placed count with clock tree, hold buffers and scan, raised
       the bar from 45,000 to 69,000 synthesized cells for the same units.
     - serious
     - The top keeps 30,000. The bank's 36,000 is twice its synthesized
       estimate of about 18,000. Both stand in the derivative's locked
       limits.
     - sign-off's size check on ``sf_bank_512`` and ``sf_top_512``: the bank
       passes with 16,541 synthesized cells (run d512-a).
   * - F1
     - A live victim's walk waits on its last back-invalidate, and the
       bank's decision slots or queue credits are taken, so an evict of the
       victim region waits in the top's local input stage. The walk ends, a
       waiting lookup allocates the region again, and the evict reaches the
       bank unmarked and takes the new count to 0. A later snoop is answered
       "no lines" while the L2 fetches a line of the region.
     - serious
     - At each accepted back-invalidate the top marks the fill or evict of
       that region in both input-stage entries, and the router register
       carries the mark to the bank's input register (pin
       ``local_in_stale``).
     - ``stale_wait``
   * - F2
     - The L2 presents an evict of a victim region while ``local_ready`` is
       low and cannot withdraw it, then accepts the region's last
       back-invalidate. The port takes the evict after the walk, and it is
       applied to the region allocated again.
     - serious
     - Every fill or evict of a region presented or accepted at or before
       the edge of its last back-invalidate is stale. The top marks the one
       held at the port, which is the next one accepted.
     - ``stale_presented``, message model
   * - F3
     - A core reset falls after the core domain has made a register access
       and before ``reg_clk`` captures its data. The reset cleared the done
       level, so the access was made again on every edge of the reset and
       once after it, the read data changed while it could be captured, and
       a CONTROL write was made twice.
     - serious
     - The access is made only out of reset, and the done level is not
       cleared by the reset. An access made before the reset is not made
       again, and one not yet made is made once after the release.
     - ``reg_core_reset``

The bench runs in the last column of rows R1 to G5 pass on the RTL
(Centaury-SF verification, section Results). Rows D1 to D4 rest on the runs
named in their last column (``runs/derivative.rst``). The bench runs of
rows F1 to F3 fail on the RTL before the change and pass after it. Rows E2 to E4 rest on the ECO runs,
whose record is in ``runs/``. Row R8 rests on the bank's placement and
routing (pictures and records in ``runs/``, runs place-e and freeze-d) and row
R9 on the sign-off IR runs, which read 0.35% on the bank fed at the stack
points and 1.89% on the top (run release-b).
