Run r26: three RTL repairs, one bump array and the shift window
================================================================

Run r26 laid out the top again for three repairs of its RTL (commit 6bcde46), and signed off both levels with the drop computed on one bump array at a 50 um pitch and the shift power taken over the shift itself. The partition's netlist did not change. The three repairs were laid out by a new run of the top's flow, not by an ECO, so no ECO patch was written for them.

RTL repairs
-----------

* The coefficient engine drove one read address and select to all eight partitions and issued a host readback only in a cycle with no stream read and no weight slot. During a stream that never happened, so a readback waited for ``coef_last`` (12,594 cycles in a 96-PRB stream) and a second ``RB_ADDR`` write held ``apb_pready`` low meanwhile. Each partition now has its own address and select, a readback waits only while the stream reads its own partition, and the host's word is taken from that partition alone.
* The pilot sequencer opened its symbol numbering at the edge that registered the first strobe, two edges before ``pilot_strobe`` rises at the pin, while a beat reaches the sequencer one edge after the pin. A symbol whose ``in_first`` beat came one edge before the strobe was counted as symbol 0. The window now opens one edge later, from a register cleared in CLEAR.
* The TAP updated the instruction, the test mode and the MBIST start bit at the rising edge of ``tck`` that leaves Update-IR or Update-DR. They are now updated on the falling edge in those states, and cleared on the falling edge in Test-Logic-Reset and at once by ``trst_n``, as IEEE 1149.1 gives.

Each repair has a test in the top bench that fails on the RTL before it and passes after it: ``readback_stream``, ``early_symbol`` and ``tap_update`` (see the verification plan). Before the repairs they failed with "readback ... was not done 318 cycles after the RB_ADDR write, and RB_STATUS showed DONE after 12270 cycles, after coef_last", with a wrong readback word in the pass at edge E-1, and with "a readback after trst_n ended 543 cycles after the falling edge in Update-DR, before March C- could end, so no test ran". The bench's ``mbist`` and ``tap`` runs had counted from the end of the Update-DR shift and were moved to the falling edge. Sign-off allows at most twelve bench runs, so a run now takes several tests in turn, and the new tests share the runs of ``readback_stall``, ``stray_symbol`` and ``mbist``.

Bumps and the shift window
--------------------------

``scripts/bump_sources.py`` gave each rail an array of its own at a 50 um pitch with the other rail half a pitch on, 72 bumps a rail. It now lays one array of 12 x 6 sites at 50 um over the die, VDD and VSS alternating in x and y, 36 bumps a rail. Its phase puts every pad, of either rail, over two whole M9 straps of its own rail, and each of those straps is fed at three points along the pad. The grid was not changed, and the top's drop stays within its 2.0% share at both workloads.

Both benches now print the start and end of their shift phase (``FIGURE shift_start_ns``, ``shift_end_ns``), and both shift workloads take power and drop between them. At the top the window is 1,670 to 36,730 ns of a 179,482 ns run, and at the partition 10,685 to 45,675 ns of 56,330 ns. The partition's windowed shift power, 9.94 mW, is the figure that the top's shift workload takes for each partition.

Partition
---------

