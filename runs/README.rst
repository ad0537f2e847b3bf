Runs
====

Each row is one run of a level's flow. Slack is at the slow corner (SS, 0.63 V, 100 C) in ``func`` with 5% OCV and the setup uncertainty in, from estimated parasitics up to global routing and from extracted parasitics after routing. Hold is at the fast corner. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1
   :widths: 9 11 14 9 11 9 9 8 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - ``mcc_part``
     - global placement
     - +24.2
     - 0
     - not run
     - not run
     - not run
     - 8,821 um2, 51%
   * - r02
     - ``ammonite_mcc``
     - global placement
     - -1006.1
     - -169,550
     - not run
     - not run
     - not run
     - 28,308 cells
   * - r03
     - ``mcc_part``
     - GDS, sign-off
     - +23.3
     - 0
     - +8.0
     - 0
     - 0
     - 6,334 um2 cells, 54.0%
   * - r04
     - ``ammonite_mcc``
     - global placement
     - +24.6
     - 0
     - not run
     - not run
     - not run
     - 27,740 cells
   * - r05
     - ``ammonite_mcc``
     - GDS, sign-off timing and layout
     - -61.4
     - -826.5
     - -7.7
     - 0
     - 0
     - 48,569 cells, 6,731 um2
   * - r06
     - ``mcc_part``
     - GDS, sign-off power and IR
     - +22.9
     - 0
     - +12.9
     - 0
     - 0
     - 41,112 cells, 6,373 um2, 54.2%
   * - r07
     - ``ammonite_mcc``
     - GDS, sign-off timing and layout
     - -2.9
     - -2.9
     - +10.8
     - 0
     - 0
     - 46,478 cells, 6,522 um2
   * - r08
     - ``ammonite_mcc``
     - GDS
     - -11.4
     - not read
     - +11.8
     - 0
     - 0
     - 47,454 cells
   * - r09
     - ``ammonite_mcc``
     - detailed routing, stopped
     - not run
     - not run
     - not run
     - 0
     - about 20
     - 
   * - r10
     - ``ammonite_mcc``
     - detailed routing, stopped
     - not run
     - not run
     - not run
     - 0
     - 20 to 40
     - 
   * - r11
     - ``ammonite_mcc``
     - detailed routing, stopped
     - not run
     - not run
     - not run
     - 0
     - 70 to 300
     - 
   * - r12
     - ``ammonite_mcc``
     - detailed routing, stopped
     - not run
     - not run
     - not run
     - 17,036 (reserve)
     - 20 to 40
     - 
   * - r13
     - ``ammonite_mcc``
     - GDS, sign-off timing, layout and logic
     - 0 (met)
     - 0
     - -2.6
     - 0
     - 0
     - 50,577 cells
   * - r14
     - ``ammonite_mcc``
     - GDS
     - 0 (met)
     - 0
     - -2.7
     - 0
     - 0
     - 48,488 cells
   * - r15
     - ``ammonite_mcc``
     - GDS
     - -110.2
     - -8,131
     - +8.2
     - 0
     - 0
     - 
   * - r16
     - ``ammonite_mcc``
     - GDS, sign-off timing and layout
     - 0 (met)
     - 0
     - 0 (met)
     - 0
     - 0
     - 47,504 cells
   * - r17
     - ``ammonite_mcc``
     - GDS
     - 0 (met)
     - 0
     - +8.2
     - 0
     - 0
     - 
   * - r18
     - ``mcc_part``
     - clean checkout to GDS, whole sign-off
     - +22.9
     - 0
     - +12.9
     - 0
     - 0
     - 41,112 cells, 6,373 um2, 54.2%
   * - r18
     - ``ammonite_mcc``
     - clean checkout to GDS, whole sign-off
     - 0 (met)
     - 0
     - 0 (met)
     - 0
     - 0
     - 45,547 cells
   * - r19
     - ``mcc_part``
     - whole sign-off, SIGNOFF PASS
     - +22.9
     - 0
     - +12.9
     - 0
     - 0
     - 41,112 cells, 54.2%
   * - r19
     - ``ammonite_mcc``
     - GDS, whole sign-off
     - -1.4
     - -2.8
     - -1.2
     - 0
     - 0
     - 41,198 cells, hold buffers 7.0%

   * - r20
     - ``mcc_part``
     - whole sign-off, SIGNOFF PASS
     - +22.9
     - 0
     - +12.9
     - 0
     - 0
     - 41,112 cells, 54.2%
   * - r21
     - ``mcc_part``
     - whole and release sign-off, SIGNOFF PASS
     - +22.9
     - 0
     - +12.9
     - 0
     - 0
     - 41,112 cells, 54.2%, hold buffers 6.69%
   * - r21
     - ``ammonite_mcc``
     - GDS, whole sign-off
     - -1.2
     - -1.7
     - -15.9
     - 1 (reserve only)
     - 0
     - 41,525 cells, hold buffers 7.82%
   * - r22
     - ``ammonite_mcc``
     - GDS, whole and release sign-off
     - -8.1
     - -19.7
     - -12.7
     - 0
     - 0
     - 41,993 cells, hold buffers 8.11%
   * - r22
     - ``mcc_part``
     - release sign-off on r21's layout, SIGNOFF PASS
     - +22.9
     - 0
     - +12.9
     - 0
     - 0
     - 41,112 cells, 54.2%, hold buffers 6.69%
   * - r23a
     - ``ammonite_mcc``
     - GDS, sign-off's slack check
     - +14.7
     - 0
     - -83.4
     - 0
     - not run
     - 37,827 cells, hold buffers 3.47%
   * - r23b
     - ``ammonite_mcc``
     - GDS, sign-off's slack check
     - -2.5
     - -12.9
     - +7.5
     - 0
     - not run
     - 43,249 cells, hold buffers 8.68%, SLVT 17.0%
   * - r23c
     - ``ammonite_mcc``
     - GDS, whole sign-off, SIGNOFF PASS
     - +5.5
     - 0
     - +8.0
     - 0
     - 0
     - 42,087 cells, hold buffers 8.72%, SLVT 17.2%
   * - r24a
     - ``ammonite_mcc``
     - GDS, sign-off's slack check
     - +4.3
     - 0
     - +1.6
     - 0
     - not run
     - 38,275 cells, hold buffers 4.53%, SLVT 8.9%
   * - r24b
     - ``ammonite_mcc``
     - GDS, whole sign-off, SIGNOFF PASS
     - +2.4
     - 0
     - +6.8
     - 0
     - 0
     - 38,415 cells, hold buffers 4.66%, SLVT 9.3%
   * - r25
     - ``mcc_part``
     - whole sign-off, SIGNOFF PASS
     - +37.5
     - 0
     - +9.7
     - 1 (reserve only)
     - 0
     - 41,034 cells, 54.1%, hold buffers 6.12%, 350 spare cells
   * - r25
     - ``ammonite_mcc``
     - detailed routing at density 0.45, stopped
     - -8.0
     - not run
     - +10.0
     - 591
     - 1,373
     - 38,961 cells after the tree, 994 spare cells
   * - r25
     - ``ammonite_mcc``
     - whole sign-off, SIGNOFF FAIL (clocks, electrical)
     - 0 (a borrowing lockup latch; +11.4 otherwise)
     - 0
     - +6.2
     - 12,884 (reserve only)
     - 0
     - 39,750 cells, hold buffers 5.09%, SLVT 6.6% of area, 1,036 spare cells
   * - r26a
     - ``ammonite_mcc``
     - GDS, sign-off slack, electrical and clocks
     - -66.9 (``coef_ready`` to an idle clock gate copy)
     - -83.0
     - +5.8
     - reserve only
     - 0
     - 40,027 cells, hold buffers 4.97%
   * - r26b
     - ``ammonite_mcc``
     - GDS, sign-off slack, electrical and clocks (clocks open: port skew 48.7 ps at FF)
     - +5.0
     - 0
     - +4.1
     - reserve only
     - 0
     - placed again, with ``in_ready``'s register at its pin
   * - r26c
     - ``ammonite_mcc``
     - GDS, sign-off slack and clocks (hold -2.0 ps at FF, ``coef_ready``)
     - 0 (a borrowing lockup latch)
     - 0
     - -2.0
     - reserve only
     - 0
     - r26b's placement
   * - r26
     - ``mcc_part``
     - whole sign-off, SIGNOFF PASS (r25's layout rebuilt)
     - +37.5
     - 0
     - +9.7
     - 1 (reserve only)
     - 0
     - 41,034 cells, 54.1%, hold buffers 6.12%, 350 spare cells
   * - r26
     - ``ammonite_mcc``
     - whole sign-off, SIGNOFF PASS
     - 0 (a borrowing lockup latch; +11.3 otherwise)
     - 0
     - +5.9
     - 8,729 (reserve only)
     - 0
     - 40,588 cells, hold buffers 5.12%, SLVT 6.6% of area

Records
-------

.. toctree::
   :glob:

   r*

Run r26
-------

Run r26 laid out the top again for three repairs of its RTL: host readbacks during the coefficient stream, the symbol one edge before the first strobe, and the TAP's update edge. The partition's layout is run r25's, rebuilt to the byte. Three trial layouts of the top, each judged by sign-off's slack, electrical and clock checks, found an idle clock gate copy, the port registers' skew at FF and a narrow hold window at ``coef_ready``, and the fourth signed off. Both levels' whole runs gave SIGNOFF PASS with the drop on one bump array at a 50 um pitch and the shift power over the shift itself, and are recorded in ``signoff.csv``. See ``r26_rtl_repairs.rst``.

Run r25
-------

Run r25 laid out both levels again with clusters of spare cells for metal-only changes. The partition's whole run gave SIGNOFF PASS and is recorded in ``signoff.csv``. The top's new netlist, from the partition's new views, did not route at the spine crossing with r24b's settings; placement density 0.50, a site of padding in legalisation and a reserve over the crossing closed it. The top's whole run gave SIGNOFF FAIL on one pin's slew and the port registers' skew at FF, both listed. See ``r25_spares.rst``.

Run r23
-------

Run r23 rebuilt the top three times at the commits up to c8c6f65 from r22's synthesized netlist: r23a held the port stages beside their pins, r23b padded hold with SLVT delay cells and doubled the M7 straps, and r23c lowered the ingress inputs' hold allowance in the routed repair. Sign-off's whole run of r23c is recorded in ``signoff.csv``. See ``r23_port_paths.rst``.

Run r24
-------

Run r24 rebuilt the top from the tree step on r23c's placement after release 1.1: r24a with a routed repair that pads hold only at ends that miss its margin, r24b with that margin at 10 ps and the scan inputs given the ingress inputs' hold allowance. Sign-off's whole run of r24b at commit 57e93a4 gave SIGNOFF PASS and is recorded in ``signoff.csv``; every own check passes on its layouts, and its hold buffers take 4.66% of the top's cell area. See ``r24_hold_pads.rst``.

Release 1.1
-----------

Release 1.1 is commit 1b38fa1, with the layouts of run r23c (top) and run r21 (partition), rebuilt to the byte from a clean checkout with an empty build folder by ``make signoff``. Both levels' whole runs in that ``make signoff`` and both release runs gave SIGNOFF PASS. See ``release_1_1.rst``.

Release 1.0
-----------

Release 1.0 is commit a994975, with the layouts of run r22 (top) and run r21 (partition). Its release runs give SIGNOFF PASS for ``mcc_part`` and SIGNOFF FAIL for ``ammonite_mcc`` on slack and drop, the two items listed in ``signoff/pending``; the top is not signed off. See ``r22_release.rst``.

Run r20 (partial)
-----------------

Made at commit 99db5bb. The partition's whole sign-off (``make signoff_part SIGNOFF_FLAGS=--record``) passed with its port-level bench as the design bench, and the figures are in ``signoff.csv``. The top was rebuilt with the scan heads, padding flops and tails back in the spine, the APB clock mux fed from a buffer at the top's mux and its tree built alone, and a 40-cell delay step. A sign-off run of only slack and clocks on it gave port skew within the limit at every corner and setup met, and hold at FF 17.8 ps short at 60 ingress inputs. The top's whole run, the shift workload's power and drop, the release runs and the project's own checks were not made on this layout.
