Placement: scan enable at the top
=================================

Runs place-b and place-c, on 2026-12-20, uncommitted (on c4e574a). The top
was placed through detailed placement and timing repair on the views of the
placed bank, and timed at SS with ideal clocks and estimated wires. Its
figures rest on the bank's abstract and are estimates.

In place-b the only failing paths of the top ran from the ``scan_en`` pin into
the banks:

.. code-block:: text

   u_bank3/scan_en (sf_bank)             748.95  783.72  -34.78 (VIOLATED)
   u_bank7/scan_en (sf_bank)             753.36  775.00  -21.65 (VIOLATED)
   u_bank2/scan_en (sf_bank)             755.10  758.48   -3.38 (VIOLATED)

The pin has the test pins' input delay of 445 ps. It stands on the south
edge, and every bank takes it on its north edge, so the enable crosses the
die (339 ps to ``u_bank3`` in nine buffers) before the bank's own enable tree
(327 ps of setup in the bank's view). A single period cannot hold the three,
and no placement moves the pin or the banks' pins. The integration notes
(section Scan) time ``scan_en`` at the shift rate of 100 MHz, since it changes
only between shift and capture, so the top's functional constraints now give
its paths nine core periods, with the hold check at the launching edge. The
shift mode holds ``scan_en`` high by case analysis and is unchanged. The
derivation is in the budgets document, section Scan enable.

.. list-table::
   :header-rows: 1

   * - Top figure at SS
     - place-b
     - place-c
   * - setup WNS, ps
     - -34.8
     - +86.8
   * - setup TNS, ps
     - -59.8
     - 0
   * - worst path
     - ``scan_en`` to ``u_bank3/scan_en``
     - ``u_router.bank_local_set[4]`` to ``u_bank7/local_in_set[4]``
   * - standard cells
     - 15,671
     - 15,620

The bank was not placed again for place-c. Its figures are those of place-b.
