r22: a delay step with equal edges, hand-off views, and release 1.0
===================================================================

Run r22 rebuilt the top from its RTL at commit ac532d6, with a new shift delay step, and ran its whole sign-off with both workloads at commit f4eaeb0 (``signoff run signoff/ammonite_mcc.toml --record``, 8 jobs, from a clean checkout of that commit beside the build folder). The partition's layout is that of run r21, since none of its inputs changed. Both levels' hand-off views were built from these layouts and committed, and both levels' release runs were made at commit a994975.

The shift clock's falling edge in the quiet period
--------------------------------------------------

In run r21 the timed test clock simulation failed two of its 131 checks at SS: group 1's last falling edge after a shift reached its 30 clock pins in the top inside the quiet period::

    FAIL SS: group 1, 0 falling edges in phase 4 (quiet, scan_en falling), 30 pins differ, first scan_head_10 with 1

The events of that run show the last shift pulse at 337.552 ns, its rising edge at ``scan_head_10`` 4.24 ns later and its falling edge at 347.680 ns, 128 ps after the quiet period began. The step's rising edge took 3.7 ns and its falling edge 0.9 ns more. Every cell of the step was an ``HB4xp67``, whose falling edge is slower than its rising edge at every corner (the kit's tables at 20 ps input slew and 1.44 fF: 88.1 against 111.6 ps at SS, 60.6 against 73.3 ps at TT). The scan registers take the rising edge, so the step had been sized from it, and the slower falling edge added to the high half of the group's clock.

The step is now 30 pairs of an ``HB4xp67`` and an ``INVx1``. Each edge crosses half the delay cells rising and half falling, so both edges take the same delay. The pair count was estimated with OpenSTA on the kit's tables (30 pairs without wire: 3.12 ns at SS, 2.05 ns at TT, 1.45 ns at FF, both edges within 1 ps) and the routed loads of the 40-cell step, which had added about 7 ps a net at SS.

