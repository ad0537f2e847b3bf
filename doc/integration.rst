Integration notes
=================

AMMONITE-MCC reaches the chip as one hard block, ``ammonite_mcc``, in ASAP7 at 1.06 GHz (943 ps). It contains eight copies of the hardened partition ``mcc_part`` with 72 SRAM macros, and the top's own ingress pipeline, pilot sequencer, coefficient interpolation, APB register file, TAP and test control. Its function, ports and registers are described in the specification and in the interface description, and this page adds what you need to place, connect, time, power and test the block.

The layouts described below are those of run r26. The top was laid out again for three repairs of its RTL, with run r25's clusters of spare cells (see Spare cells and metal-only changes), and the partition is run r25's layout, rebuilt to the byte. Tables that name run r23c or r24b give figures of the earlier top that were not measured again, and tables that name run r21 those of the earlier partition; the outline, the partitions' placement, the pins and the supply grid did not change. Each table names its run and its source.

Status of run r26
-----------------

Both levels of run r26 are signed off. Release 1.1 (commit 1b38fa1) holds the signed-off top of run r23c and the partition of run r21 without spare cells, and the views in ``handoff/`` at the current commit are those of run r26.

.. list-table:: Sign-off of the current layouts
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Verdict
     - Open items
   * - ``mcc_part``
     - SIGNOFF PASS in the whole run of r26, 29 checks passing, every check of all three modes at SS, TT and FF, with the spare cells in
     - none
   * - ``ammonite_mcc``
     - SIGNOFF PASS in the whole run of r26, 30 checks passing, slack in every mode and corner, DRC, LVS, equivalence and the drop among them
     - none in sign-off; the project's own items are in ``signoff/pending``

Of the project's own checks on the r26 layouts, scan shift of every chain, the top's chain check, the four-state reset check, MBIST with and without planted faults, the column clock simulation, the timed test clock and scan sequence simulations, flat timing of every mode and corner, the stagger offsets, the cell shares, utilization and channels, the port paths and the partition's spare check pass. The top's spare check finds repair buffers beside the west edge 55.6 um from a cluster against 40 um, and the own drop check reads 2.196% on VDD and 2.169% on VSS at the burst workload against the top's 2.0% share, at the die's corners (see Supplies and IR drop). Both are listed in ``signoff/pending``.

Outline and layers
------------------

The block is a rectangle with its origin at the lower-left corner. The partitions stand in two rows of four around a horizontal spine, the upper row facing down and the lower row mirrored to face up, so that every partition's pins face the spine.

.. list-table:: Outline of the top in run r23c and of the partition in run r21 (final DEF of the top, LEF of the partition)
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - ``ammonite_mcc``
     - ``mcc_part``
   * - Outline
     - 600.21 x 301.59 um (181,017 um2)
     - 137.052 x 130.68 um (17,910 um2)
   * - Core
     - 598.05 x 299.43 um, rows from (1.08, 1.08)
     - 134.892 x 128.52 um
   * - Signal wiring
     - M2 to M7
     - M2 to M6
   * - Supply grid
     - rails on M1 and M2, straps on M5 to M9
     - rails on M1 and M2, straps on M5 and M6
   * - Signal pins
     - M4 on the east edge, M5 on the north and south edges
     - M5 on the south edge
   * - Supply pins
     - M9 straps
     - M6 straps
   * - Layers taken over the outline
     - M1 to M9 by the grid and the wiring, and the RVT, LVT and SLVT layers, as LEF obstructions
     - M1 to M6 and the RVT and LVT layers, as LEF obstructions

The top's DEF has no blockage, but no layer is free over it. Signals are routed on M2 to M7 everywhere, and the M8 and M9 straps cover the whole die. Keep the chip's wiring outside the outline. Only the bumps land on the block, on its M9 straps.

.. list-table:: Partition placement of run r23c (final DEF of the top)
   :header-rows: 1
   :widths: 30 40 30

   * - Instances
     - Origins (um)
     - Orientation
   * - ``u_part0`` to ``u_part3``
     - x = 8.208, 157.248, 306.288 and 455.328, y = 162.81
     - R0
   * - ``u_part4`` to ``u_part7``
     - x as above, y = 11.88
     - MX

Pins
----

Signal pins stand on the die edge, on the 0.048 um track grid of their layer. Each is 0.024 um wide and reaches 0.084 um into the die. Positions are pin centres along the edge, measured from the lower-left corner (x on the north and south edges, y on the east edge). Within a bus the bits run from bit 0 eastward or northward.

