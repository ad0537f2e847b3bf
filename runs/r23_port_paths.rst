Run r23: port paths at their pins
=================================

Run r23 rebuilt the top three times from the synthesized netlist of run r22 (the RTL did not change) to close the port paths that kept the top from signing off in release 1.0. Run r23a held each port's stage beside its pin, run r23b added hold pads that slow down less at SS and denser M7 straps, and run r23c lowered the ingress inputs' hold allowance in the routed repair. The partition's layout is that of run r21. Sign-off's slack check passes on r23c's layout in every mode and corner.

Port stages beside the pins
---------------------------

In run r22, ``global_place.tcl`` moved each port register to its pin after timed placement, but not the input buffer in front of it, which placement had drawn towards where the register first stood. Repair then strung its buffers along that detour. ``in_data[262]`` had its register 3 um from its pin and its input buffer 140 um away in the spine, and ``in_data[166]``, the worst setup path at SS, spent about 170 ps in two rebuffers in the channel. The synchronizers that close ``coef_valid`` and ``in_ready`` at a reset stood near the south edge, so ``coef_valid`` ran 394 um through buffers from its synchronizer.

The stage of every ``in_``, ``coef_`` and ``pilot_`` port (the chain of single loads from an input pin to its register, or from an output pin back through its drivers to its register or first gate) is now held FIRM beside its pin through global placement (``global_place_pre.tcl``) and freed afterwards, when the buffers that placement added join it (``global_place.tcl``, ``port_stage.tcl``). The two port synchronizers stand beside their outputs. ``make top_port_paths`` reports each port group's longest path from pin to register and fails above 140 um, the span that the output stage's shared controls must reach along the east edge. On r22's layout it fails.

.. list-table:: Longest port paths in the final layout (``make top_port_paths``)
   :header-rows: 1

   * - Ports
     - r22 worst (um)
     - r22 over 20 um
     - r23c median (um)
     - r23c worst (um), cells
   * - ``in_data`` (512)
     - 404.0
     - 90
     - 8.0
     - 13.2, 7
   * - ``in_valid``, ``in_first``
     - 116.4, 181.3
     - 2
     - 9.1, 8.5
     - 9.1, 8
   * - ``in_ready``
     - 321.7
     - 1
     - 120.7
     - 120.7, 3
   * - ``coef_data`` (128)
     - 91.5
     - 62
     - 5.4
     - 9.7, 8
   * - ``coef_valid``, ``coef_last``
     - 394.1, 98.0
     - 2
     - 56.5, 4.2
     - 56.5, 3
   * - ``coef_ready``
     - 126.6
     - 1
     - 124.2
     - 124.2, 5
   * - ``pilot_*`` (8)
     - 297.3
     - 8
     - 7.5
     - 8.2, 8

``in_ready`` and ``coef_ready`` reach their registers through logic whose other inputs come from the ingress and the output stage, and paths from the TAP's test mode flop, which is constant in function, are left out.

Hold pads that fit the windows
------------------------------

