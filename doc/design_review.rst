Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second review of the plan added cases S1 to S5. Each finding below was shown by a failing case, and the plan was fixed as stated. The last column names the test or run that covers it. Where that test is not written or not run yet, the row says so, and the README lists it as open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scan flop's Liberty checks D in shift mode too, so functional paths between groups 0 and 3 miss hold by about 7.5 ns at FF and setup by about 5 ns at SS.
     - high
     - The shift SDC bounds every path between two different group clocks by ``set_max_delay -ignore_clock_latency`` of one period and ``set_false_path -hold``, because ``scan_en`` selects the scan input of every flop and no chain crosses a group. Hold repair leaves those paths alone.
     - Shift-mode setup and hold in sign-off at SS and FF; the floorplan and scan check (every flop's scan enable is ``scan_en``); the chain shift simulation.
   * - R2
     - A delay-line step sized at FF is about twice as long at SS, so groups 0 and 2 coincide and group 3's last shift pulse is cut by the ``scan_en`` change.
     - high
     - Group 2 takes the inverted tap, half a period at every corner. Groups 1 and 3 add one step of a quarter period at TT, held between an eighth and three eighths of the period at FF and SS. Three quiet periods surround each ``scan_en`` change.
     - The column clock simulation (``scripts/column_clock_sim.py``) through shift, capture and shift, with the delay lines timed at FF, TT and SS from their cells' figures; the groups' offsets from the routed top's flat shift timing at SS, TT and FF (``make own_stagger``); and a simulation of the final top's clock structure with its SDF at SS and FF through shift, capture and shift, which checks each group's edges, their order and offsets (``make own_sdf_sim``).
   * - R3
     - At fewer lanes, or with a host readback near the end of a burst, the FIFO still holds beats when the last beat enters, and the solvers would start with updates unwritten.
     - high
     - Each partition reports ``sts_idle`` and the sequencer waits for all eight after its 8-cycle count.
     - Bench runs ``readback_stall`` and ``mbist``, whose test starts mid-measurement and holds every bank, so that ``in_ready`` holds the front end for the length of March C-; the partition bench's ``stalls`` run, which fills one bank's queue and the FIFO with held readbacks. From the top's ports the queues and FIFO never fill, since ``in_ready`` falls at once.
   * - R4
     - With synchronous resets, ``trst_n`` low and ``tck`` stopped leave the instruction register at its power-up value, and one that decodes as SCAN turns test mode on in mission mode.
     - high
     - The TAP controller, instruction register and decoded test mode and MBIST bits use asynchronous-reset flops cleared by ``trst_n``.
     - Bench run ``tap``; the four-state simulation of control outputs after reset.
   * - R5
     - A stream of 4,368 beats lasts about 17,500 cycles and a measurement 8,192, so a second measurement started during the stream would solve halfway through it.
     - medium
     - Measure, solve and stream run strictly in order, and a start while any is active waits until ``coef_last`` has been sent.
     - Bench run ``back_to_back``.
   * - R6
     - Macros and scan clocks draw about 1.5 W/mm2, and one feed point per bump reads 2.7% of drop against a 1.8% top share.
     - high
     - The 2.4% allowed at 1x is split 0.4% to the partition and 2.0% to the top, and sign-off's feed points cover each whole bump pad on wide M9 straps.
     - Sign-off ``ir`` at both levels for both workloads, not run yet.
   * - R7
     - Four facing bank pairs in one row leave channels of at most 13.5 um, 97% full with the accumulators, and rows under 14 um beside a macro get no taps.
     - medium
     - Channels sized for their two accumulators (25 um or more), in two rows of two facing pairs, with no logic in rows under 14 um.
     - The partition placement run and the floorplan check in CI.
   * - R8
     - Below 8 lanes a beat with more updates than lanes takes two cycles, so a symbol exceeds 128 cycles and the second issue cycle lands past the 8-stage count.
     - medium
     - The goal follows ``LANES`` (at most ``1024/LANES`` cycles). ``LANES`` is 8, so the goal stays at 128 cycles.
     - Bench run ``sustained`` (``FIGURE symbol_cycles``) and the latency assertion in the partition.
   * - R9
     - The drafted limits gave ``coef_ready`` an input budget that the requirements lack and bound the APB ports in ``func`` only.
     - medium
     - ``coef_*`` binds outputs only, and ``apb_*`` binds all three modes.
     - ``signoff validate`` on both limits files and the sign-off ``sdc`` check.
   * - R10
     - 40 ps of skew inside partitions and 40 ps across the top leave 20 ps for about 35 ps of OCV spread.
     - medium
     - 35 ps inside a partition, 25 ps between the partition clock pins, the top's registers aligned to the partitions' mean.
     - The flat-timing script's insertion and skew report at SS, TT and FF, planned for the first routed top.
   * - S1
     - Entering shift with the clock held low, group 2's mux switches from the low tap to the high inverted tap and gives groups 2 and 3 an extra rising edge, which corrupts the captured response.
     - high
     - Each column mux ORs a functional part and a shift part, both behind integrated clock gates whose latches open only while their clock is low, and the shift part of groups 2 and 3 is ANDed with the shift enable so that leaving shift gives only a falling edge.
     - The column clock simulation (``scripts/column_clock_sim.py``), which counts each group's edges in every phase of the test procedure and finds none at a ``scan_en`` change. A copy of the mux without the AND on the inverted tap fails it.
   * - S2
     - After ``rst_n`` alone, a symbol strobed before the reset arrives with ``in_first`` and is labelled as the first symbol of the next measurement, so every label is off by one.
     - high
     - Beats outside a measurement, and symbols whose first beat comes before the first strobe, are accepted and discarded. After a core reset the first strobe waits for a programmable hold-off.
     - Bench run ``stray_symbol``.
   * - S3
     - A PRB count written for a queued run changes the stream still in progress, so ``coef_last`` is never sent or the stream is cut short.
     - high
     - A run copies its whole configuration when it begins and uses only that copy until ``coef_last``.
     - Bench run ``back_to_back``.
   * - S4
     - A group table with neighbours in one group leaves links unmeasured, and the solver still finishes with wrong coefficients.
     - medium
     - A Hadamard start is refused, with ``STATUS.ERR_TABLE`` set, unless every group has eight members and no group holds two neighbours. The reset table is legal.
     - Bench run ``illegal_config``.
   * - S5
     - A host readback of pair spectra could take a bank's read port from the solver, which then takes the host's word as its operand.
     - medium
     - Readback waits while the solver runs (``rd_ready`` low), and a readback already taken completes before the solver's first read.
     - Bench run ``solve_readback``.

Review of the first full pass
-----------------------------

A review of what the first full pass landed (the README, run records, open items, specification, constraints and layout pictures) found the following. Nothing was run for the review itself; each row names the run or test that covers the finding now.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Finding
     - Status
     - Covered by
   * - F1
     - The top's registers hung on one tree spread over the die from one branch at its middle, so they were clocked 630 to 770 ps after the pin at SS, 90 to 160 ps after the partitions' registers, and insertion and skew over both levels missed their limits.
     - Fixed in structure: the top's registers fall into local groups behind drivers on roads of kept inverters from the top's mux, each group delayed to the partitions' mean register arrival; clock gates are copied per group; the column muxes are faster (low-threshold gates, one output gate a partition pin). The trunk's spacing is derived in ``scripts/trunk_stage.py``; the double-width rule was dropped because the router drew it at the default width. The measured insertion and skew are in run r19 and the README.
     - Flat timing's insertion and skew report at SS, TT and FF (``make own_flat_timing``); sign-off's clocks check; run r19.
   * - F2
     - Flat timing ran in the layout tool, which credits no common clock path to ports timed from a reference register, and the flow padded hold for the same reason.
     - Fixed: flat timing and the shift offsets run in OpenSTA, and the repair sessions give each port budget as a number from the clock's mean early or late register arrival at each corner. Flat timing in OpenSTA still reports ingress hold misses in function: OpenSTA credits no common path to a primary clock's port either, and in a flat session ``at_mean_arrival`` averages over both levels' registers. Sign-off, which times the top alone, is the judge of those paths.
     - ``make own_flat_timing``; sign-off's slack check of run r19.
   * - F3
     - Hold buffers were 12.3% of the top's cell area against 8%.
     - Fixed: the port registers stand at their pins, the repair sessions no longer pad for the timer's pessimism, and they now count output port budgets as sign-off does (early arrival for hold, late for setup), which they had counted the other way round. The top's share is 7.82% and the partition's 6.69% in run r21.
     - ``make own_shares``; run r21.
   * - F4
     - The top's drop was 3.61% on VDD and 3.38% on VSS against 2.0%, worst at the partitions' middles.
     - Sign-off's own files show each partition's current entering at the middle of each of its 24 M6 pin stripes, tied together, not at one node. The project's own check spreads it by instance power and also found the grid short (3.35% and 2.70%). M8 and M9 are now 2 um straps every 7.143 um a rail and the bump array is centred on the die; the figures of both checks are in run r19.
     - ``make own_ir``; sign-off's ir check at both workloads.
   * - F5
     - The top's gate-level shift run failed on a partition assertion, since the partitions' inputs carry scan data in shift.
     - Fixed: the partitions' protocol assertions are held off in test mode and until the next reset; each still fires in function on a bad input.
     - ``tests/unit/assertions`` (35 cases); sign-off's gatesim of the top.
   * - F6
     - Four slew pins on the scan enable's tree stayed after routing, since every mode holds the enables constant.
     - Fixed: the routed ECO adds a scene at SS with the enables freed and no clock.
     - Sign-off's electrical check of run r19.
   * - F7
     - The stagger step was 1.84 ns at TT against the quarter period, and 90 ps above the eighth at FF.
     - Fixed: the step was cut from 44 to 42 and then to 40 delay cells, sized from the routed rising edge. In run r21 the 40-cell step passed its bounds, but a delay cell's falling edge is about a quarter slower at SS, so group 1's last falling edge after a shift landed 128 ps inside the quiet period. The step is now 30 pairs of a delay cell and an inverter, which give both edges the same delay. In run r22 it reads 3.594, 2.339 and 1.653 ns at SS, TT and FF in flat timing for group 1, and 3.671 ns at SS in the timed simulation, whose 131 checks pass.
     - ``make own_stagger``, ``make own_sdf_sim`` and sign-off's shift timing in run r22.
   * - F8
     - At a release, sign-off does not count the partition's extra bench.
     - The partition's design bench is now its own port-level bench (``tests/bench/mcc_part_tb.sv``), which stalls the banks, fills the queues and FIFO, runs a workload at full ingest and a shift run, so sign-off counts it at a release as at any run. The release bars of both levels are listed in the run record.
     - ``signoff run --release`` on both levels, recorded in run r21.
   * - F9
     - Mutants on a second draw caught 22 of 30; the March C- compare survives because no run has a defective macro.
     - The memory models take a planted stuck bit or coupling fault by plusarg, and a bench run has MBIST find faults in two banks and two result memories. Survivors are answered or listed in the run record.
     - Bench run ``tap`` with planted faults; mutants with ``--seed 7``.
   * - F10
     - Synthesis mapped each reset bypass to a gate with a consensus term, so the crossing check saw raw resets reach about 790 registers.
     - Fixed: the bypass is an inverter and an AND-OR kit cell, kept through synthesis and repair; the three taken crossing entries are gone.
     - Sign-off's crossings check.

Review of release 1.0
---------------------

A review of release 1.0 read the landed repository and sign-off's committed reports, and repeated ``make -k signoff`` from a clean checkout of commit 4d33e40, which reproduced the recorded figures. Each row names the run or check that covers the finding now; ``runs/r23_port_paths.rst`` gives the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Finding
     - Status
     - Covered by
   * - H1
     - The port registers' clock offsets from sign-off's reference register leave the port paths no window: the shared path to the top's clock gate and the branches pay their early-late spread on every port path, and the groups were delayed to the partitions' mean at SS alone, with delay cells that scale with the corner while the roads' wires do not.
     - Measured and worked on the data side. Each group's offset at SS, TT and FF is now reported (``make top_offsets``). Delaying the groups against the partitions' mean at SS and FF together moved the port groups' offsets by under 4 ps at the tree step, because a delay cell in the clock costs the port window as much as the same delay in a hold pad; that trial was not kept. The trunk starts at the southwest pin, as the specification requires, so its spread stays. The windows were opened instead by the port stages beside their pins (H2) and by hold pads that slow down less at SS (H4). Sign-off's slack check passes in every mode and corner on run r23c (setup +5.5 ps at SS, hold +8.0 ps at FF), so the finding is closed at its effect; the clock-side offsets themselves are about as they were.
     - ``make top_offsets``; sign-off's slack check (run r23c).
   * - H2
     - The ingress port paths wandered far from their pins because placement drew the input buffers towards where the registers first stood.
     - Fixed: every in_, coef_ and pilot_ port's stage is held beside its pin through global placement, and the two port reset synchronizers stand beside their outputs. The longest ingress path is 13.2 um in run r23c, against 404 um in run r22.
     - ``make top_port_paths`` (limit 140 um); the place stage's port path report.
   * - H3
     - coef_ready has the least room of any port, between an input budget of half the period and the output stage's clock-gate enable.
     - Already within reach once H2 and H4 were done: in run r23a the setup endpoint at SS was ``output_valid`` and the hold endpoint at FF ``skid_valid``, and the routed repair pads the branch to ``skid_valid``. The port meets both in run r23c, so the RTL is unchanged.
     - Sign-off's slack check (run r23c).
   * - H4
     - The top's hold buffers took 8.11% of its cell area against 8%.
     - Fixed in run r24b (commit 57e93a4), after release 1.1, which still holds 8.72% (run r23c). The routed repair, which works on extracted parasitics in every mode at SS and FF, also kept slack in hand at ends that met its margin narrowly: in run r23c it found 42 ends under 8 ps and put in 3,797 pads, and sign-off read 20 to 40 ps of hold at the ends of three quarters of the top's pads. It now pads only the ends that miss its margin, which rises to 10 ps, and the scan inputs get the ingress and APB inputs' 5 ps allowance. The hold buffers take 4.66% of the top's cell area (``runs/r24_hold_pads.rst``).
     - ``make own_shares``; sign-off's slack check (run r24b).
   * - H5
     - The drop at the partitions' middles keeps the top from SIGNOFF PASS; the top's own cells are within 2.0% in sign-off's model too.
     - The split of sign-off's 17.4 mV (``runs/excerpts/ir_parts.txt``, from ``scripts/ir_parts.py``) put 8.8 mV in the partitions' M6 pin stripes and 5.8 mV in M8. The worst top cell read 7.48 mV (1.07%) on VDD and 9.63 mV (1.38%) on VSS in run r22. Each rail's M7 straps now stand 2.76 um apart instead of 5.52 um, uniform over the die. Sign-off's own model reads 1.75% on VDD and 1.78% on VSS at the burst workload in run r23c, so the drop row and its tool reason are gone.
     - Sign-off's ir check at both workloads; ``make own_ir``.
   * - H6
     - Mutants of the top on the second draw caught 23 of 30.
     - Fixed: the mbist run holds beats in the bank queues and FIFOs under MBIST, and the shift run sees every column's shift clock, so 27 of 30 are caught (20 of 20 in control). The ratio unit's product bit and the TAP's Capture-IR compare are equivalent mutants (shown by an equivalence proof and a property proof), and the overflow flag cannot be set by any traffic (``doc/verification.rst``). The review's remark that the Capture-IR value is not checked was wrong: the TAP driver checks the captured ``01`` on every instruction load.
     - ``signoff run --only mutants --seed 7``.
   * - H7
     - The README named the simulator by its tool name, and a run record spoke of a stage of work.
     - Fixed.
     - Reading of README and ``runs/``.
   * - H8
     - Sign-off's rtl check rested 282 compare points of the coefficient converter on random cycles.
     - Fixed: the converter is proved equal to its RTL alone, cut from the top's synthesized netlist, and in the whole top (``make converter_equivalence``, ``tools/excerpts/converter_equivalence.txt``); copies with one gate swapped fail.
     - ``make converter_equivalence`` and ``converter_equivalence_broken``.

Review of run r24b
------------------

A review of run r24b read the landed repository, sign-off's committed reports and the record of release 1.1, before the base revision for metal-only changes. Each row names the run or check that covers the finding now.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Finding
     - Status
     - Covered by
   * - B1
     - Neither level carries spare cells, so no fix can be made by a change to the metal and via layers alone on the released layouts.
     - Fixed in run r25. Both levels carry clusters of two scan flip-flops and nine gates with their own tie cells, placed once the logic is legalised so that every logic cell lies within 30 um of one in the partition and within 40 um at the top (specification, section Spare cells). The partition holds 25 clusters (350 cells, 0.85% of its cells, worst 25.8 um) and the top 74 (1,036 cells, 2.61% of its cells, worst 39.1 um). The top needs more than 1% of its cells because its logic stands in strips no wider than 20 um, so a cluster reaches only about 60 um of strip.
     - ``make own_spares`` on the final layouts, ``part_check`` and ``top_check`` on the placed ones in CI, and ``own_spares_broken``, which takes one cluster out and must fail; sign-off's structure, equivalence, LVS, DRC, power and drop checks with the spares in (run r25).
   * - B2
     - ``coef_ready``'s hold pads sit on the stem that feeds every clock-gate copy of the output stage, so the setup-critical gate enables pay 48 ps for a hold need of the registers behind them.
     - Still open. Behind the tree only the ``u_icg_copy_east_1`` copy missed hold, because its group clocks late at FF (408.7 ps against 320.9 ps in flat timing), and hold repair padded the gate that drives all four copies; the routed repair then padded that stem again and the copy's own branch. The copy's own pads serve a real gating hold check, while the stem's 48 ps at SS served that copy alone. The routed top's hold repair now keeps each logic input's shared nets free of pads where they also lead to ends that meet the margin, and gives each end that misses a pad of its own (``flow/ammonite_mcc/port_branches.tcl``); on r24b's layout the flow's reading of ``coef_ready``'s least setup at SS rose from 6.8 to 14.6 ps (at ``skid_valid``) and its least hold at FF from 12.8 to 16.3 ps, with no pad of these inputs on a shared stem. The other inputs that meet logic before a register (``in_valid``, the APB and TAP inputs, ``rst_n`` and ``presetn``) were read the same way: one pad on ``rst_n``'s 21-end stem had no end that needed it and is gone. The top of run r25 was laid out before this change, and its whole sign-off reads ``coef_ready`` at +11.4 ps of setup at SS (the output gate's ``u_icg``) and +9.6 ps of hold at FF, while the ingress inputs keep +7.1 ps of hold at FF (``in_data[19]``). No layout with the change has been signed off yet, so the aim of +10 ps at every port is not shown.
     - Sign-off's slack check on the next top layout; the flow's port reading in the routed repair's log.
   * - B3
     - Release 1.1's record gives no exit status for ``make signoff`` and leaves several own checks without a verdict, because it was written before make had ended.
     - Still open. ``make signoff`` now runs the own checks one by one and writes each one's verdict and time to ``build/own_checks/verdicts.txt``, which it prints at the end, so a release record can give make's exit status and every check's verdict once make has ended. Release 1.2, whose record is to give them, is not made yet.
     - ``build/own_checks/verdicts.txt`` of the release run; the release record in ``runs/``.
   * - B4
     - The README's targets table still takes the trunk, the partition's own tree, the top's cell count and the die area from run r22.
     - Fixed for run r25: the trunk, the partition's own tree, the top's cell count after synthesis and the die area now come from r25's flat timing, synthesis and final layouts, as do the other rows that r25 measured. Release 1.2's run, not made yet, is to give every row again.
     - The README's targets table.
   * - B5
     - The first line of every hand-off view named the layout tool, outside ``tools/``.
     - Fixed: ``make views`` now heads every hand-off view with the make target, the layout run and the newest commit of the layout's sources, and the views check compares the copies with the partition's own views below that line.
     - Sign-off's rebuilt check, which compares the committed views with the ones just built.