The partition's flow rebuilt run r25's layout to the byte from the committed files (its LEF and Liberty views equal run r25's below their first line). Its whole run at commit 749c372 gave SIGNOFF PASS with 29 checks: setup +37.5 ps at SS, hold +9.7 ps at FF, drop 0.334% on VDD and 0.372% on VSS at 69.19 mW in the burst. The shift run over its window reads 9.94 mW and 0.037% on each rail (8.76 mW and 0.035% over the whole run before).

Top
---

Top synthesis gave 28,081 standard cells (20,500 logic, 7,486 registers), 478 more than run r25, mostly the read addresses and selects that each partition now has of its own. Four layouts were made at the commits up to 22e2516. The second placed the top again, and the last two were built from its placement:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Layout
     - Change
     - Sign-off's reading (slack, electrical and clocks only)
   * - r26a
     - the new RTL with run r25's flow
     - setup -66.9 ps at SS from ``coef_ready`` to an idle copy of the coefficient output gate in the spine; port skew at FF 48.8 ps against 47.15 ps; slew met
   * - r26b
     - ``in_ready``'s register held beside its pin, idle clock gate copies removed
     - slack met in every mode and corner; port skew at FF 48.7 ps (``u_ingress.port_data[128]``)
   * - r26c
     - the strip groups aimed within a step of the latest of them
     - port skew met (40.2 ps at FF); hold at FF -0.5 ps in function and -2.0 ps in capture from ``coef_ready`` to ``skid_valid``
   * - r26
     - a light hold pad for an end that a delay cell would take past setup
     - slack met in every mode and corner, slew met, port skew met

r26a: the lockups that feed a partition's chain are moved onto column 0's lockup tree after the top's clock gates are copied for each group. A scan lockup latch in the spine had been the only register of the coefficient output gate's spine copy, so the copy was left clocking nothing, 450 um of wire from ``coef_ready``, and its enable check alone failed setup. Such copies are now removed after the move.

r26b: the ingress port registers came 49 ps after the port registers' mean at FF but only 27 ps at SS. The groups along the north and east strips are reached over long roads, and the routed tree's delay buffers, which the step adds to groups that come early at SS, shrink more at FF than the roads' wires do. In r26a the strip groups came 0 to 35 ps after the partitions' mean arrival at SS. Aiming the strip groups at 12 ps before the latest of them (23.6 ps after the partitions' mean) keeps the port registers together at every corner: 29.2, 33.9 and 40.2 ps at SS, TT and FF.

r26c: ``coef_ready`` then reached ``skid_valid`` with 28.1 ps of setup at SS and -0.5 ps of hold at FF in sign-off. The routed repair read 7.9 ps of setup after the port's 12 ps allowance and would not take a delay cell. It now gives such an end a ``BUFx2`` of super-low threshold on its own branch while setup before the allowance stays zero or more (``flow/ammonite_mcc/eco.tcl``), and sign-off reads +8.2 ps of hold there.

.. list-table:: Top of run r25 against run r26 (sign-off)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r25
     - r26
   * - Setup at SS (worst non-latch path)
     - +11.4 ps (``coef_ready``)
     - +11.3 ps (``coef_ready`` to ``skid_valid``)
   * - Hold at FF, worst
     - +6.2 ps (``in_data[19]``)
     - +5.9 ps in shift (``u_crossing.status_hold[2]``); ports +8.2 ps (``coef_ready``)
   * - Port registers' skew at FF in function
     - 50.0 ps
     - 40.2 ps
   * - Pins over the slew limit
     - 1
     - 0
   * - Longest port path
     - 189.2 um (``in_ready``)
     - 121.8 um (``coef_ready``), every port within 140 um; ``in_ready`` 6.2 um
   * - Cells, cell area
     - 39,750, 6,051.6 um2
     - 40,588, 6,142.9 um2
   * - Hold buffers, share of cell area
     - 5.09%
     - 5.12%
   * - Group 1's shift-clock step at SS, timed simulation
     - 3.765 ns
     - 3.445 ns

Sign-off's whole run of the top at commit 0de34b9 gave SIGNOFF PASS with 30 checks in about 70 minutes on a shared machine, DRC the longest (0 violations). Among them: every bench run on the RTL, coverage (99.2% of lines, 96.7% of branches), mutants (27 of 30, 16 of 20 in control), gate-level simulation, equivalence and the rtl proof, crossings, LVS, slack in every mode and corner, electrical, clocks (port registers within 29.2, 33.9 and 40.2 ps of their mean at SS, TT and FF in function) and the drop on the single bump array. An earlier whole run at commit 207c93f was stopped after its design check failed: the bench had fifteen runs, over sign-off's twelve, and the new tests were then put into shared runs (commit 0de34b9).

Seven mutants of this draw survive the top bench: five in the partition's bank queue, sample FIFO and bank read enable, which the top bench reaches only through an MBIST hold; one remainder bit of the top converter's divider; and one change to the coefficient engine's ``host_in_flight``, whose effect the bench did not see at the ports. Both bars are met, and tests that catch them are still to be written.

.. list-table:: Drop at 1x (sign-off, percent of 0.7 V)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Workload
     - r25, two arrays of 72 bumps a rail, whole run
     - r26, one array of 36 bumps a rail
     - Power, r26
   * - Burst, top
     - 1.752% VDD, 1.783% VSS
     - 1.573% VDD, 1.769% VSS
     - 573.4 mW
   * - Shift, top
     - 0.222% VDD, 0.225% VSS (72.33 mW over the whole run)
     - 0.226% on VDD and 0.255% on VSS
     - 84.19 mW
   * - Burst, partition
     - 0.334% VDD, 0.372% VSS
     - 0.334% VDD, 0.372% VSS
     - 69.19 mW
   * - Shift, partition
     - 0.034% VDD, 0.035% VSS (8.76 mW over the whole run)
     - 0.037% VDD, 0.037% VSS
     - 9.94 mW

.. list-table:: Own checks on the r26 layouts (``make own_checks``, then ``make own_ir``)
   :header-rows: 1

   * - Check
     - Verdict
   * - Scan shift of the partition's and the chip's chains
     - pass
   * - Top's chain check
     - pass (144 held spare flip-flops on no chain)
   * - Four-state reset check
     - pass
   * - MBIST of all 72 macros, with and without planted faults
     - pass
   * - Column clock simulation
     - pass
   * - Timed test clock simulation
     - pass (group 1's step 3.445 ns at SS, 1.500 ns at FF)
   * - Timed scan sequence
     - pass
   * - Flat timing of every mode at SS, TT and FF
     - pass (setup 0 at SS in function at the borrowing lockup, hold +10.0 ps at FF; insertion 556.6 ps and skew 52.0 ps at SS in function)
   * - Stagger offsets in flat timing
     - pass (steps 3.356 and 3.173 ns at SS, 2.186 and 2.074 ns at TT, 1.548 and 1.472 ns at FF)
   * - Shares, utilization and channels
     - pass (SLVT 0% and 9.7%, hold buffers 6.12% and 5.11%, partition 54.1%)
   * - Port paths
     - pass (longest 121.8 um, ``coef_ready``)
   * - Spare check
     - partition pass (25.8 um against 30 um); top fail (``rebuffer4862`` 55.6 um against 40 um, listed); a layout with a cluster taken out fails, as it must
   * - Converter proof, and its failure on broken copies
     - pass, and both broken copies are found unequal
   * - Own drop check, each partition's current spread over its pins
     - burst fail (2.196% VDD, 2.169% VSS against 2.0%, listed); shift pass (0.271% and 0.250%)

The own drop check's worst nodes at the burst lie where the single array puts the other rail's bump nearest a die corner: ``u_part0``'s VDD pin straps at the top left, and VSS beside the north-east corner, about 70 um from the nearest bump of their own rail. The top's spare check fails on about twenty repair buffers beside the west edge near y = 190 um, which the tree step and the repairs behind it added after the clusters were placed.

What was not run
----------------

The grid was not changed for the single bump array, and no attempt was made this time at the own drop check's corners or at clusters for the late repair buffers; both are listed in ``signoff/pending``. Tests for the seven surviving mutants are not written. Release 1.2 (the clean-checkout release run) was not made. The bench's time was measured one test a run before the tests were grouped, not again after.
