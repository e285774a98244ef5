Placement: bank outline bound by the SRAM row
=============================================

Runs place-a and place-b, on 2026-12-20, uncommitted (on c4e574a), both levels
through detailed placement and the flow's timing repair.

In place-a the floorplan check of the bank failed twice:

.. code-block:: text

   FAIL utilization: starting utilization 51.6%, target 54% within 1.5
   FAIL macro_orientation: side of 13.986 um beside an SRAM, at least 14

The bank synthesizes to about 10,200 cells, far fewer than the 24,000 of the
plan, so at 54% the core wants less width than the SRAM row takes (four
SRAMs of 8.93 um, two logic columns of 12 um and two sides of 14 um, 87.7 um).
The outline script took the row's width, but took its height from the ideal
aspect rounded to whole M8 strap pitches (9.6 um), and the core came out 4%
too large. Centring the row then rounded the west side down to the site grid,
14 um less 14 nm.

The outline script now makes each side a whole number of sites and, where the
row binds, takes one strap pitch off the die height at a time until the cells
at 54% fill at least the row's width. The width then follows the area. The
bank is wider and lower, and the top grows with it, since its outline is
derived from the bank's.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-a
     - place-b
   * - bank die, um
     - 87.750 x 74.400
     - 96.714 x 64.800
   * - bank starting utilization
     - 51.6%
     - 54.0%
   * - SRAM row sides, um
     - 13.986 and 14.044
     - 18.468 and 18.526
   * - top die, um
     - 387.018 x 193.740
     - 422.766 x 211.530
   * - bank setup WNS at SS, ps
     - +62.5
     - +59.9
   * - top setup WNS at SS, ps
     - -1.5
     - -34.8

Both floorplan checks pass in place-b. The top's worst paths in both runs are
the scan enable's, which the wider top made worse (record place_scan_enable).
The bank's RTL changed between the two runs (victim buffer and update
stage), which moves its slack by a few picoseconds.
