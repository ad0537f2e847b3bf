r05: the top to GDS and its first timing and layout sign-off
============================================================

The top's back end follows the partition's: a clock structure of its own, repair after the tree with the constraints read again, hold repair at the fast corner, routing on M2 to M7 and a GDS with the eight partitions merged. The trunk is a chain of inverter pairs every 75 um from the southwest pin along the south strip, up the middle channel and along the spine to the four column taps, each column mux driving its two partition clock pins. The gated branches are built first, deepest first: built all at once, they came out up to 280 ps late.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS / FF
     - Note
   * - Placement, with scan
     - -51 ps
     - 
     - 
   * - Clock tree
     - -448 ps (estimated)
     - +28 / -52 ps
     - 6,189 hold buffers
   * - Routed, extracted
     - -61.4 ps, TNS -826 ps
     - +33.9 / -7.7 ps
     - overflow 0, router violations 0

Global routing first overflowed by 2,551 tracks in the spine centre, where the context masks run along the spine to the partitions; the detailed router closed those routes, so the routing reserve there was cut. The clock reaches the partition clock pins in 438 to 456 ps at SS (skew 17.5 ps) against a 330 ps budget, because each repeater costs 25 to 40 ps at SS over the 700 um balanced path. Hold buffers are 18% of the cell area, mostly on the 512 ingress inputs.

Sign-off's timing and layout groups failed five checks:

.. code-block:: text

   FAIL  slack        setup func SS -60 ps (coef_ready); hold func FF -13 ps; hold shift -256 ps, 170 endpoints
   FAIL  clocks       port skew 210 ps, clock slew 639 ps at the scan head, tail and lockup cells
   FAIL  electrical   34 slew pins at the same cells
   FAIL  sdc          scan_in* and scan_out* have no budget in func
   FAIL  ir           VDD 4.8%, VSS 7.2%, fed over the M9 pin shapes alone

The scan head, tail and lockup cells hang on the column clock nets with no tree, which gives the clock, slew and shift hold failures. The fix is to move them behind their own buffer off each mux output and build a tree on that net, and to repair hold against the shift constraints as the partition does. The drop needs the bumps given to sign-off as feed points.
