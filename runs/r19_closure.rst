r19: the top's clock structure, port budgets, grid and test fixes
=================================================================

Run r19 rebuilt both levels from the commits after run r18 and signed them off. It closes the classes of the review of the first full pass (``doc/design_review.rst``, F1 to F10) one at a time; each section below gives the cause found, the fix and the figures before and after. Trials were judged at the tree step and by sign-off's timing checks before the whole runs. The partition's layout is that of r18 (its RTL changed only in assertions, and its synthesized netlist is the same); the top's is new.

Top clock structure (F1)
------------------------

The top's registers hung on one tree from the die's middle, 13 buffers deep, and the tree builder delayed them further to balance its deepest branches and to spend skew on the paths from the partitions. Now the top's registers fall into groups by place (50 um along the strips, 75 um along the spine and channels), each behind a driver on a road of kept inverters from the top's mux; each clock gate whose registers lie in several groups is copied into each; each tree is built alone with no skew spent on timing; and ``cts_post.tcl`` delays each group ahead of its driver to the partitions' mean register arrival, read from the partition pins and the view's tree delay. The column muxes' gates are low threshold at twice the drive, and a copy of each output OR drives the lower partition's pin. The trunk's double-width rule was dropped: the router drew every segment at the default width (``TAPER`` in the DEF, 13 ohm/um extracted), and ``scripts/trunk_stage.py`` shows 100 um spacing is the fastest on that wire.

Trials that did not serve: the tree builder's own distribution from the mux to the groups (ten buffers, 300 ps to the north corners); building the groups' trees together (all delayed to the latest); skew on purpose (whole groups up to 240 ps late); keeping a clock gate where it stood (a spine group 13 buffers deep); leaving groups of fewer than 16 registers on their gate (a tree 130 ps wide).

.. list-table:: Flat timing in func at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r18
     - r19
   * - Partition clock pins
     - 389 to 394 ps
     - 339.0 to 344.6 ps
   * - Latest register of both levels, midway between early and late
     - 706.3 ps
     - 555.5 ps
   * - Skew over both levels
     - 159.4 ps
     - 64.0 ps
   * - Latest register with the late derate
     - 768.7 ps
     - 608.8 ps

The r18 figures are OpenSTA's on the r18 final layout, which agree with the layout tool's there within 0.2 ps.

Port budgets in the repair sessions (F2) and hold buffers (F3)
---------------------------------------------------------------

The layout tool credits no common clock path to a port timed from a reference register, so the flow padded the ingress inputs by the derate on the whole trunk. The repair sessions now read each mode once for each corner and give each port delay as a number, its clock's mean register arrival at that corner (``port_arrivals.tcl``, ``port_numbers.tcl``). With the midway mean, sign-off found 402 ingress inputs missing hold at FF by up to 33 ps; inputs now count from the mean early arrival for hold and late for setup, as sign-off's reference register launches them, and the ingress inputs get 10 ps more in the routed repair. Timed placement had drawn 148 of the 512 ingress port registers into the spine, up to 140 um from their pins; each core-clock port register now stands at its pin.

Flat timing now runs in OpenSTA. It credits the common path of the shift clocks, which are generated clocks, so shift hold at SS went from -524 ps to +34 ps on the same layout. It gives no credit for a primary clock's port either, and in a flat session ``at_mean_arrival`` averages over both levels' registers; sign-off times the top's ports alone.

.. list-table:: Hold buffers, share of the top's cell area
   :header-rows: 1
   :widths: 50 25 25

   * - Layout
     - Share
     - Sign-off hold
   * - r18
     - 12.3%
     - met
   * - Local trees, reference-pin padding (trial)
     - 11.1%
     - met
   * - Port registers at their pins, midway numbers (trial)
     - 4.8%
     - 402 ingress inputs miss at FF, worst -33 ps
   * - Early and late numbers (trial)
     - 10.7%
     - 17 inputs miss at FF, worst -5.4 ps
   * - r19, 42-cell delay step
     - 7.0%
     - 4 APB inputs miss in capture at FF by 1.2 ps

Grid and drop (F4, F5)
----------------------

Sign-off's own IR files (``runs/excerpts/ir_partition_current.txt``) show each partition's current entering at the middle of each of its 24 M6 pin stripes, all tied together, not at one node. The project's own check (``scripts/ir_spread.py``, ``make own_ir``) solves the same grid with each copy's current spread over its pins by instance power; it reproduces sign-off's figure within 0.1 points when it places the current as sign-off does. On the r18 grid it read 3.35% on VDD and 2.70% on VSS, so the grid was short whatever the model: most of the drop lay in M8 and M9. Each rail now has a 2 um strap every 7.143 um on both layers (1.6 um every 10 um before), the widest and closest the deck allows with the other rail's bumps half a pitch on, and the bump generator centres the 50 um array on the die.

