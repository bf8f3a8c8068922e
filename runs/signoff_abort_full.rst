Clean sign-off with the abort, commit 2fb6206
=============================================

This was the first ``make signoff SIGNOFF_FLAGS=--record`` of the changed design from a clean clone with an empty ``build/``.
It rebuilt synthesis, the layout and the GDS, and took 31 minutes.
At that commit ``make signoff`` still covered the frozen database alone.
The clone lay outside the project's parent folder, so the lock check had no lock to compare and was not applicable.

The sign-off command passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 494 s
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS malabor_gs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS
     - +68.6 ps
   * - hold slack at FF
     - +15.1 ps
   * - static IR drop
     - 1.34%
   * - utilization
     - 51.6%
   * - cells placed, synthesized
     - 45,160, 34,427
   * - SLVT share (own check)
     - 14.0%
   * - clock-pin slew at TT, port skew
     - 41.1 ps, 11.5 ps

The own checks then failed on one of four: the clock-path slew check found four pins of one feed over 80 ps at SS, 93.1 ps at worst (``clkbuf_leaf_57_clk/A``).

.. code-block:: text

   clock_slew: func SS over: 93.1 ps at clkbuf_leaf_57_clk/A (buffer, limit 80 ps)
   clock_slew: func SS over: 91.5 ps at sram_clock_buffer_8/A (buffer, limit 80 ps)
   clock_slew: func SS worst 93.1 ps at clkbuf_leaf_57_clk/A, 4 of 10904 tree pins over the limit
   checks: 3 passed, 1 failed

The tree builder had run that feed 90 um from a buffer in the south rows to two leaves and two SRAM clock buffers in the north rows.
Three fixes were tried on the same placement, each through the clock tree, routing and extraction, then ``make clock_slew`` and the sign-off command's clock checks.

.. list-table::
   :header-rows: 1

   * - Change in the clock tree stage
     - Worst tree pin at SS (ps)
     - Port-register skew at SS (ps)
     - Setup, hold in the flow (ps)
   * - feed drivers sized up to ``BUFx16f``
     - 81.7
     - 
     - +55.0, +14.3
   * - and every clock net over 60 um buffered (18 buffers on 11 nets)
     - 69.3
     - 103.8, against 60.2
     - +57.8, +14.9
   * - SRAM clock buffers beside the feed's driver instead, no net buffering
     - 87.2 at an SRAM pin
     - within the limit
     - +65.1, +14.5
   * - SRAM clock buffers ``BUFx16f``, halfway between the feed's driver and the pin
     - 76.5
     - within the limit
     - +73.4, +13.5

Buffering the long nets unbalanced the tree, and the sign-off command's clock check failed on the port registers, so the last variant was taken.
The release run (``release_1_0.rst``) rebuilt everything with it.
