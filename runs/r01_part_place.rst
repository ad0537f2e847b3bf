r01: first placement of the partition
=====================================

The first synthesis of ``mcc_part`` at 943 ps gave 32,197 standard cells (23,713 logic cells, 8,381 registers, 103 clock gates) and 9 macros, against the plan's 25,000 cells. The solver holds about 10,000 of them, about half in its pipelined ratio unit. ``LANES`` stayed at 8, because the lanes carry only a valid bit, a bank index and a negate flag and a lower count would not bring the partition near 25,000 cells.

Mapped to RVT alone, synthesis missed the clock by 119 ps in the ratio unit's divider stages, so the flow maps RVT and LVT (31% LVT, no SLVT).

The partition was placed in a 137.052 x 130.68 um outline, scan flops swapped in after the floorplan and eight chains of 1,047 or 1,048 flops stitched after global placement, each ending in a lockup latch. The whole flow, from synthesis to placement with its checks, equivalence and views, took 40 s on 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS at global placement
     - +24.2 ps
   * - TNS
     - 0
   * - Placed area, utilization
     - 8,821 um2, 51%
   * - Taps
     - 597

The worst paths are all in the solver's ratio unit, 20 to 24 cells deep::

    24.2  24  u_solver.u_ratio.divide[3].carry.divisor[5] -> u_solver.u_ratio.divide[4].quotient[0]
    28.1  23  u_solver.u_ratio.divide[2].carry.divisor[3] -> u_solver.u_ratio.divide[3].carry.remainder[9]
    32.3  20  u_solver.u_multiplier.operand_x_q[1] -> u_solver.u_multiplier.product_real[26]

The equivalence checker proved the placed netlist, with ``scan_en`` held low and the scan outputs removed, equal to the RTL. The clock tree, hold repair and routing were not run.
