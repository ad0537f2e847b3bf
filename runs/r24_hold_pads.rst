Run r24: hold pads only where hold misses
=========================================

Run r24 rebuilt the top from the tree step on run r23c's placement (the RTL, the synthesized netlist and the placement did not change) to bring its hold buffers under 8% of its cell area. The partition's layout is that of run r21.

The cause
---------

In run r23c the top's hold buffers took 8.72% of its cell area (541.2 um2, 6,734 cells). Of these, 2,937 came from the hold repair behind the tree and 3,797 from the repair of the routed top (``eco.tcl``). That repair's log gives the cause: it found 42 ends under its 8 ps hold margin, the worst at -22.9 ps, and put in 3,797 pads, since the layout tool's hold repair by default also keeps slack in hand at ends that meet the margin narrowly, and it aims past the margin with wires taken a little worse. Sign-off's hold slacks of r23c (the least over every mode and corner, at the ends behind each chain of pads) show what that left:

.. list-table:: Top's hold pads by the least hold slack that sign-off reads at their ends
   :header-rows: 1

   * - Least hold slack at the end
     - r23c cells
     - r23c area (um2)
     - r24b cells
     - r24b area (um2)
   * - under 10 ps
     - 60
     - 5.9
     - 143
     - 13.0
   * - 10 to 20 ps
     - 824
     - 78.6
     - 2,570
     - 234.7
   * - 20 to 40 ps
     - 3,577
     - 257.3
     - 320
     - 27.5
   * - 40 to 80 ps
     - 696
     - 64.6
     - 0
     - 0
   * - over 80 ps
     - 518
     - 46.6
     - 0
     - 0
   * - ends that sign-off does not list (output ports)
     - 1,059
     - 88.1
     - 29
     - 2.0

The 20 to 40 ps class held 1,262 pads of the scan chains' serial inputs, 1,317 of other registers' data inputs (``run_positions`` among them, two pads on each register) and 998 of the ingress inputs; the output ports had 552 pads at ends that sign-off does not list, and the APB inputs 499 pads at ends with over 40 ps of hold (235 ps at ``apb_paddr[5]``).

The trial that showed it
------------------------

A trial stage took out the pads whose delay each chain could spare on extracted wires while keeping 12 ps of hold in every mode at SS and FF. On r23c's routed layout it took out 3,103 pads (234.5 um2), which left 7.3 ps at the least; the routed repair that followed, with the 8 ps margin, then found three ends under the margin by less than 1 ps and put 3,276 pads back. With that repair told to pad only the ends that miss the margin, it put in 3 pads. The trial stage was not kept: once the routed repair pads only the ends that miss its margin, it found only 34 pads (2.1 um2) to take out.

The fix
-------

* The routed repair pads only the ends that miss its hold margin; the layout tool's option for it is in ``tools/layout_options.tcl``.
* The margin rises from 8 to 10 ps. With 8 ps and the new padding (run r24a), sign-off read 5.7 ps at FF inside the top where the repair read 8.3 ps.
* The scan inputs get the 5 ps hold allowance of the ingress and APB inputs in the repair sessions. In run r24a sign-off read 4.5 ps at SS in function at ``scan_in[29]``, where the repair read 8 ps or more, and 1.6 ps in capture, which the repair leaves to sign-off since its timer charges the derates of the test groups' delay steps to the scan inputs' hold.

