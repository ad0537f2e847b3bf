r21: a START lost in a core reset, output port budgets, and the top's whole run
================================================================================

Run r21 rebuilt both levels on a new machine from a clean build folder and ran the whole sign-off of each. The partition's layout and views are those of commit 89fc633, whose partition inputs are the same as in r20, and its figures equal r20's. The top's layout was built at commit 89fc633 and signed off there with ``make signoff_top SIGNOFF_FLAGS=--record``.

The partition
-------------

The partition's whole run and its release run (``signoff run signoff/mcc_part.toml --release``, 6 jobs, 36 minutes) both ended in SIGNOFF PASS, with its port-level bench as the design bench::

    SIGNOFF PASS mcc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage read 99.74% of lines and 99.68% of branches, mutants 96.7% (control 95%), power 69.25 mW, and the drop 0.372%.

A START cut by a core reset
---------------------------

The top bench's ``reset_all`` run failed its START sweep. When ``rst_n`` fell after the core had acknowledged the START but before the write's ``apb_pready``, the pclk side had already cleared its request, and the core's reset abandoned the run, so no run followed the reset although the write had not ended. A guard that re-armed the START when a synchronized core-reset level fell was tried first: the level and the acknowledge pass separate synchronizers, and the end of the reset before the START could reach the pclk side a cycle after the acknowledge, which gave a second run. The register file now keeps the START level up for one more transfer after the core's acknowledge. A core that was reset in between has lost its acknowledge and takes the START again, while a core that was not reset sees the same level and starts nothing. That transfer reaches the core within five pclk cycles of the write's end, so a reset falling in those cycles may also start the run; the specification's reset table and crossing paragraph say so.

The sweep now also drops ``rst_n`` in each clk_core cycle of the six pclk cycles after the write's end and counts runs from pilot strobe 0 and ``START_PENDING``::

    reset_all: 51 resets in an open START write started one run each, 64 in the five pclk cycles
    after its end started 43 runs, 12 later started none
    BENCH PASS

All twelve runs of the top bench pass, and the top's bench, coverage, mutants and gate-level rows left the pending list. The sweep made ``reset_all`` about twice as long (``bench_time``).

Output port budgets in the repair sessions (F3)
-----------------------------------------------

The top of the r20 flow, rebuilt here at commit 4a58a1e, had hold buffers on 11.05% of its cell area, 8,862 of them. Sorted by the register or port that each chain ends at, the largest shares lay on paths that sign-off finds far from a hold miss: ``coef_valid`` held 214 ps of hold slack at SS, ``apb_pwdata[29]`` to ``u_regfile.port_data[29]`` 174 ps at FF in capture. Sign-off times every hold check from the reference register's early arrival and every setup check from its late arrival, at outputs as at inputs::

    coef_valid hold at SS, required 481.5 ps: scan_lockup_0_2/CLK at 471.5 ps (early) + 10.0 uncertainty
    coef_valid setup at SS, required from scan_lockup_0_2/CLK at 576.0 ps (late)

The repair sessions counted outputs the other way round, late for hold and early for setup, about 100 ps too much of both at SS, so the routed repair padded every output port. With outputs counted as sign-off counts them:

.. list-table:: Top of the r20 flow, old RTL, sign-off's slack and clocks only
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Hold buffers, share of cell area
     - 11.05%
     - 6.09%
   * - Hold at FF, func
     - -17.8 ps, 60 endpoints
     - -4.8 ps, 13 endpoints
   * - Hold at FF, capture
     - -15.4 ps, 48 endpoints
     - -5.1 ps, 16 endpoints
   * - Setup at SS, func
     - met
     - -0.5 ps, 1 endpoint

Repeater spacing of the roads (trial, not kept)
-----------------------------------------------

The ingress registers behind the long roads to the north edge clock 65 ps before sign-off's reference register at SS (without derates) and 122 ps after it at FF. Their roads route at about 13 ohm/um, and each 100 um stage took about 45 ps at both corners, so wire made most of their delay and hardly sped up at FF. Swapping the four hold cells on ``in_data[6]`` for other cells showed that every buffer and hold cell takes about three times as long at SS as at FF (HB2 to HB4 3.0, BUFx2 to BUFx4 3.2 to 3.3), so no choice of cells fits that input's window: it needs 126 ps at FF and has 352 ps at SS. A road repeater every 50 um, near the delay-optimal spacing of INVx13 on that wire, was tried to shift the roads' delay from wire to cells:

.. list-table:: Repeater spacing, old RTL, without the output budget fix
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 100 um
     - 50 um
   * - Setup at SS, func
     - met
     - -20.6 ps at ``in_data[159]``, 3 endpoints
   * - Hold at FF, func
     - -17.8 ps, 60 endpoints
     - -11.6 ps at ``coef_ready``, 83 endpoints
   * - Hold buffers
     - 11.05%
     - 8.57%

