r03: the partition to GDS and its first whole sign-off run
==========================================================

After the partition registered its reset at the pin (the largest reset net now drives 143 flops instead of 1,292), the flow was extended past placement: a clock tree with the macros' clock pins kept off the macro tree, repair after the tree with the constraints read again, hold repair at the fast corner, routing on M2 to M6, fill, GDS and the views for the top. The back end takes about 1.5 minutes on 6 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (SS)
     - Hold slack (SS / FF)
     - Utilization
     - Hold buffers
   * - Placement
     - +20.3 ps
     - 
     - 51.1%
     - 
   * - Clock tree
     - +25.2 ps
     - +34.9 / +14.3 ps
     - 53.6%
     - 5.3%
   * - Routed, extracted
     - +15.2 ps
     - +22.9 / +7.1 ps
     - 54.0%
     - 6.4%

Global routing first overflowed on 106 edges, all over the banks, where only M6 crosses; M6 keeps more of its tracks now and detailed routing ended with no violations. Static drop first read 0.93%, because the straps stopped short of the banks; closer M5 straps and centred M6 pairs brought it down. Insertion is 181 to 202 ps at SS and skew 21.6 ps, inside the 230 ps and 35 ps budgets. No SLVT cells are used.

The whole sign-off run on the routed partition gave 25 checks passed and three failed:

.. code-block:: text

   PASS  slack        54 of 54 items passed     setup +23.3 ps, hold +8.0 ps
   PASS  clocks       15 of 15 items passed     latency 190 ps, skew 21.9 ps
   PASS  drc, lvs, routing, equiv, rtl, crossings, coverage, gatesim, power, ir
   FAIL  structure    fail latch: 8 latches not listed under [[allow]]: scan_lockup_0 ...
   FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   ERROR record       runs/signoff.csv has no row for mcc_part

That run's power had no memory power, so its drop of 0.372% was low. With the burst workload's 1.2 mW per bank and 1.5 mW per result memory, ``power,ir`` read 69.2 mW and 0.406% on VSS at bank 6, against 0.4%. The shift workload, with every macro at 0.05 mW, read 7.1 mW and 0.041%.

The lockup latches are now listed, and the surviving mutants (bank queues and the FIFO, which the top-level bench never fills, forwarding, BIST's last state) are answered with a partition bench that drives its ports directly. The drop on VSS is open.
