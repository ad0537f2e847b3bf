Run r25: spare cells at both levels
===================================

Run r25 laid out both levels again with clusters of spare cells for metal-only changes (specification, section Spare cells). The RTL did not change. Each cluster holds two scan flip-flops, two inverters, a buffer, two NAND2, two NOR2, an AOI21, an OAI21 and an XOR2 with a tie-high and a tie-low cell, and is placed once the logic is legalised (``flow/spares.tcl``), so that every logic cell lies within the covering radius of one.

Partition
---------

The partition's synthesis gave 32,701 cells, as in run r21. Placement put in 25 clusters (350 cells), the lattice and covering radius being 26 um. A first trial missed the tie cells, whose LEF class the insertion did not count as logic, and a tie cell at the top of a bank channel was then 32.1 um from its nearest cluster, against the 30 um limit. With the tie cells counted, the worst logic cell was 25.9 um from a cluster after placement and 25.8 um in the final layout. The sites are taken from the legalised logic, because at the top global placement still leaves cells over the partitions. Global routing left one gcell edge one track over the reserve, beside a bank's east side, with the tracks free, and the detailed router closed with no violation; the partition's route check now reads that as the top's does. A later rerun of the route step, after the reserve figure was read from the last round, gave the same final layout to the byte.

.. list-table:: Partition, run r21 against run r25 (sign-off's whole run and the flow's final report)
   :header-rows: 1

   * - Figure
     - r21
     - r25
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, hold at FF
     - +22.9 ps, +12.9 ps
     - +37.5 ps, +9.7 ps
   * - Cells, cell area
     - 41,112, 6,372.8 um2
     - 41,034, 6,360.0 um2
   * - Utilization
     - 54.2%
     - 54.1%
   * - Hold buffers, share of cell area
     - 6.69%
     - 6.12%
   * - Spare cells
     - none
     - 350 in 25 clusters (0.85% of the cells), 44.1 um2
   * - Power and drop, burst
     - 69.25 mW, 0.372%
     - 69.19 mW, 0.372%
   * - Power and drop, shift
     - 8.756 mW, 0.035%
     - 8.733 mW, 0.035%

Sign-off's structure, equivalence, LVS, DRC, power and drop checks pass with the spares in. The own final equivalence proof of the routed netlist against the RTL passes too.

Top: routing at the spine crossing
----------------------------------

The partition's new views changed the top's synthesis (27,603 cells, where run r22 gave 27,736), and the new netlist did not route with the top's settings of run r24b. At placement density 0.45 the sequencer spread out of the full spine into the middle channel's mouth (median height 124 um, against 151 um in run r23c), global routing left 591 tracks over capacity there on the vertical layers, and the detailed router stopped with 1,373 violations. The same placement without spare cells left 576 tracks over, so the spares were not the cause.

.. list-table:: Trials to global or detailed routing on the netlist of run r25
   :header-rows: 1

   * - Trial
     - Global routing, tracks over capacity after repair
     - Detailed routing
   * - density 0.45
     - 591
     - 1,373 violations after six rounds
   * - density 0.45, no spares
     - 576
     - not run
   * - density 0.40
     - 1,397
     - not run
   * - density 0.45, soft blockages over the middle channel's mouths
     - first routes 50,785 over, against 45,568
     - not run
   * - density 0.45, register file fenced into the middle channel
     - first routes 78,495 over
     - not run
   * - density 0.50
     - 1, with the tracks free
     - 30 to 330 violations at the crossing for 19 rounds
   * - density 0.50, a site of padding in legalisation
     - 0
     - 44 to 362 violations for 12 rounds
   * - density 0.50, padding, 35% reserve on M2 to M5 over the crossing
     - over the reserve only, with the tracks free
     - closed, no violation

The violations that stayed lay on M2 and M4 within 20 um of the point where the middle channel crosses the spine, where the register file's group table, the sequencer's run groups and their repair buffers stand (561 cells in a 14 x 22 um box) and send the context masks along the spine. The padding leaves the pins room, and the reserve over the crossing sends the routes that only pass through round it. The reserve shows as global routing's overflow against the reduced capacity, with every over-full edge still holding free tracks.

Top: layout and sign-off
------------------------

With those settings the top was laid out from synthesis to its final database at commit 4c3b4ac. Placement put in 74 clusters (1,036 cells) on sites from an 8 um lattice, with a covering radius of 34 um. The worst logic cell was 33.9 um from a cluster after placement and 39.1 um in the final layout, against the 40 um limit: the legalisation padding and the cells that the tree and the repairs add took most of the 6 um kept in hand.