.. list-table:: Top pins of run r23c (final DEF)
   :header-rows: 1
   :widths: 20 28 8 7 7 16 14

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Position (um)
     - Pitch (um)
   * - Ingress data, column 0
     - ``in_data`` lanes 0, 4, 8 and 12
     - north
     - M5
     - 128
     - 10.188 to 143.244
     - 1.008 to 1.056
   * - Ingress data, column 1
     - ``in_data`` lanes 1, 5, 9 and 13
     - north
     - M5
     - 128
     - 159.228 to 292.284
     - 1.008 to 1.056
   * - Ingress handshake
     - ``in_valid``, ``in_first``, ``in_ready``
     - north
     - M5
     - 3
     - 299.100 to 301.116
     - 1.008
   * - Ingress data, column 2
     - ``in_data`` lanes 2, 6, 10 and 14
     - north
     - M5
     - 128
     - 308.268 to 441.324
     - 1.008 to 1.056
   * - Ingress data, column 3
     - ``in_data`` lanes 3, 7, 11 and 15
     - north
     - M5
     - 128
     - 457.308 to 590.364
     - 1.008 to 1.056
   * - Coefficients
     - ``coef_valid``, ``coef_ready``, ``coef_last``, ``coef_data``
     - east
     - M4
     - 131
     - 88.812 to 212.796
     - 0.912 to 0.960
   * - Pilot schedule
     - ``pilot_strobe``, ``pilot_hadamard``, ``pilot_index``
     - east
     - M4
     - 8
     - 216.780 to 222.780
     - 0.816 to 0.864
   * - Core clock
     - ``clk_core``
     - south
     - M5
     - 1
     - 3.996
     -
   * - TAP
     - ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``
     - south
     - M5
     - 5
     - 18.204 to 28.188
     - 2.496
   * - Scan group 0
     - ``scan_in[7:0]``, then ``scan_out[7:0]``
     - south
     - M5
     - 16
     - 68.748 to 84.732
     - 1.056 to 1.104
   * - APB inputs
     - ``presetn``, ``pclk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - south
     - M5
     - 49
     - 161.244 to 205.260
     - 0.912 to 0.960
   * - Scan group 1
     - ``scan_in[15:8]``, then ``scan_out[15:8]``
     - south
     - M5
     - 16
     - 217.788 to 233.772
     - 1.056 to 1.104
   * - Core reset
     - ``rst_n``
     - south
     - M5
     - 1
     - 298.092
     -
   * - Scan enable
     - ``scan_en``
     - south
     - M5
     - 1
     - 300.108
     -
   * - APB outputs
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - south
     - M5
     - 34
     - 310.284 to 342.300
     - 0.960 to 1.008
   * - Scan group 2
     - ``scan_in[23:16]``, then ``scan_out[23:16]``
     - south
     - M5
     - 16
     - 366.828 to 382.812
     - 1.056 to 1.104
   * - Scan group 3
     - ``scan_in[31:24]``, then ``scan_out[31:24]``
     - south
     - M5
     - 16
     - 515.868 to 531.852
     - 1.056 to 1.104

That is 515 pins on the north edge, 139 on the east edge and 155 on the south edge, 809 signal pins in all, and the west edge has none. The ports' functions are listed in the interface description.

The partition's 317 signal pins (run r21) lie on its south edge on M5, 0.024 x 0.6 um each, 0.384 or 0.432 um apart from x = 1.980 to 135.036 um. From west to east they hold BIST, readback, control and status, ``clk_core`` at 44.508 um, ``rst_n``, ``test_mode`` and ``scan_en``, the sample beat and the two context masks. The eight ``scan_in`` and ``scan_out`` pairs are spread among them, one pair about every 16.8 um from x = 9.564 um.

Clocks
------

``clk_core`` enters at the southwest corner. A buffer at the pin starts the trunk, which runs along the south strip, up the middle channel and along the spine to four column clock muxes, and a fifth, balanced branch feeds the top's own registers (see Clock structure in the layout in the specification). ``pclk`` and ``tck`` enter on the south edge. The three clocks are mutually asynchronous.

.. list-table:: Clock periods
   :header-rows: 1
   :widths: 25 25 50

   * - Clock
     - Function
     - Shift and capture
   * - ``clk_core``
     - 943 ps
     - 10 ns
   * - ``pclk``
     - 10 ns
     - replaced by ``clk_core`` inside the block
   * - ``tck``
     - 40 ns
     - 40 ns

Insertion delay
~~~~~~~~~~~~~~~

The requirement holds ``clk_core`` to 600 ps of insertion from the corner pin and 100 ps of skew over every register of both levels. Balance the chip's front end and precoder against the mean arrival at the top's port registers (the last row below), because the port budgets count from a register at that arrival. The flat rows come from the project's own flat timing of both levels (``make own_flat_timing``), which takes each register's arrival midway between early and late. The last row is sign-off's.

.. list-table:: ``clk_core`` arrival in function, run r23c (ps from the clk_core pin)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - Partition clock pins
     - 347.3 to 355.1
     - 286.0 to 292.1
     - 252.9 to 258.0
   * - Partition tree, pin to latest register
     - 187.0 to 187.7
     - 138.2 to 138.5
     - 110.7 to 110.8
   * - Earliest register, both levels
     - 511.1
     - 402.4
     - 331.0
   * - Mean register, both levels
     - 525.5
     - 416.1
     - 355.8
   * - Latest register, both levels
     - 562.8
     - 454.8
     - 401.5
   * - Latest register with the late derate
     - 619.2
     - 506.8
     - 447.8
   * - Skew over both levels
     - 51.7
     - 52.4
     - 70.5
   * - Mean arrival at the top's port registers (sign-off)
     - 539.9
     - 426.9
     - 365.0

