r18: make signoff from a clean checkout
=======================================

``make -k -j2 signoff SIGNOFF_JOBS=4 THREADS=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit fa2121c, with an empty build folder. The partition was rebuilt and signed off from that commit. The top's floorplan then stopped: under ``-j2`` the stock flow's sub-make ran its synthesis and floorplan steps side by side, and the floorplan found no database. Commit a20d951 runs those steps one call at a time; after a ``git pull`` in the same clone, ``make -k -j2 signoff_top own_checks`` rebuilt the top and ran its sign-off and the project's checks. The shift workloads' power and drop of both levels were run by hand afterwards, since the recipe of that time stopped at the whole run's verdict (fixed in ea537c3). Each level's flow took under 10 minutes on 4 threads; the partition's whole sign-off took 32 minutes.

Partition, whole run (burst workload):

.. code-block:: text

   PASS  lock design bench coverage mutants gatesim size equiv rtl structure crossings
   PASS  placement macros grid routing power ir drc lvs corners parasitics slack clocks
   PASS  electrical sdc constrained exceptions
   FAIL  record    the pending row for the record covered nothing once the run wrote runs/signoff.csv
   figures  setup +22.9 ps, hold +12.9 ps, latency 198.5 ps, skew 23.2 ps, 54.2%, 69.24 mW, drop 0.372%
   shift    7.17 mW, PASS ir

Top, whole run (burst workload), 85 minutes, most of it DRC:

.. code-block:: text

   PASS  lock design bench coverage size equiv rtl structure crossings
   PASS  placement macros grid routing power lvs corners parasitics slack clocks
   PASS  sdc constrained exceptions
   OPEN  electrical  4 slew pins at SS on the scan enable's tree, worst 0.428 ns against 0.32 ns
   OPEN  ir          3.61% on VDD, 3.38% on VSS against 2%, worst at the partitions' middles
   FAIL  gatesim     final netlist, test=shift: an assertion of the partition's solver fails
   PASS  mutants     27 of 30, 17 of 20 in control
   PASS  drc         379 windows of 1,891; goals: 128 cycles a symbol
   OPEN  levels      the partition's recorded run says FAIL (its stale record row)
   FAIL  record      the pending row for the record covered nothing once the run wrote runs/signoff.csv
   figures  setup 0 ps (met), hold +0.3 ps, 573.7 mW, 45,547 cells, 6,459.5 um2 of cells
   shift    the workload does not run on the final netlist, for the reason below

The failing simulation runs the top's final netlist with each partition as its RTL. In shift, the top's own registers, the partitions' reset register among them, shift random values into the partitions' inputs, and the solver's assertion that a start never comes while it is busy does not hold there; the partitions' own registers, which would shift as well in the chip, do not shift in their RTL. The same run passes on the synthesised netlist, and all eleven other runs pass on both. Holding ``rst_n`` low through the scan test was tried on a copy of the bench and did not help, since the partitions' reset comes from a scanned register; the top's shift workload fails the same way, so its power and drop in shift are not judged.

The project's checks on the same layouts:

.. code-block:: text

   PASS  scan shift: 8 partition chains (27 checks), 32 chip chains of 2,101 to 3,025 flip-flops (101)
   PASS  reset four-state check (22), MBIST of all 72 macros through the TAP (92), top scan check
   PASS  column clock simulation (207), timed test clock simulation at SS and FF (131)
   PASS  shift offsets: SS 0/2.803/5.017/7.820 ns, TT 0/1.871/5.012/6.887 ns, FF 0/1.362/5.009/6.377 ns
   FAIL  flat timing: func SS setup -63.7 ps at coef_valid and in_ready, hold -14.9 to -49.6 ps at the
         ingress inputs, skew 160/131/116 ps at SS/TT/FF over 73,906 registers, latest insertion 769 ps
   FAIL  cell shares: hold buffers 12.3% of the top's cell area (partition 6.7%); SLVT 0%, channels,
         spine and strips within 0.5 um of the plan

Flat timing takes its port budgets from the mean arrival over every register of both levels, which lies about 70 ps before the top's own registers, so the top's output ports miss setup there while sign-off, which times the top with the partitions' views, passes them. Its hold misses at the ingress inputs and in shift come from the layout tool's timer, which credits no common clock path to an input timed from a reference register; sign-off's timer passes the same paths.

Top figures from the flow's final report: partition pins 389 to 394 ps at SS with derates (skew 4.5 ps), the top's registers 630 to 710 ps (mean 664 ps), setup and hold met at SS and FF, 45,547 cells.