.. list-table:: Shift delay step, group 1 (flat timing of the final layouts, and the timed simulation at SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r21, 40 delay cells
     - r22, 30 pairs
   * - Step at SS, flat timing
     - 3.577 ns
     - 3.594 ns
   * - Step at TT, flat timing
     - 2.38 ns (specification's estimate)
     - 2.339 ns
   * - Step at FF, flat timing
     - 1.72 ns (specification's estimate)
     - 1.653 ns
   * - Step at SS, timed simulation
     - 3.695 ns
     - 3.671 ns
   * - Timed simulation checks
     - 129 of 131
     - 131 of 131

::

    test_clock_sdf_sim: SS: offsets 0.0 3671.0 5065.0 8640.5 ps, steps 3671.0 3575.5 ps
    test_clock_sdf_sim: FF: offsets 0.0 1598.0 5031.5 6590.0 ps, steps 1598.0 1558.5 ps
    131 passed, 0 failed

The step at SS stays 79 ps under three eighths of the period in the timed simulation, and the step at TT is 0.16 ns short of the quarter period.

The rebuilt top
---------------

The RTL change touches only the two delay steps, but the top was synthesized and placed afresh, so its port paths moved by a few picoseconds, as between earlier runs of the same flow. Global and detailed routing closed with no overflow and no violation.

.. list-table:: Top, sign-off's figures and the project's own checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r21 (89fc633)
     - r22 (f4eaeb0)
   * - Setup at SS, func
     - -1.2 ps, 2 endpoints
     - -8.1 ps, 5 endpoints
   * - Hold at FF, func
     - -15.9 ps, 68 endpoints
     - -12.7 ps, 102 endpoints
   * - Hold at FF, capture
     - -15.1 ps, 55 endpoints
     - -10.4 ps, 100 endpoints
   * - Hold buffers, share of cell area
     - 7.82%
     - 8.11%
   * - Cells after synthesis
     - 27,566
     - 27,736
   * - Flat timing, insertion and skew at SS in capture
     - 601.4 and 107.8 ps
     - 554.0 and 63.3 ps
   * - Flat timing, hold at FF on port paths (func, capture)
     - -10.8 and -9.8 ps
     - -2.3 and -2.5 ps
   * - Drop in sign-off's model (VDD, VSS)
     - 2.4834 and 2.2716%
     - 2.4833 and 2.2719%
   * - Drop in the project's spread check (VDD, VSS)
     - 1.956 and 1.925%
     - 1.956 and 1.927%

The worst hold path at FF is the same kind as in r21: ``coef_ready`` into ``u_engine.u_stream.output_valid``, whose register hangs on the east group's tree 115 ps after the reference register at FF, while the path holds only 14.0 ps of setup slack at SS, less than the 38 ps that 12.7 ps of padding at FF would cost there. The hold buffer share is 0.11 points over the target, and the capture-mode insertion and skew that missed in r21 pass. Neither of these moved because of a change to the flow, so both are placement variance between two syntheses.

The whole run ended open on the two checks that were open in r21, with every other check passing::

    OPEN  slack        66 of 69 items passed
          fail setup/func/SS: -0.008123 ns, in_data[166] to u_ingress.port_data[166]; 5 of 17032 endpoints miss
          fail hold/func/FF: -0.012664 ns, coef_ready to u_engine.u_stream.output_valid; 102 of 16949 endpoints miss
          fail hold/capture/FF: -0.010449 ns, coef_ready to u_engine.u_stream.output_valid; 100 of 17011 endpoints miss
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.4833 % (at most 2), 17.4 mV at u_part7 (523.854, 77.033)
          fail drop/VSS: 2.2719 % (at most 2), 15.9 mV at u_part0 (76.734, 227.953)
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN ammonite_mcc (not signed off): 28 passed; open: ir, slack

The shift workload (``-D workload=shift --only power,ir``) passed at 72.42 mW, with a drop of 0.314% on VDD and 0.287% on VSS. The drop check's fault was tried again with sign-off 1.6d on the r21 layout: its voltage file was the same byte for byte as in r21, so the row stays.

Hand-off views
--------------

``make views`` built both levels' views from these layouts and checked them against the layouts (manifest, copies, LEF size and pins, Liberty names and pins, clock-to-output ordered from FF to SS), with no failure. ``make handoff`` copied the LEF, the three Liberty views and the three resolved SDC files of each level into ``handoff/``, with sign-off's setup and hold reports of each mode and corner and a summary of the runs. The GDS, netlists and SPEF stay uncommitted, because the project commits no netlist, GDS or SPEF, and each level's ``MANIFEST`` holds their checksums. Both levels' configurations now compare the committed views with the rebuilt ones::

    PASS  rebuilt      7 of 7 items passed

Mutants on a second draw
------------------------

The top's mutants with ``--seed 7`` (``--only mutants``, at commit f4eaeb0) caught 23 of 30, against 85%, and 19 of 20 in control logic, against 70%. Three mutants that hung the bench count as caught.

.. list-table:: Survivors of the second draw
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Likely reason, from the mutant's text and the earlier draws, not shown by a test
   * - ``ratio_unit.sv:219``, a product bit stuck at 1 in the saturation compare (``u_part6``)
     - The bit seems unable to change the compare's result for the values the solver reaches.
   * - ``sample_fifo.sv:64``, the FIFO's reset stuck inactive (``u_part5``)
     - The FIFO is likely empty at every reset the top can apply, since the top cannot stall a bank.
   * - ``bank_queue.sv:60``, a count bit stuck at 0 in the queue's empty flag (``u_part3`` bank 6)
     - The queue never holds four entries without a bank stall.
   * - ``sample_fifo.sv:73``, a read pointer bit inverted (``u_part5``, control)
     - The FIFO never holds more than one entry from the top.
   * - ``tap_controller.sv:93``, a constant bit in the Capture-IR decode
     - The instruction register's capture value is not visible at any port.
   * - ``pair_decoder.sv:94``, a direction valid bit stuck at 0 (``u_part6``)
     - Not diagnosed in this run.
   * - ``mcc_part.sv:479``, the overflow flag's clear stuck inactive (``u_part0``)
     - The overflow flag needs about 66,000 updates to set, so its clear is never tested.
   * - ``delay_line.sv:21``, a pin of the step stuck at 0 (column 1)
     - The step acts only in scan shift, and the top bench's shift run checks chains, not the stagger.

The partition's own bench stalls the banks and fills the queues and the FIFO. These survivors need better top-level tests and are listed in ``signoff/pending``.

The bench's run time
--------------------

The twelve runs of the top bench took 94 s inside sign-off's run r21 and about 61 s one at a time with sign-off's build. A profile of ``sustained`` with perf showed 52,609 time steps for 23,533 ``clk_core`` cycles, two a cycle and one a ``pclk`` or ``tck`` edge, at about 100 us each. The RTL takes nearly all of it: the bank pipelines about 35%, the rest of the partition 17%, and the simulator's scheduling of about 1,000 clock-gate triggers about 28%. The memory models take about 6% and the bench 2%. Driving the bench's reset, TAP and scan pins through one process saved 6% (57.3 s) and was not taken into the release, since the bench's figures are recorded and the saving leaves the run far over 40 s. The limit stays listed.

Release 1.0
-----------

Release 1.0 is commit a994975. Both release runs were made from a clean checkout of that commit beside the build folder of run r22 (the top) and run r21 (the partition, whose layout inputs are unchanged since commit 89fc633, where ``make signoff`` rebuilt it from an empty build folder), side by side with 8 and 4 jobs::

    SIGNOFF PASS mcc_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL ammonite_mcc (not signed off): 29 passed; failed: ir, slack; not applicable: frozen, antenna, faults

.. list-table:: Release runs at commit a994975
   :header-rows: 1
   :widths: 24 26 26 24

   * - Level
     - Verdict
     - Open at the release
     - Wall time
   * - ``mcc_part``
     - SIGNOFF PASS, 30 checks
     - none
     - 57 minutes, 53 of them DRC
   * - ``ammonite_mcc``
     - SIGNOFF FAIL, 29 checks passing
     - slack and ir, as in the whole run
     - 105 minutes, nearly all of it DRC

A release run allows nothing open, so the top's two listed items fail there. Every other bar passed at the top, among them DRC, LVS, the bench, coverage, mutants, the gate-level runs, the committed views' comparison and the record. The top is released as not signed off, with its open items in ``signoff/pending``.

Not run
-------

The timed load, capture and unload sequence (``scan_sequence_sim``) ran on r22's netlists after the release runs, untimed and with the SDF at SS and FF, and passed its 76 checks. TT was not simulated. The bench's pin-drive change stays outside the release. The top's mutant survivors of the second draw have no new tests yet.