In capture the APB registers take ``clk_core`` through the test clock mux and the ``pclk`` tree behind it. Flat timing of run r23c reads the latest register in capture at 454.8 and 401.5 ps and the skew at 73.2 and 76.8 ps at TT and FF, within both limits. Capture at SS was timed flat only in run r22, at 554.0 and 63.3 ps, the same as in function there. Sign-off's mean arrival at the top's port registers in capture is 539.5, 426.3 and 364.2 ps at SS, TT and FF.

Port budgets
~~~~~~~~~~~~

Each mode's constraints count the port delays from a reference register, chosen by ``at_mean_arrival`` as the register nearest the clock's mean arrival at every corner. Clock the chip's registers that face these ports at that arrival, and any difference is taken from or added to the budgets below. In run r23c every port register lies within 5% of the period (47.15 ps) of the mean, at most 18.3, 31.8 and 40.7 ps from it at SS, TT and FF.

An input's maximum is the time after the reference edge by which the chip presents the input at the pin, and its minimum is how soon after that edge the input may change. An output's maximum is the time the chip needs between the pin and its next capturing edge, and its minimum is the hold it needs after the edge.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 26 12 16 14 14

   * - Interface
     - Ports
     - Modes
     - Counted from
     - Input max, min
     - Output max, min
   * - Ingress
     - ``in_valid``, ``in_first``, ``in_data``
     - func
     - ``clk_core``
     - 425 ps, 0
     -
   * - Ingress
     - ``in_ready``
     - func
     - ``clk_core``
     -
     - 425 ps, 0
   * - Coefficients
     - ``coef_valid``, ``coef_data``, ``coef_last``
     - func
     - ``clk_core``
     -
     - 380 ps, 0
   * - Coefficients
     - ``coef_ready``
     - func
     - ``clk_core``
     - 471.5 ps, 0
     -
   * - Pilot schedule
     - ``pilot_strobe``, ``pilot_hadamard``, ``pilot_index``
     - func
     - ``clk_core``
     -
     - 470 ps, 0
   * - APB
     - ``apb_*``
     - func
     - ``pclk``
     - 4 ns, 0
     - 4 ns, 0
   * - APB
     - ``apb_*``
     - shift, capture
     - ``clk_core`` (group 0 in shift)
     - 4 ns, 0
     - 4 ns, 0
   * - TAP
     - ``tms``, ``tdi``
     - all
     - ``tck``
     - 20 ns, 0
     -
   * - TAP
     - ``tdo``
     - all
     - falling edge of ``tck``
     -
     - 20 ns, 0
   * - Scan
     - ``scan_in``, ``scan_out``
     - func
     - ``clk_core``
     - 471.5 ps, 0
     - 471.5 ps, 0
   * - Scan
     - ``scan_in``, ``scan_out``
     - shift
     - the group's shift clock
     - 5 ns, 0
     - 5 ns, 0
   * - Scan
     - ``scan_in``, ``scan_out``
     - capture
     - ``clk_core``
     - 5 ns, 0
     - 5 ns, 0
   * - Functional ports and resets
     - ingress, coefficients, pilot schedule, ``rst_n``, ``presetn``
     - shift, capture
     - ``clk_core`` (group 0 in shift)
     - 5 ns, 0
     - 5 ns, 0

The asynchronous inputs are bounded rather than budgeted. In function, ``rst_n`` reaches every synchronizer within two core periods (1,886 ps) and ``presetn`` within one ``pclk`` period, and ``trst_n`` reaches the TAP within 20 ns in every mode. None of the three has a removal check in function. ``scan_en`` is held constant in each mode's constraints, so it has no budget, and the test procedure changes it only in the middle of a quiet period.

Sign-off times every input driven by a ``BUFx4_ASAP7_75t_R`` and every output into 4 fF. The committed constraints take the reference register from a procedure that sign-off installs (``at_mean_arrival``). The SDC views name the resolved register instead, so your timer can read them without that procedure.

Port timing
~~~~~~~~~~~

In run r24b every port meets its budget in every mode and corner at sign-off, but the ingress, ``coef_ready`` and APB inputs keep only a few picoseconds, and the budgets above leave nothing to spare. Setup at SS is the tight side at ``coef_ready`` and the ingress inputs, and hold at FF at the ingress and APB inputs. Clock the chip's registers that face these ports at the reference arrival, or take the difference from the budgets as described above.