.. list-table:: Top, run r24b against run r25 (sign-off's whole run, the flow's final report and the own checks)
   :header-rows: 1

   * - Figure
     - r24b
     - r25
   * - Sign-off's whole run
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 28 checks passing, clocks and electrical failing
   * - Setup at SS, hold at FF (sign-off)
     - +2.4 ps (``coef_ready``), +6.8 ps
     - 0 ps at a lockup latch that borrows, +11.4 ps at the tightest other path (``coef_ready``), +6.2 ps (``in_data[19]``)
   * - Port registers' skew at FF
     - within 47.15 ps
     - 50.0 ps, 38 of 721 over
   * - Pins over the slew limit at SS
     - 0
     - 1 (334.8 ps against 320 ps)
   * - Cells, cell area
     - 38,415, 5,941.6 um2
     - 39,750, 6,051.6 um2
   * - Hold buffers, share of cell area
     - 4.66%
     - 5.09%
   * - SLVT share of cells
     - 9.3%
     - 9.9%
   * - Spare cells
     - none
     - 1,036 in 74 clusters (2.61% of the cells), 130.6 um2
   * - Drop at the burst workload (sign-off)
     - 1.751% VDD, 1.780% VSS at 573.1 mW
     - 1.752% VDD, 1.783% VSS at 573.4 mW
   * - Drop in shift (sign-off)
     - 0.222% VDD, 0.225% VSS at 72.34 mW
     - 0.222% VDD, 0.225% VSS at 72.33 mW
   * - Timed shift-clock step of group 1 at SS
     - 3.517 ns
     - 3.765 ns (limit 3.75 ns)
   * - Longest port path
     - 124.7 um (``coef_ready``)
     - 189.2 um (``in_ready``, limit 140 um)

Sign-off's whole run of the top took 94 minutes on a shared machine, DRC the longest. Its structure, equivalence, rtl, LVS, DRC, power and drop checks pass with the spares in. Two checks fail:

* electrical: ``load_slew12664/A`` reads 334.8 ps at SS against 320 ps in every mode. Its 38.7 fF net from ``load_slew16712`` runs about 100 um from the lower middle channel into the spine, round the reserve over the crossing. The routed repair's timer reads about 174 ps there, the slew at the driver, and OpenSTA without derates 302.6 ps at the load, so the repair saw no violation.
* clocks: the port registers' skew at FF in function is 50.0 ps against 47.15 ps (``u_ingress.port_data[17]`` at 404.3 ps, the mean 354.3 ps), 38 of 721 port registers over, ingress registers along the north strip. Their leaves were built afresh on the new placement and were not balanced again.

The own checks that ran on the r25 layouts found three more misses. Both timed simulations read group 1's shift-clock step at SS as 3.765 ns, over the 1.25 to 3.75 ns window (3.517 ns in r24b). ``in_ready``'s port path is 189.2 um against 140 um, because its register ``u_ingress.ready_register`` stands in the spine about 100 um from its pin and only the stage behind it is held beside the pin. The check that the converter's proof fails on a broken copy could not build that copy from the new netlist. Each is listed in ``signoff/pending`` with its figure.

.. list-table:: Own checks on the r25 layouts
   :header-rows: 1

   * - Check
     - Verdict
   * - Scan shift of the partition's and the chip's chains
     - pass (27 and all 32 chains)
   * - Top's chain check
     - pass (148 held spare flip-flops on no chain)
   * - Four-state reset check
     - pass
   * - MBIST of all 72 macros, with and without planted faults
     - pass
   * - Column clock simulation
     - pass
   * - Timed test clock simulation
     - fail, 130 of 131 (group 1's step at SS)
   * - Timed scan sequence
     - fail, 75 of 76 (the same step)
   * - Shares, utilization and channels
     - pass (SLVT 0% and 9.9%, hold buffers 6.12% and 5.09%, partition 54.1%)
   * - Spare check on both final layouts, and on a layout with a cluster taken out
     - pass, and the broken layout fails (38.6 um)
   * - Port paths
     - fail (``in_ready`` 189.2 um)
   * - Flat timing in function at SS and TT
     - pass (insertion 552.9 ps and skew 54.1 ps at SS, 452.6 ps and 55.1 ps at TT)
   * - Converter proof on the synthesized netlist
     - pass
   * - Converter proof on a broken copy
     - fail: the broken copy could not be built

What was not run
----------------

Flat timing of the other modes and of FF, the stagger offsets in flat timing and the spread drop check (``make own_ir``, which needs the top's shift power run) had not finished when this record was written. The routed repair that puts each logic input's hold pads on its own branches (commit 4779454) came after this layout and has not been run on it.
