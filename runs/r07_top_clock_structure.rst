r07: the top's scan cells, lockups and test modes get a clock structure and repair of their own
================================================================================================

The top of r05 failed sign-off's clock slew and port skew limits at the scan head, tail and lockup cells, which hung on the column clock nets with no tree, and missed hold in shift by 256 ps. This run reworked the top's clock structure and repair, on the partition of r06:

* The scan heads and tails of each column hang on a tree of their own behind the column mux. After the tree is built, ``cts_post.tcl`` delays each such tree, one buffer at a time ahead of its root, to the mean arrival of the top's other registers (within 12 ps).
* The lockups hang on separate, early trees. Delayed with the heads and tails, a lockup's half cycle into a partition's chain missed setup by 180 ps. The lockups that lead from group 0's top registers into a partition were on the top's tree or its gated branches, 350 ps after the partition pins; they now hang on column 0's lockup tree beside the pins that they feed.
* Test mode is free while the trees are built. The functional constraints hold the test clock mux's core-side gate off, so the tree builder saw nothing behind it and left it at a leaf of the top's tree, 250 ps deep.
* Hold in shift and capture is repaired behind the tree in one session with all three modes loaded, so that it keeps the functional setup. Repaired mode by mode, the shift inputs of the delayed groups took 230 ps of padding, which cost 760 ps of setup in ``func``: the layout tool credits no common clock path to an input timed from a reference register, where sign-off's timer credits 289 ps. The scan inputs of the test modes are therefore left to sign-off.
* A scripted ECO repairs the routed top in all three modes at both corners on extracted parasitics and fills the rows again.
* The trunk keeps to M6 and M7 at twice the width, with repeaters 150 um apart.

Sign-off's timing and layout groups on the result:

.. code-block:: text

   PASS  clocks       36 of 37 items (only the pending row was left)   port skew 28 ps at SS, clock slew 38 ps
   PASS  routing, grid, placement, macros, parasitics, corners, power, sdc, constrained, exceptions
   PASS  ir           1.33%, fed at the 216 bump points of each rail, but with no power in the partitions
   OPEN  slack        68 of 69 items: setup -2.9 ps at SS in func, scan_in[8] to scan_head_8
   OPEN  electrical   21 slew pins over at SS, on the test mode net into the partitions and column muxes

The test mode net is held constant in every mode, so no repair buffered it. Hold buffers were 13% of the top's cell area. The partitions' clock pins were reached in 408 to 418 ps at SS (derated).
