r08 to r14: a shorter trunk, the enables' nets repaired, and routing in the middle of the spine
===============================================================================================

These runs shortened the clock trunk, repaired the nets that the modes hold constant, and found a placement that the detailed router could finish once the RTL changed (the core now answers only the readback that the register file currently holds).

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Change
     - Result
   * - r08
     - Repeaters up to 230 um apart; each half's last inverter drives both taps of its half; no leaf buffer at the column mux; the test mode net buffered with test mode freed for the while
     - Partition pins 373 to 383 ps at SS (derated), 353 ps without derates; routed clean; setup -11.4 ps in the flow's final report; hold buffers 15.9% of the cell area
   * - r09
     - No repair behind global routing; the top's branch a pair of inverters shorter
     - Detailed routing stayed near 20 violations at its 16th iteration and was stopped. The shorter branch changed nothing: the tree builder aligns the top's tree to the partitions' views in any case
   * - r10
     - As r08, on the new RTL
     - 20 to 40 same-net spacing violations at the top branch's second inverter, routed wide in the middle of the spine; stopped
   * - r11, r12
     - The top branch routed with the usual rule; then 30% of M2 to M6 held back in the spine's middle
     - 70 to 300 shorts and spacing violations in the spine's middle, where global routes filled 129% of what the router can use; with the reserve, global routing reported 17,000 tracks of overflow over the whole die. Both stopped
   * - r13
     - Placement density 0.35 in place of 0.55
     - Routed clean in 6.6 minutes. Sign-off: setup met, hold -2.6 ps at FF at one ingress input, 6 slew pins on the column muxes' shift enable; but the top's registers spread 90 ps and hold buffers rose to 18%
   * - r14
     - Placement density 0.45; the shift enable freed and buffered with test mode; ECO hold margin 8 ps
     - Routed clean; setup met, hold -2.7 ps at FF in the flow's report, hold buffers 15.8%, register spread 94 ps at SS

Of 13,100 hold cells in r08, 4,000 chains start on internal nets and end at the ingress and coefficient engine registers, so most of the padding lies between the top's registers and the partitions, not at the ports. The top's tree comes 250 to 330 ps after the partition pins, against about 200 ps inside a partition.

Sign-off's logic group ran at the top for the first time on r13. It asked for the top's lockup latches and six unread APB inputs to be listed, for entries for the design's clock-domain crossings, and it found the partitions' scan inputs driven by the stitched chains in the final netlist and tied in the synthesised one. Its drop check, with each partition's 69 mW, read 5.9% on VDD and 8.8% on VSS against 2%: one strap a rail every 50 um on M8 and M9 is too thin for 3 W/mm2.
