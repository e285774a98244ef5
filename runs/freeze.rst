Freeze pass: queue depth 24 and the SRAM clock pins
===================================================

Runs freeze-a to freeze-d, on 2026-12-20, on the tree that declares the RTL
freeze. The RTL took its last two changes here: ``QUEUE_DEPTH`` went from 16
to 24, the value nearest the planned bank size, and the bank's local request
port lost the line index, which sign-off's structure check had found unread
(run route-c). Synthesis gave 11,809 bank cells and 10,742 top cells.

Clock slew at the SRAMs
-----------------------

In freeze-a the bank routed clean, but sign-off failed the clock slew at the
typical corner:

.. code-block:: text

   fail slew/func/TT: 73.47 ps (at most 60), u_issue.access_type[3]$_DFFE_PP_/CLK; 15 of 3555 pins over

The clock step hangs each SRAM clock pin on the ungated leaf nearest to it.
Two SRAMs had landed on one leaf, whose flops then saw the SRAM pins' 25 fF
each. In freeze-b each SRAM took a leaf of its own, and the slew moved to that
leaf (95 ps on one pin). In freeze-c each SRAM got a buffer of its own at its
pin, a BUFx4, and the slew passed. That buffer, though, clocked the SRAM 66 ps
after its leaf, with an 85 ps slew at the pin, and the loop from the SRAM read
data into the update register kept only 52 ps, under the 60 ps that the plan
keeps for the late zero-count detect:

.. code-block:: text

   sram_clock_buffer_4/Y (BUFx4_ASAP7_75t_L)   0.0663   0.2707 ^
   u_way3.u_macro/clk (fakeram7_256x34)         0.0031   0.2738 ^
   ...
   u_update.update_word[0]$_DFFE_PP_/D                   1.1916 v
   slack (MET)                                           0.0519

In freeze-d the buffer is a BUFx12. It drives the pin in 43 ps with a 37 ps
slew, and the loop keeps 78 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock
     - Clock slew at TT, ps
     - Setup at SS, ps
     - Hold at FF, ps
   * - freeze-a
     - on the nearest leaf, shared
     - 73.5
     - 
     - 
   * - freeze-b
     - on a leaf of its own
     - 95.1
     - 
     - 
   * - freeze-c
     - BUFx4 at the pin
     - 30.9
     - +51.9
     - +6.6
   * - freeze-d
     - BUFx12 at the pin
     - 31.2
     - +78.4
     - +13.6

Freeze-d is the bank that the top is built on. Its whole sign-off run is
recorded in ``runs/signoff.csv``.