With the detours gone (r23a), setup at SS had 14.7 ps to spare, but hold at FF missed by 83.4 ps at 306 endpoints. The hold pads behind the tree were regular-threshold delay cells, which took about three times as long at SS as at FF on these paths (HB3 in ``in_data[144]``'s path: 81 to 86 ps at SS, 27 to 29 ps at FF, with the derates). An ingress input has about 245 ps at SS for 85 to 135 ps of hold delay at FF, so those pads left no setup, the setup repair after global routing, which runs with no hold margin, sized them down to buffers, and the routed repair undid every round that added them back, since each cost about 1.4 ps of setup. Sign-off then read ``in_data[144]`` with 244 ps of setup and -83 ps of hold.

Hold repair behind the tree and in the routed repair now pads with HB1 to HB4 in SLVT, whose delay grows about 1.7 times from FF to SS, against 2.1 for the regular-threshold cells by their tables and 1.8 for a low-threshold buffer. The pads are dont_touch from the tree step until the routed repair. Synthesis and every other step use RVT and LVT only.

.. list-table:: Sign-off's slack check (worst items, ps)
   :header-rows: 1

   * - Run
     - Setup, func SS
     - Hold, func FF
     - Hold, capture FF
     - Top hold buffers
     - SLVT
   * - r22 (whole run)
     - -8.1 (``in_data[166]``)
     - -12.7
     - -10.4
     - 8.11%
     - 0%
   * - r23a
     - +14.7
     - -83.4 (``in_data[144]``)
     - -80.9
     - 3.47%
     - 0%
   * - r23b
     - -2.5 (``in_data[500]``, 13 endpoints)
     - +7.5
     - +7.5 or more
     - 8.68%
     - 17.0%
   * - r23c
     - +5.5 (``pilot_index[4]``)
     - +8.7
     - +8.0
     - 8.72%
     - 17.2%

Run r23b kept 10 ps of hold allowance at the ingress and APB inputs in the routed repair, and r23c 5 ps. In r23c the routed repair ends with 5.8 ps of setup and 10.1 ps of hold in its own view. Shift and capture setup hold over 2.6 ns.

Clock offsets
-------------

``make top_offsets`` gives each clock group's mean arrival against the reference register that the port budgets count from, at SS, TT and FF. The port groups of the north and east edges stay late at FF against it, and the hold side (the port registers' latest late arrival less the reference's early one) stays at 58 to 121 ps at FF. About 75 ps of that is the reference's own early-late spread over a clock path that starts at the southwest pin, which the specification fixes.

.. list-table:: Port groups' mean offset from the reference register, r22 and r23c (ps)
   :header-rows: 1

   * - Group
     - Ports
     - SS
     - TT
     - FF
     - Hold side at FF
   * - north_0
     - 38
     - 16.3, 5.4
     - 29.6, 22.1
     - 38.2, 32.8
     - 119.7, 115.8
   * - north_1
     - 49
     - -31.6, 6.4
     - -7.5, 21.8
     - 6.9, 31.3
     - 87.1, 112.5
   * - north_4
     - 48
     - -2.6, -12.3
     - -4.6, 4.4
     - -5.5, 14.5
     - 68.5, 95.4
   * - north_6
     - 40
     - -13.9, -18.4
     - -13.3, -16.5
     - -12.6, -15.6
     - 58.9, 58.2
   * - north_10
     - 48
     - 14.9, -0.9
     - 27.5, 15.9
     - 35.7, 26.8
     - 119.3, 109.0
   * - north_11
     - 39
     - 7.9, 16.7
     - 24.1, 30.1
     - 34.7, 39.2
     - 118.0, 120.5
   * - east_1
     - 10
     - 14.2, -5.5
     - 26.2, 10.8
     - 34.7, 21.9
     - 118.4, 105.0
   * - east_2
     - 53
     - 6.7, -0.9
     - 18.9, 12.5
     - 27.2, 21.7
     - 108.9, 106.3
   * - east_3
     - 52
     - 4.3, -1.5
     - 17.5, 12.1
     - 26.4, 21.4
     - 105.2, 103.5

A trial at the tree step delayed each group only while it was early against the partitions' mean at both SS and FF. It moved the port groups' offsets from the reference by less than 4 ps, since a delay cell in the clock costs the port window as much as the same delay cell in a hold pad, and it was not kept. Only a difference in how the delay scales between corners changes the window, which is why the pads changed and the groups did not.

``coef_ready``
--------------

In r23a, ``coef_ready``'s setup-critical endpoint at SS was ``u_engine.u_stream.output_valid`` (20.0 ps) and its hold-critical endpoint at FF was ``u_engine.u_stream.skid_valid`` (-5.3 ps). The repair pads the branch to the hold endpoint, and in r23c the port meets both. No RTL change was needed.

Drop
----

``runs/excerpts/ir_parts.txt`` splits sign-off's 17.38 mV at ``u_part7`` in run r22 into its parts: 8.76 mV in the partitions' M6 pin stripes, into which sign-off's model puts each copy's current at the stripes' middles, 5.75 mV in M8, and 1.97 mV in the stack from M8 to M6. ``scripts/ir_parts.py`` solves the grid again from its resistors, which OpenROAD's ``write_pg_spice`` wrote in a copy of sign-off's own grid session; that copy is not part of the project, so the excerpt cannot be rebuilt by ``make``. In run r22 the worst top cell read 7.48 mV (1.07%) on VDD at ``clkbuf_0__08187_`` and 9.63 mV (1.38%) on VSS beside it.

Each rail's M7 straps now stand 2.76 um apart, halfway between the other rail's, with the same width and via arrays, uniformly over the die. On r22's layout with that grid, sign-off read 1.75% on VDD and 1.78% on VSS at the burst workload, and the project's own spread check 1.42% and 1.49%. The straps take about half of the M7 tracks; the top routed with no overflow and no router violation.

Sign-off's whole run of r23c (commit c8c6f65, 95 minutes with 8 jobs) reads 1.7513% on VDD (12.3 mV at ``u_part7``) and 1.7803% on VSS (12.5 mV at ``u_part1``) at the burst workload, and the shift workload's run reads 0.22157% and 0.22486% at 72.38 mW. DRC passes on the windows that sign-off draws (379 of 1,891), LVS passes, and the run ends SIGNOFF PASS with 30 checks passing::

    PASS  slack        69 of 69 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 5717 s
    PASS  lvs          7 of 7 items passed, 1371 s
    PASS  mutants      2 of 2 items passed, 4222 s
    SIGNOFF PASS ammonite_mcc: 30 passed; not applicable: frozen, antenna, faults, record

Sign-off's rtl check still notes that 284 compare points of the converter rest on random cycles; ``make converter_equivalence`` proves the converter equal to its RTL in the same synthesized netlist (``tools/excerpts/converter_equivalence.txt``).

Own checks on r23c
------------------

Run after the layout, with the figures of ``make own_checks``: the flat timing of both levels passes insertion and skew (562.8 ps and 51.7 ps at SS in function, 454.8 ps and 52.4 ps at TT) and misses only setup at port paths, by up to 6.4 ps at SS at ``pilot_index[4]`` in function, since it reads the port budgets from a register chosen over both levels (listed as ``flat_timing_port_hold``). The delay step, the timed test clock simulation (131 checks), the timed scan sequence at SS and FF (76), scan shift of every chain, the top's chain check, the four-state reset check and MBIST with and without planted faults pass. Flat timing meets setup and hold in function at TT and FF (at FF setup +167.8 ps, hold +10.1 ps) and hold at FF in capture (+10.1 ps); capture at SS and the shift offsets were still being timed when this record was written. The spread drop check (``make own_ir``) reads 1.423% on VDD and 1.403% on VSS at the burst workload (1.956% and 1.927% in run r22) and 0.151% and 0.148% in shift. The converter's proof was not repeated in this run; its netlist is the one r23c was laid out from.

What was not done
-----------------

The hold-buffer share stays over 8% (8.72%) and is listed. The release runs of 1.1 from a clean checkout with an empty build folder were not made, so release 1.1 is not declared.