The partitions' protocol assertions are now held off in test mode, so the top's gate-level shift run and its shift workload run.

Enables, stagger, faults and resets (F6, F7, F9, F10)
-----------------------------------------------------

The routed ECO adds a scene at SS with scan_en, test mode and the APB clock mux's gate freed and no clock, and the four slew pins on the scan enable's tree are gone. The delay step was first sized at 44 cells from the routed rising edge; the timed simulation with the SDF at SS then read the step as 3.76 ns, past three eighths of the period, and put group 1's last shift edge into the quiet period, so it is 42 cells. The memory models take planted faults by plusarg, and the top bench's ``tap`` run checks MBIST's fail bits against faults in two banks and two result memories; sign-off's gate-level run of the partition names a generate block ``u_g_bank[4]``, which the models now match. The reset bypass is an inverter and an AND-OR kit cell, kept through synthesis and repair.

Whole runs
----------

Both levels were rebuilt with ``make top_final`` and ``make part_views`` on 8 and 4 threads and signed off with ``make signoff_part`` and ``make signoff_top`` (``SIGNOFF_FLAGS=--record``), with the partition's layout built at commit a05aa7a, the top's at 38e32ad, and the whole runs made at 13d99f6; the commits between change neither level's layout inputs (the top's only after the partition's had been built, and then the memory models' fault matching, the checks' own scripts and documents). The partition's first whole run ended FAIL on the gate-level ``tap`` run, whose planted faults named no macro in the flattened netlist; it passed once the models matched ``u_g_bank[4]`` too.

Partition, whole run (burst workload), 27 minutes:

.. code-block:: text

   PASS  lock design bench coverage mutants gatesim size equiv rtl structure crossings
   PASS  placement macros grid routing power ir drc lvs corners parasitics slack clocks
   PASS  electrical sdc constrained exceptions goals
   SIGNOFF PASS mcc_part: 28 passed
   figures  setup +22.9 ps, hold +12.9 ps, latency 198.5 ps, skew 23.2 ps, 54.2%, 69.24 mW, drop 0.372%
   shift    PASS power, PASS ir

Top, whole run (burst workload), about 55 minutes:

.. code-block:: text

   PASS  lock design bench coverage mutants gatesim size equiv rtl structure crossings
   PASS  placement macros grid routing power drc lvs corners parasitics electrical levels
   PASS  sdc constrained exceptions goals
   FAIL  clocks  port_skew/func/FF/clk_core: 47.3 ps (at most 47.15), scan_head_9/CLK at 402.5, mean 355.2
   OPEN  slack   setup/func/SS: -1.4 ps, scan_in[25] to scan_head_25/SI, 3 endpoints
                 hold/capture/FF: -1.2 ps, apb_pwdata[17] to u_regfile.port_data[17], 4 endpoints
   OPEN  ir      drop/VDD 2.48% at u_part7, drop/VSS 2.27% at u_part0
   SIGNOFF FAIL ammonite_mcc: 26 passed; failed: clocks; open: ir, slack
   figures  coverage 98.1% lines, 94.8% branches; mutants 90%, control 85%; 574.6 mW
   shift    PASS power (59.6 mW), PASS ir (0.257%); the partition's shift run PASS (7.17 mW, 0.035%)

Partition, ``signoff run --release`` (release bars):

.. code-block:: text

   FAIL  mutants  all: 73.3% (at least 85), 22 of 30 caught
   every other check PASS

The top's release run was not made in this run: it takes as long as its whole run, and the whole run came first.

The project's own checks
------------------------

.. code-block:: text

   flat timing (OpenSTA)   func SS: setup +5.8, hold +21.7 ps, latest register 555.5 ps (608.8 ps late), skew 64.0 ps
                           func TT: +136.9 / +16.8 ps, skew 56.8 ps; func FF: +202.9 / +5.6 ps, skew 65.5 ps
                           shift SS/TT/FF: hold +21.7 / +16.8 / +8.3 ps
                           capture: setup and hold met; insertion 699.9 ps and skew 208.4 ps at SS (FAIL)
   own drop check          burst: 1.96% VDD, 1.94% VSS, top cells 1.48% and 1.40% (PASS)
                           shift: 0.20% VDD, 0.20% VSS (PASS)
   stagger                 SS 3752 ps (FAIL, ceiling 3750), TT 2495 ps, FF 1808 ps
   timed test clock sim    127 passed, 4 failed: SS step 3876 ps and group 1's last shift edge in the quiet period
   cell shares             21 passed: hold buffers 6.7% partition, 7.0% top, SLVT 0%
   scan shift, reset check, MBIST of 72 macros, column clock simulation, chip scan check: all pass

The same 42 delay cells routed at 89 to 92 ps each on this layout and at 85.5 ps in the trial with 44, so the step needs fewer cells or a placement of its own; that is left for the next run, and ``signoff/pending`` lists it.