.. list-table:: Top's hold pads by the first cell they drive that is no pad (final layouts)
   :header-rows: 1

   * - Pads in front of
     - r23c cells
     - r23c area (um2)
     - r24b cells
     - r24b area (um2)
   * - ingress registers
     - 2,461
     - 239.7
     - 2,132
     - 210.1
   * - scan chains' serial inputs
     - 1,452
     - 87.8
     - 314
     - 20.9
   * - output ports
     - 552
     - 50.0
     - 3
     - 0.2
   * - APB registers
     - 499
     - 45.0
     - 99
     - 9.4
   * - ``run_positions``
     - 625
     - 37.9
     - 276
     - 17.6
   * - others (input buffers, other registers' data inputs)
     - 1,145
     - 80.8
     - 238
     - 19.0
   * - all
     - 6,734
     - 541.2
     - 3,062
     - 277.1

.. list-table:: Top, before and after
   :header-rows: 1

   * - Figure
     - r23c (c8c6f65)
     - r24a
     - r24b (57e93a4)
   * - Routed repair
     - margin 8 ps, pads ends that meet it narrowly too
     - margin 8 ps, only ends that miss it, and the trial stage (56 pads, 3.4 um2, taken out)
     - margin 10 ps, only ends that miss it, scan inputs with the allowance
   * - Hold buffers, share of cell area (``make own_shares``)
     - 8.72%
     - 4.53%
     - 4.66%
   * - Cells, cell area
     - 42,087, 6,205.5 um2
     - 38,275, 5,933.3 um2
     - 38,415, 5,941.6 um2
   * - SLVT share of cells
     - 17.2%
     - 8.9%
     - 9.3%
   * - Sign-off's setup slack at SS
     - +5.5 ps (``pilot_index[4]``)
     - +4.3 ps
     - +2.4 ps (``coef_ready`` into the output gate's enable)
   * - Sign-off's hold slack
     - +8.0 ps at FF
     - +1.6 ps at SS in capture (``scan_in[29]``)
     - +6.8 ps at FF (a scan chain's serial input)

The ingress inputs keep most of their pads, since their registers clock 95 to 120 ps after sign-off's reference register at FF; they now have 8.7 ps of setup at SS at the least, against 5 to 10 ps in r23c.

Runs r24a and r24b were judged first with sign-off's slack check alone (``signoff run --only slack``).

Whole sign-off of r24b
----------------------

At commit 57e93a4, whose hand-off views are r24b's, from a checkout of that commit beside the build folder, with 6 jobs on a machine that also ran release 1.1's runs (03:03 to 05:07 UTC, 123 minutes, 103 of them DRC)::

    signoff run signoff/ammonite_mcc.toml --record -j 6
    SIGNOFF PASS ammonite_mcc: 30 passed; not applicable: frozen, antenna, faults, record
    signoff run signoff/ammonite_mcc.toml -D workload=shift --only power,ir -j 6
    PASS  power, PASS  ir (72.34 mW; 0.222% on VDD, 0.225% on VSS)

Slack passes 69 of 69 items (setup +2.4 ps at SS at ``coef_ready``, hold +6.8 ps at FF), the drop at the burst workload reads 1.751% on VDD and 1.780% on VSS at 573.1 mW, DRC passes on the 379 windows of its draw, and LVS, equivalence, the bench, coverage, mutants, the gate-level runs and the committed views' comparison pass. The figures are in ``signoff.csv``, and the top's reports in ``handoff/ammonite_mcc/reports`` come from these two runs.

The project's own checks on r24b
--------------------------------

On r24b's layouts, from the same commit (``make -k own_checks``, and the flat timing and shift offsets again with ``make own_flat_timing own_stagger``), every own check passes:

* Flat timing of both levels in OpenSTA passes every mode at SS, TT and FF: setup +18.1 ps at SS in function (it missed by 6.4 ps at the pilot and coefficient outputs in r23c, whose output pads are gone), hold +10.2 ps at FF in function, shift and capture, and over 2.7 ns of setup in shift and capture. Insertion is 562.7, 454.8 and 401.5 ps at SS, TT and FF in function, skew 51.5, 52.4 and 70.5 ps, and in capture 76.2, 73.2 and 76.8 ps.
* The delay step between shift groups reads 3.517, 2.290 and 1.619 ns at SS, TT and FF (group 1; group 3 3.401, 2.213 and 1.566 ns). These equal r23c's figures in the integration notes, since the tree is the same; the README had quoted run r22's figures (3.594, 2.339 and 1.653 ns) for r23c, and now gives r24b's.
* The timed test clock simulation passes its 131 checks, the timed scan load, capture and unload its 76, and scan shift of every chain, the top's chain check, the four-state reset check and MBIST of all 72 macros with and without planted faults pass.
* Hold buffers 4.66% of the top's cell area (6.69% in the partition), SLVT 9.3%, utilization and channels pass (``make own_shares``).
* The spread drop check reads 1.423% on VDD and 1.403% on VSS at the burst workload and 0.151% and 0.148% in shift, as in r23c.
* Every port path is within 140 um (the ingress inputs' longest 12.2 um, ``coef_ready`` 124.7 um), and the converter's proof passes on the synthesized netlist, which has not changed.

``signoff/pending`` now lists only the top bench's time.