.. list-table:: Closest port paths of run r24b (sign-off, slack of the worst path of each group in ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Setup at SS, function
     - Hold at FF, function
     - Hold at FF, capture
   * - ``coef_ready``
     - 2.4
     - 8.2
     - 7.7
   * - ``in_data``
     - 8.7 (``in_data[498]``)
     - 9.1 (``in_data[482]``)
     - 8.6 (``in_data[482]``)
   * - ``apb_*`` (inputs)
     - over 5,000
     - 51.2
     - 9.9 (``apb_paddr[11]``)
   * - ``in_valid``, ``in_first``
     - 139.0
     - 13.7
     - 13.2
   * - ``scan_in``
     - 76.4 (``scan_in[14]``)
     - 15.3 (``scan_in[13]``)
     - 14.8 (``scan_in[13]``)
   * - ``pilot_index``, ``pilot_strobe``, ``pilot_hadamard`` (outputs)
     - 280.8
     - 55.2
     - 55.7
   * - ``coef_data`` (outputs)
     - 330.6
     - 61.7
     - 62.2

Every other port keeps at least 10.9 ps of slack in every mode and corner, the least being the hold of ``rst_n`` at FF in capture, and setup in shift and capture keeps over 2.8 ns. In run r23c the routed repair had also padded the outputs, whose setup at SS then kept only 5.5 ps (``pilot_index[4]``); in r24b the outputs carry no hold pads.

In run r22 five ingress inputs missed setup at SS by up to 8.1 ps, and ``coef_ready`` and about 100 ingress inputs missed hold at FF by up to 12.7 ps. Two changes closed them. Each port's input or output stage now stands beside its pin, so no ``in_data``, ``coef_data`` or ``pilot_*`` path runs more than 14 um from its pin to its register, against up to 404 um in run r22. The hold pads on these paths are now SLVT delay cells, whose delay grows about 1.7 times from FF to SS against about 2.1 times for the regular-threshold cells, so the padding that hold needs at FF costs less setup at SS. The port registers of the north and east edges still clock up to 39 ps after the reference register at FF, which is why hold at FF stays the tight side at the ingress inputs.

The project's flat timing reads the port budgets from a register chosen over both levels' registers, which clocks earlier than sign-off's reference register, so its port figures are not sign-off's. On the r24b layouts it meets setup at SS with 18.1 ps in function and hold at FF with 10.2 ps in every mode; on the r23c layouts, whose outputs carried hold pads, it missed setup at SS at the pilot and coefficient outputs by up to 6.4 ps. Design the chip against sign-off's figures, because the committed constraints count from sign-off's reference register.

Supplies and IR drop
--------------------

The block has one supply domain, ``VDD`` and ``VSS``, and no pads. The supply pins are the top's M9 straps, where the bumps land.

.. list-table:: Supply pins and bumps of run r26 (final DEF, bump feed points)
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - M9 straps (supply pins)
     - 2 um wide, 83 a rail, one every 7.143 um a rail, centres from x = 10.651 um (VDD) and 7.080 um (VSS), running from y = 1.071 um to 300.519 um (VDD) and 300.943 um (VSS)
   * - M8 straps
     - 2 um wide, one every 7.143 um a rail, across the die
   * - M7 straps
     - 0.544 um wide, 217 a rail, one every 2.76 um a rail, halfway between the other rail's, centres from x = 2.632 um (VDD) and 1.252 um (VSS), across the die
   * - Bump array
     - one array of 12 columns and 6 rows at a 50 um pitch, 16 um pads, centres at x = 25.105 to 575.105 um and y = 25.795 to 275.795 um
   * - VDD bumps
     - 36, where the column and row numbers, counted from 0 at the lower left, add up to an even number (the lower-left bump is VDD)
   * - VSS bumps
     - 36, at the other sites, so that each bump's four nearest neighbours are of the other rail
   * - Partition supply pins
     - 24 M6 straps a rail, 0.288 um wide, 5.4 um apart (run r21)

The bump positions are written from the final layout into ``signoff/ammonite_mcc.bumps.toml``. Each pad lies over two whole M9 straps of its own rail, and sign-off feeds each of them at three points 6 um apart along the pad. Place the chip's bumps at these positions, because the drop figures assume them.

The requirement limits static drop to 3% per rail at 1.25 times each workload, measured from the bumps. At the workload's own power that is 2.4%, shared by the specification as 0.4% inside a partition and 2.0% at the top. The two shares add up to the whole limit, so none of it is left to the chip. Any drop in the bumps, the package and the board comes on top of the figures below, and its budget is set outside the block.

The top has two drop figures. Sign-off's model puts each partition's whole current at the middle of each of its M6 pin straps, although the partition draws it over its whole area. The project's own check (``make own_ir``) uses the same grid, bumps and power but spreads each partition's current over its pins by instance power, and reads lower. Both are taken on the one bump array above, with 36 bumps a rail. The shift workload's power and drop are taken over the shift itself, from the first to the last shift clock of the bench's shift run.

.. list-table:: Static drop at 1x, both levels in run r26 (percent of 0.7 V)
   :header-rows: 1
   :widths: 44 12 24 20

   * - Level and model
     - Share
     - Burst workload
     - Shift workload
   * - ``mcc_part`` (sign-off)
     - 0.4%
     - 0.334% VDD, 0.372% VSS
     - 0.037% VDD, 0.037% VSS
   * - ``ammonite_mcc``, sign-off, each partition's current at the middle of its pin straps
     - 2.0%
     - 1.573% VDD, 1.769% VSS
     - 0.226% VDD, 0.255% VSS
   * - ``ammonite_mcc``, own check, each partition's current spread over its pins
     - 2.0%
     - 2.196% VDD, 2.169% VSS, over the share (listed)
     - 0.271% VDD, 0.250% VSS
   * - Sum of the worst figures of both levels
     - 2.4%
     - 2.14% by sign-off, 2.57% by the own check
     - 0.29% by sign-off, 0.31% by the own check

On the single array each rail has two of the die's four corners with the other rail's bump nearest them, the nearest bump of its own rail being about 70 um away. The own check's worst drop at the burst workload lies there, on the M6 pin straps of ``u_part0`` (VDD, top left) and beside the north-east corner (VSS), and is over the top's share. Sign-off's model, with each partition's current at the middle of its pin straps, passes. The grid was not changed for the new array, and the own check's figure is listed in ``signoff/pending``.

.. list-table:: Power at TT (sign-off, run r26)
   :header-rows: 1
   :widths: 50 25 25

   * - Workload
     - ``ammonite_mcc``
     - Each ``mcc_part``
   * - Burst, a sustained pilot burst at full ingest
     - 573.4 mW
     - 69.19 mW (the top's workload takes 69.25 mW, run r21's figure)
   * - Shift, random fill at 100 MHz, over the shift window
     - 84.19 mW
     - 9.94 mW

Hand-off views
--------------

The views of both levels are committed in ``handoff/<level>/``, so you can read the abstract, the timing views and the constraints without building the layouts. Each folder holds the LEF, the Liberty views at SS, TT and FF and the resolved SDC of each mode, and ``reports/`` beside them holds sign-off's setup and hold reports of each mode and corner, compressed, with a summary of slack, drop and power for both workloads. The views of both levels come from their layouts of run r26, and each level's ``reports/`` from its whole sign-off run and shift workload run of r26. Release 1.1 (commit 1b38fa1) holds the views and reports of run r23c.

The GDS, the final netlist and the SPEF are not committed. ``make views`` rebuilds them, with every other view, into ``build/views/<level>/`` from that level's final layout, so you must build the layouts first. It reads the layouts as built and never starts either level's flow. Each level's ``MANIFEST`` gives the size and SHA-256 of all twelve files as they were built for the hand-off, so a rebuilt GDS, netlist or SPEF can be compared with it. ``scripts/views_check.py`` checks the manifest, that each copied view equals its source, that the LEF's size equals the DEF's die, that the LEF and every Liberty view have exactly the netlist's ports, and that each output's clock-to-output delay falls from SS to TT to FF. Each level's sign-off run also compares the committed LEF, Liberty and SDC files with the ones just built, so a changed layout fails that check until the files in ``handoff/`` are copied again.

.. list-table:: Views of each level, ``<level>`` being ``mcc_part`` or ``ammonite_mcc``
   :header-rows: 1
   :widths: 10 32 12 46

   * - View
     - Files
     - Committed
     - Notes
   * - GDS
     - ``<level>.gds``
     - no
     - The final layout
   * - LEF
     - ``<level>.lef``
     - yes
     - Abstract with the pins and the obstructions listed above
   * - Liberty
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - yes
     - Written one corner a session from the functional constraints without the port drivers, with the clock's source latency at zero
   * - Netlist
     - ``<level>.v``
     - no
     - The final netlist, with the scan chains stitched
   * - SPEF
     - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - no
     - Extracted from the final layout
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``<level>.capture.sdc``
     - yes
     - Each mode's constraints as read on the final layout at SS, with every reference register resolved

The partition's LEF and Liberty are those that its flow writes and that the top was laid out and signed off with. The partition's Liberty is written with ``test_mode`` and ``scan_en`` freed and timed like its other inputs, because the top also times its scan paths through that view. The top's Liberty of each corner is written with the partition's view of the same corner, and its LEF comes from the FF session. The kit has one set of RC rules, so the three SPEF files of a level hold the same extraction and the corners differ in their cells only.

On the views built from the r25 layouts the checks pass on both levels (809 pins on the top, 317 on the partition), the committed files match their ``MANIFEST`` entries, and both levels' whole sign-off runs of r25 found the committed views equal to the rebuilt ones. Every view's first line names the make target, the layout run and the newest commit of the layout's sources that wrote it. A release carries the sources, the constraints of each mode (``constraints/``) and the committed views.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, shifted least significant bit first, which captures 0001. ``tdo`` changes on the falling edge of ``tck``.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 14 10 16 10 50

   * - Instruction
     - Code
     - Data register
     - Bits
     - Use
   * - IDCODE
     - 0001
     - identification
     - 32
     - Selected after reset, captures the top's parameter ``IDCODE``
   * - SCAN
     - 0010
     - bypass
     - 1
     - Test mode is high while SCAN is the current instruction
   * - MBIST
     - 0011
     - MBIST
     - 17
     - Starts memory BIST and reads its results (see Memory BIST)
   * - BYPASS
     - 1111
     - bypass
     - 1
     - Every unused code also selects it. Captures 0

The delivered layout answers 0x10000001, the parameter's default, which the four-state reset check of run r23c reads from the final netlist. It carries no manufacturer identity (bits 11:1 are zero), and another value needs the top synthesized and laid out again.

``trst_n`` must be low at power-up, and ``tms`` must be held high while it rises. A low ``trst_n`` clears the controller, the instruction and test mode at once, without ``tck``.

Scan test
---------

Shift and capture run with test mode set through the TAP. In test mode the APB registers run on ``clk_core`` through the test clock mux, the reset synchronizers are bypassed so that ``rst_n`` and ``presetn`` act as data inputs driven by the tester, and every memory enable is held low. Test mode stays high only while SCAN is the current instruction, so keep ``trst_n`` high and leave the TAP in Run-Test/Idle (or stop ``tck``) for the whole test.

Procedure
~~~~~~~~~

The steps follow Test procedure in the specification. The shift clock is ``clk_core`` at a 10 ns period and a 50% duty cycle, and each quiet period holds ``clk_core`` low for three periods (30 ns) with ``scan_en`` changing 1.5 periods (15 ns) into it.

.. list-table:: Shift and capture
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - ``clk_core``
     - ``scan_en`` and TAP
   * - 1
     - not given by the specification
     - Load SCAN, which sets test mode at Update-IR
   * - 2
     - quiet, held low for three periods
     - rises 1.5 periods into the quiet period
   * - 3
     - shift, 10 ns period, 50% duty
     - high
   * - 4
     - quiet, held low for three periods, then one capture pulse
     - falls 1.5 periods into the quiet period
   * - 5
     - quiet, held low for three periods before the next shift
     - rises 1.5 periods into the quiet period

The specification does not give the width of the capture pulse, and the capture constraints time the pulse as one 10 ns period.

Shift stagger
~~~~~~~~~~~~~

The four groups shift at staggered times to limit the current step. Groups 0 and 1 take the rising edge of the shift clock and groups 2 and 3 its falling edge, and groups 1 and 3 come one delay step later (see Column clock muxes and Shift stagger in the specification). A step must lie between an eighth (1.25 ns) and three eighths (3.75 ns) of the period, and group 3 must stay inside the period. The delay step is 30 pairs of a delay cell and an inverter, so the rising and falling edges of the shift clock take the same delay.

.. list-table:: Group offsets from group 0 in run r23c (ns)
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - Corner
     - Source
     - Group 1
     - Group 2
     - Group 3
   * - SS
     - flat timing, mean register arrival
     - 3.517
     - 5.062
     - 8.462
   * - SS
     - timed simulation, maximum delays
     - 3.604
     - 5.067
     - 8.555
   * - TT
     - flat timing, mean register arrival
     - 2.290
     - 5.045
     - 7.258
   * - FF
     - flat timing, mean register arrival
     - 1.619
     - 5.034
     - 6.600
   * - FF
     - timed simulation, minimum delays
     - 1.567
     - 5.032
     - 6.547

Every step lies within its bounds at every corner. The largest, group 1's step of 3.604 ns in the timed simulation at SS, is 146 ps short of three eighths of the period. TT was not simulated.

The timed simulation also counts the rising and falling edges that reach every group's clock pins in each phase of shift, capture and the quiet periods between them. In run r23c all 131 of its checks pass at SS and FF, so no group's clock changes at a point that the test procedure does not allow.

In shift each scan port is timed against its own group's shift clock, so drive ``scan_in[8g+c]`` and strobe ``scan_out[8g+c]`` against group ``g``'s edge, with the offsets above.

Chains
~~~~~~

Chip chain ``8g+c`` runs from a head flip-flop through the top's segment ``c`` (group 0 only), partition ``g`` chain ``c`` and partition ``g+4`` chain ``c`` to a tail flip-flop. Heads and tails sit in the spine on their group's clock. A lockup latch stands wherever a chain changes clock inside the top, and each partition chain ends in one of its own.

.. list-table:: Chip chains of run r23c (chain trace of the final netlist)
   :header-rows: 1
   :widths: 10 14 52 24

   * - Group
     - Chains
     - Path
     - Flip-flops
   * - 0
     - 0 to 7
     - head, top segment, ``u_part0``, ``u_part4``, tail
     - 3,025
   * - 1
     - 8, 9
     - head, ``u_part1``, ``u_part5``, tail
     - 2,102
   * - 1
     - 10 to 15
     - head, one padding flip-flop, ``u_part1``, ``u_part5``, tail
     - 2,101
   * - 2
     - 16, 17
     - head, ``u_part2``, ``u_part6``, tail
     - 2,102
   * - 2
     - 18 to 23
     - head, one padding flip-flop, ``u_part2``, ``u_part6``, tail
     - 2,101
   * - 3
     - 24, 25
     - head, ``u_part3``, ``u_part7``, tail
     - 2,102
   * - 3
     - 26 to 31
     - head, one padding flip-flop, ``u_part3``, ``u_part7``, tail
     - 2,101

A partition's chains 0 and 1 hold 1,050 flip-flops and chains 2 to 7 hold 1,049. Chains 0 and 1 of each partition and chip chains 8, 9, 16, 17, 24 and 25 pass their data true, and every other chain inverts it. In run r23c the top holds 7,478 scan flip-flops (heads, tails and padding included) and 45 lockup latches. A full load takes 3,025 shift cycles, 30.25 us at 10 ns.

The 89 flip-flops on ``tck`` (the TAP and the synchronizers of the MBIST results) or with asynchronous reset are on no chain, so the TAP is not scanned.

In run r23c every chain shifts a walking one and a random stream through the final netlist. A load, capture and unload of all 32 chains passes untimed and with the SDF delays of SS and FF, and each timed run unloads exactly what the untimed run unloads.

Memory BIST
-----------

Each partition runs March C- over its nine macros, and all 72 macros are tested at once (see Memory BIST in the specification). BIST runs on ``clk_core`` in function, because test mode holds every memory enable low, so run it with the MBIST instruction and not with SCAN.

#. Release ``rst_n`` and keep ``clk_core`` running, at up to 1.06 GHz.
#. Load MBIST (0011) into the instruction register.
#. Shift 17 bits into the data register with the first bit 1. Update-DR raises the start bit, which crosses to ``clk_core`` through a synchronizer.
#. Poll by shifting 17 bits with the first bit 1 again, so that the start bit stays high. The test has ended in every partition when the done bits are all 1.
#. Read the fail bits. A 1 marks a partition in which a read mismatched.
#. Shift a 0 into the start bit. The done bits fall with it, and the next start needs a new rising edge.

.. list-table:: MBIST data register
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Name
     - Meaning
   * - [0]
     - start
     - Written at Update-DR, and Capture-DR loads its current value. A rising edge, or the end of a core reset while it is high, starts BIST in every partition
   * - [8:1]
     - done
     - Captured at Capture-DR. Bit ``1+p`` is 1 when partition ``p`` has finished
   * - [16:9]
     - fail
     - Captured at Capture-DR. Bit ``9+p`` is 1 when a read in partition ``p`` mismatched, valid once its done bit is 1

.. list-table:: MBIST run time
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - ``clk_core`` cycles
     - At 943 ps
   * - March C- in the macros
     - 2,560
     - 2.41 us
   * - From ``bist_start`` at a partition's pin to ``bist_done`` (netlist simulation of run r23c)
     - 2,575
     - 2.43 us

The start bit crosses two synchronizer stages and a register into the core, and the done and fail bits cross a register and two stages back to ``tck``. If a solve is running, the test waits for it to finish. In run r23c the simulation of the final netlist through the TAP found every done bit set and the fail bits 0 with no fault, and exactly the planted partitions failing with four planted faults.

While BIST runs it holds every memory port, so ``in_ready`` and ``rd_ready`` are low. It leaves every word zero and every accumulator empty, so the spectra and results of an interrupted run are lost, and that run still completes.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. The registers behind ``rst_n`` and ``presetn`` use synchronous reset from those synchronizers, so their clocks must run during the reset. The TAP clears on ``trst_n`` directly.

.. list-table:: Minimum reset lengths (specification, Resets)
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum
     - Clock during reset
   * - ``rst_n``
     - 16 ``clk_core`` cycles
     - ``clk_core`` running
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``pclk`` running
   * - ``trst_n``
     - 40 ns
     - none needed

The four-state reset check of run r23c applies exactly these minimums to the final netlist from an unknown state. Afterwards the handshake, pilot and APB response outputs are known, and ``tdo`` shifts a known IDCODE.

The specification sets no order between the three. Each may be asserted alone, and its table in Resets gives what the other domains see. One order that meets these rules is to hold all three low while the clocks start, release ``trst_n`` with ``tms`` high, and then release ``rst_n`` and ``presetn``.

Note that while ``rst_n`` is low, APB writes and status reads wait with ``apb_pready`` low, so an access issued before the core leaves reset completes only after it. A ``START`` whose write has not ended when ``rst_n`` falls starts one run after the reset. If ``rst_n`` falls within five ``pclk`` cycles after the write has ended, the run may start again after the reset, so leave that gap after a ``START`` before you reset the core. ``in_ready`` and ``coef_valid`` fall as soon as ``rst_n`` falls, through a gate behind their registers. After a core reset the first pilot strobe waits for the hold-off (``HOLDOFF``, 1,024 cycles at its reset value).

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells, so that a later fix can be made by a change to the metal and via layers alone. Each cluster holds two scan flip-flops (``SDFHx1``), two inverters (``INVx2``), a buffer (``BUFx2``), two NAND2 and two NOR2, an AOI21, an OAI21 and an XOR2 (all ``x1``), every one in the regular threshold flavour, and a tie-high and a tie-low cell. The specification gives the reasons for this mix (section Spare cells).

.. list-table:: Spare clusters of the final layouts of run r26 (scripts/spare_check.py on the final DEFs)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``mcc_part``
     - ``ammonite_mcc``
   * - Clusters
     - 25
     - 72
   * - Spare cells, share of the level's standard cells
     - 350, 0.85%
     - 1,008, 2.48%
   * - Cell area of the spares
     - 44.1 um2
     - 127.0 um2
   * - Lattice of candidate sites, covering radius
     - 26 um, 26 um
     - 8 um, 34 um
   * - Worst distance from a logic cell to a cluster's centre, limit
     - 25.8 um, 30 um
     - 55.6 um, 40 um (listed)

The clusters are placed once the logic is legalised. At the top the tree step and the repairs behind it add cells later, and in run r26 about twenty repair buffers beside the west edge near y = 190 um stand farther than 40 um from any cluster; a fix there would have to reach them over longer wires.

At the top the spares are 2.5% of the standard cells rather than about 1%, because its logic stands in strips along the edges, the spine and the channels, none wider than 20 um, and a cluster reaches only about 60 um of strip. ``doc/images/spares_mcc_part.png`` and ``doc/images/spares_ammonite_mcc.png`` mark each cluster in red and the 30 um or 40 um reach around it.

Every input of a cluster sits on one of its two tie cells: the NAND2s, the OAI21, the inverters and the flip-flops' D and SI on ``spare_N_hi``, the NOR2s, the AOI21, the XOR2, the buffer and the flip-flops' CLK and SE on ``spare_N_lo``. No input reaches a rail directly, every output is open, and the flip-flops are never clocked and are on no scan chain. The gates and tie cells are dont_touch. The project's own checks count the spares as ordinary cells in the utilization, cell area and threshold-flavour shares, never as hold buffers, and the scan checks count the held spare flip-flops apart from the chains.

A metal-only change keeps every cell, tap, filler and decap where it stands, with the cells' own M1 shapes, the rails and the supply grid. It may change signal wires and vias from V1 up to M6 in the partition and up to M7 at the top. A change inside the partition changes all eight copies, since they are one hardened block, and leaves its abstract as it is as long as no pin changes.

No such stage has been run yet. The flow would take a patch as a stage of its own on a copy of the level's final database, so that the base layout and its scripts stay as they are. The patch would be a script in ``eco/`` with the RTL change as a patch to a copy of the RTL. It picks the clusters nearest the changed logic, moves the chosen spares' inputs from their tie nets to the functional nets, connects their outputs in place of the logic they replace, and leaves that logic in place with its outputs unloaded. The stage then routes incrementally, with the wires of every touched net removed first and no placement step, extracts the new layout, and writes its netlist and GDS. A spare flip-flop that is used is hung on the nearest leaf net of the clock tree and given its scan connections, which adds a sink to the tree. The patched level has a sign-off configuration of its own with the same limits, whose frozen check compares it with the base layout (base layers, pins and outline kept, a changed clock tree listed with its reason), and whose equivalence check compares it with the patched RTL.

Limits
------

Function
~~~~~~~~

* The coefficient stream forms about one beat every eight cycles, and beats that waited leave as fast as ``coef_ready`` takes them.
* The solver starts each chain at t = r = 1 and converges slowly when the phases of r/t spread widely. On the reference model's test channel, with a 0.3 rad spread, the worst coefficient over all chains and subcarriers is 17% off r/t at the reset value of 2 iterations and 1.6% after 15 iterations, once the one complex factor a subcarrier that reciprocal calibration leaves free has been removed.
* MBIST reports one done and one fail bit per partition. It names no failing macro or address.

Test
~~~~

* The block comes with its scan chains and the test procedure, but with no ATPG patterns and no fault coverage figure.
* Capture is timed only with a 10 ns ``clk_core``, so there is no at-speed capture.
* The memories are idle in shift and capture and are tested by MBIST alone.
* The TAP has no boundary-scan register and no SAMPLE, PRELOAD or EXTEST instruction. ``tdo`` is driven low outside Shift-IR and Shift-DR rather than released.

Sign-off models
~~~~~~~~~~~~~~~

* The memory macros have a typical Liberty view only. Timing through them is an estimate with a 10% derate, and their power is the fixed figure of the workload (1.2 mW for an active register file, 1.5 mW for a result memory, 0.05 mW when idle), so power and drop are estimates.
* Activity comes from a simulation without cell delays, so glitch power is left out.
* The top's sign-off times the partitions through their Liberty views, so its slack leaves out the paths inside them. The project's flat timing covers both levels, but it counts the port budgets from a register chosen over both levels, so its port figures are not sign-off's.
* The drop is static, from ideal supplies at the bump feed points.
* One set of RC rules serves every corner.
