Timing models with several corners loaded
=========================================

OpenROAD's write_timing_model takes a scene, but with the slow and fast corners loaded in one session the model it writes for the fast corner carries slow clock-to-output delays. The flow already writes each corner's model in a session of its own (flow/views.tcl), so the release views were not affected. To show the fault on this block, and that the views check now finds it, the fast model of release 1.1 was written once more in a session that defined both corners, read each corner's cell and SRAM Liberty and the sign-off extraction of each with ``read_spef -corner``, and wrote the model with ``write_timing_model -scene fast``. The script was a scratch copy of flow/views.tcl and is not committed.

.. list-table:: Fast-corner model of release 1.1, first table entry (no load), ns
   :header-rows: 1

   * - arc
     - own session (release views)
     - slow corner loaded too
     - slow model
   * - clk to outputs
     - 1.208 to 1.728
     - 2.745 to 4.059
     - 2.708 to 4.042
   * - clk tree path, late
     - 1.016 to 1.066
     - 1.016 to 1.066
     - 2.246 to 2.355

The clock tree arcs stay right, so the mixed model's outputs appear about 1.5 to 2.3 ns later than they are. A chip that timed hold against that model would see margins the block does not have.

scripts/views_check.py now requires each clock-to-output and clock tree arc to grow from the fast corner through typical to slow. On the views of release 1.1 all 24 such arcs pass. With the mixed fast model in their place it fails::

    corner order: 4 of 24 delay arcs grow from fast_1p32V_m40C to slow_1p08V_125C
    FAIL arc ('in_ready', 'clk', 'rising_edge'): fast_1p32V_m40C 3.061, typ_1p20V_25C 1.948, slow_1p08V_125C 3.044 ns out of corner order
    FAIL arc ('out_data[0]', 'clk', 'rising_edge'): fast_1p32V_m40C 3.372, typ_1p20V_25C 2.121, slow_1p08V_125C 3.337 ns out of corner order
    views: FAIL (20 findings)

With the slow model copied over the fast one it fails with 24 findings.