The shorter stages moved the north groups earlier at both corners rather than changing their balance, and the ingress setup at SS broke, so the spacing stays at 100 um.

Global routing reserve
----------------------

With the START fix's netlist, global routing of the top ended one track over the adjusted capacity of one M7 gcell edge, which still had free tracks, and the route check stopped the flow, although the detailed router closed every net. Taking M7's reserve away cleared the global overflow, but the detailed router then left eight shorts in the densest gcells of the spine (x 255 um, y 154 to 161 um), and neither a second pass from its wires (six left after 14 minutes) nor rerouting the 16 nets of the shorts (16 left) closed them. The reserve is back, and the route check now accepts an overflow only where every over-full edge had free tracks and the detailed route left no violation (``tools/route_reserve.py``)::

    route_check.tcl: overflow of 1 tracks took only the layers' reserve, and detailed routing closed
    route_check.tcl: passed, 1 overflow, 0 violations, 0 antenna violations

The top's whole run
-------------------

The top's whole run (``signoff run signoff/ammonite_mcc.toml --record``, 8 jobs) ended with two checks open, both on the pending list, and every other check passed, DRC and LVS among them (DRC took 100 minutes of the run's wall time, on 379 of the die's 1,891 windows). The shift workload's run (``-D workload=shift --only power,ir``) passed power at 72.45 mW and the drop::

    OPEN  slack        66 of 69 items passed
          fail setup/func/SS: -0.001219 ns, in_data[133] to u_ingress.port_data[133]; 2 of 17038 endpoints miss
          fail hold/func/FF: -0.015918 ns, coef_ready to u_engine.u_stream.output_valid; 68 of 16957 endpoints miss
          fail hold/capture/FF: -0.015135 ns, coef_ready to u_engine.u_stream.output_valid; 55 of 17017 endpoints miss
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.4834 % (at most 2), 17.4 mV at u_part7 (523.854, 77.033)
          fail drop/VSS: 2.2716 % (at most 2), 15.9 mV at u_part0 (76.734, 227.953)
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       36 of 36 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN ammonite_mcc (not signed off): 27 passed; open: ir, slack

The drop check's fault was tried again with sign-off 1.6d, as its row asks: each copy's 98.93 mA still enters at the middles of its 24 VDD pin stripes (``runs/excerpts/ir_partition_current.txt``), so the row stays. The hold misses at FF moved from the ingress inputs of the old RTL's trial (-4.8 ps) to ``coef_ready`` and the ingress inputs (-15.9 ps) on this netlist; both sit behind the long roads at the east and north edges.

The project's own checks on these layouts: the cell shares pass (hold buffers 7.82% of the top's cell area and 6.69% of the partition's, SLVT 0%), scan shift of every chain, the four-state reset check, MBIST of all 72 macros with and without planted faults, the column clock simulation and the check of the top's chains pass. Flat timing meets setup everywhere and hold in shift, and reads insertion 560.4 ps and skew 66.7 ps at SS in function; it misses hold at FF on port paths (-10.8 ps in function, -9.8 ps in capture) and reads 601.4 ps and 107.8 ps in capture at SS. The stagger check reads a step of 3.577 ns at SS. The timed test clock simulation reads steps of 3.695 and 3.733 ns at SS and 1.671 and 1.684 ns at FF, all between an eighth and three eighths of the period, and fails two of its 131 checks at SS::

    FAIL SS: group 1, 0 falling edges in phase 4 (quiet, scan_en falling), 30 pins differ, first scan_head_10 with 1
    test_clock_sdf_sim: SS: offsets 0.0 3695.0 5068.5 8801.5 ps, steps 3695.0 3733.0 ps

Group 1's last falling edge after a shift lands in the quiet period. It clocks no register, but the test procedure wants none there. The timed load, capture and unload sequence and the spread drop check (``make own_ir``) had not finished when this record was written.

.. list-table:: Top, before and after, sign-off's figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r20 (99db5bb, quick run)
     - r21 (89fc633, whole run)
   * - Setup at SS
     - met
     - -1.2 ps, 2 endpoints
   * - Hold at FF, func
     - -17.8 ps, 60 endpoints
     - -15.9 ps, 68 endpoints
   * - Hold buffers, share of cell area
     - 11.05%
     - 7.82%
   * - Bench runs passing
     - 11 of 12
     - 12 of 12

Not run
-------

The top's release run was not made: a release run compares its figures with the record, so it must follow the whole run, and the two together did not fit this run's time. The hand-off views were not rebuilt or committed. The timed scan sequence and the spread drop check were left running. The mutants of the top on the second draw (``--seed 7``) were not run again with the new bench.
