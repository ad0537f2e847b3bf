r02: first placement of the top level
=====================================

The top was synthesized with the placed partition's views and placed in a 600.264 x 301.5 um die. Synthesis gave 28,308 standard cells (21,580 logic cells, 6,641 registers), against the plan's 15,000. It missed 943 ps by 185 ps by its own estimate.

Global placement ended at -1006.1 ps of WNS and -169,550 ps of TNS at the slow corner. The paths fell into four groups:

.. list-table::
   :header-rows: 1

   * - Cause
     - Worst slack
     - Fix
   * - One synchronous core reset net from the reset synchronizer to about 9,000 registers across the die
     - -1006 ps
     - registered reset copies per unit
   * - Chained multiplies in the coefficient conversion and the ratio unit
     - -385 ps
     - more pipeline stages, inputs from registers
   * - ``coef_ready`` used without a register at the pin
     - -293 ps
     - a two-entry skid buffer at the output
   * - ``pilot_*`` driven from the sequencer's state in the spine, about 300 um from the east pins
     - -180 ps
     - dedicated output registers at the pins

Holding the pilot registers by the east edge alone made the slack worse (-766 ps), because they also fed the sequencer, so that attempt was taken out. The partition interfaces met, +287 ps into the partitions and +171 ps out of them. Shift and capture met with +2808 ps.

The same run showed that synthesis does not carry the test-mode case analysis through the pclk test mux's clock gate, and timed the APB registers on ``clk_core``. The synthesis script for the top cuts those test-mode clock and reset paths.
