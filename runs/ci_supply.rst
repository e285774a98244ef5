CI: supply pins of the scan output buffers
==========================================

Runs ci-a to ci-f, on 2026-12-20, uncommitted (on c4e574a); run ci-g is
described at the end.

In ci-a the bank's placement step stopped at the layout check that follows
global placement:

.. code-block:: text

   ERROR: supply pin scan_out_buffer_0/VDD is not on a supply net
   ERROR: supply pin scan_out_buffer_0/VSS is not on a supply net
   ERROR: supply pin scan_out_buffer_1/VDD is not on a supply net
   ERROR: supply pin scan_out_buffer_1/VSS is not on a supply net
   4 macros, 4 unconnected supply pins

The scan stitch runs after global placement and adds one buffer on each scan
output, but the power grid's global connection had been made at the floorplan.
The stitch script now runs the global connection again after it adds the
buffers. The equivalence, early sign-off and floorplan steps had not run,
since they need the placed bank.

In ci-b the layout check passed, and the three later steps stopped in
synthesis, because the bank's RTL had gained ``sf_local_queue`` and neither
file list named it. Both lists now do, and the bank's bench list also names
the bench package. In ci-c the equivalence step looked for its folder under
the wrong name, under the checker's own name where it writes ``equiv``. From
ci-c on, the sign-off step also runs ``mutants``. In ci-d the bench's files
changed while the run compiled them, and ``live_victim`` failed; run again
alone, all 16 bench items passed. In ci-e every layout step passed, and the
bench now caught enough mutants, so the pending row for ``mutants`` failed
because nothing failed under it:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 578 s
           fail pending/*: nothing fails under the pending row sf_top:mutants: remove the row

With the row removed, ci-f passed every step.

.. list-table::
   :header-rows: 1

   * - Run
     - Supply pins open
     - Steps passed
     - Failing step
     - Minutes
   * - ci-a
     - 4
     - 2 of 5
     - place-bank, and the steps behind it
     -
   * - ci-b
     - 0
     - 2 of 5
     - equiv-bank, early, floorplan-check (file list)
     - 1.3
   * - ci-c
     - 0
     - 4 of 5
     - equiv-bank (folder name)
     - 12.5
   * - ci-d
     - 0
     - 4 of 5
     - bench-signoff (bench edited during the run)
     - 13.5
   * - ci-e
     - 0
     - 4 of 5
     - bench-signoff (pending row outlived its failure)
     - 12.1
   * - ci-f
     - 0
     - 5 of 5
     -
     - 11.7
   * - ci-g
     - 0
     - 5 of 5
     -
     - 6.5

In ci-f the mutants took 578 s on four cores, the bench 65 s, and the whole
run 11.7 minutes, against the 20 minutes that CI aims at. The top's bench
catches 2 of 2 mutant sets there. The bank's own mutants, which CI does not
run, stay open (signoff/pending).

Run ci-g, on 2026-12-22, ran ``.ci/run`` on a clean checkout of 8967538
(release 1.2 declared) with an empty build, on the otherwise idle machine,
where the sign-off steps take every core (15). Every step passed, in 6.5
minutes: the top's bench 120 s, coverage 130 s and mutants 302 s, where ci-f
had taken 578 s for the mutants on four cores. The bank's mutants, which ci-f
left open, are now run by the bank's sign-off (30 of 30 in run rel-f), and the
pending list is empty.
