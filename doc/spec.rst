AMMONITE-MCC specification
==========================

AMMONITE-MCC is the over-the-air mutual-coupling calibrator of a 64T64R radio unit. During calibration each antenna in turn, or groups of eight under an 8-chip Hadamard code, transmits a pilot that its neighbours receive. The block accumulates the cross-spectrum of every transmitter and nearest-neighbour receiver pair at 32 calibration subcarriers, fits per-chain transmit and receive responses by alternating least squares, and streams interpolated per-PRB precoder coefficients. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, ``ammonite_mcc``, holding eight copies of one hardened partition, ``mcc_part``.

Ports, registers and the order of competing requests are in :doc:`interface`. This page describes how the block works, cycle by cycle where a test depends on it, and derives the main sizes and margins.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Level
     - Copies
     - Units
   * - ``mcc_part``
     - 8
     - sample FIFO, pair decoder, crossbar with bank queues, 8 accumulation banks, ALS solver, result memory, memory BIST
   * - ``ammonite_mcc``
     - 1
     - ingress pipeline, pilot sequencer, coefficient conversion and interpolation, APB register file, TAP, test control, clock and reset structure

Partition ``p`` owns calibration subcarriers ``p``, ``p+8``, ``p+16`` and ``p+24``. Lanes ``p`` and ``p+8`` of every ingress beat go to partition ``p``, so each partition receives two samples of one receive chain in every beat. The number of accumulation lanes, ``LANES``, is 8.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - Macro
     - Count
     - Use
     - Size (um)
   * - ``fakeregfile_128x64``
     - 64
     - accumulation banks, one read and one write port, ``rclk`` and ``wclk`` on the same clock
     - 8.36 x 33.6
   * - ``fakeram_256x64``
     - 8
     - solver results, single port
     - 16.72 x 42.0

The design reaches them only through the wrappers ``bank_ram`` and ``result_ram``. Both wrappers force every enable low while ``scan_en`` or ``test_mode`` is high, so the macros are idle in shift and capture, and a capture never loads an unknown word. Reads are synchronous: the word addressed at an edge appears after that edge. A read and a write of the same word at one edge return the old word. The register file's ``wmask_in`` is a bit mask, active high, and the design always writes whole words.

The kit's Liberty for these macros is a typical view, so timing through them is an estimate and sign-off applies a 10% derate.

Data flow
---------

Top ingress
~~~~~~~~~~~

Every beat passes four registers on its way to a partition's FIFO. The north-edge port register takes the beat. The column register, placed in the channel beside each column, takes that column's 128 bits (lanes ``c``, ``c+4``, ``c+8`` and ``c+12``). The spine register beside the partitions' pins takes them again, and the partition's own port register is the last. The beat counter, the chain and half of the beat and the symbol's pilot context travel alongside. There is no stall inside this pipeline.

``in_ready`` is the registered AND of the eight ``smp_ready`` outputs, forced low while the core is in reset. When a partition lowers ``smp_ready``, up to six more beats reach its FIFO: the four held in the port, column, spine and partition port registers, and the two that transfer while ``in_ready`` still shows the old value. Each partition therefore keeps ``smp_ready`` high only while at least 8 of its 16 FIFO entries are free.

Beats outside a measurement are accepted and discarded at the north port register, so ``smp_valid`` stays low for them.

Pair decoding
~~~~~~~~~~~~~

Each symbol's pilot context is two masks, ``ctx_tx_mask`` (the antennas that transmit) and ``ctx_sign_mask`` (those that transmit with sign -1). The partition stores the context of the symbol whose first beat it has taken and of the one before, because the FIFO can hold beats of both.

For a beat of receive chain ``r`` with samples ``S0`` (lane ``p``) and ``S1`` (lane ``p+8``), the decoder gives these updates:

* none if ``r`` itself transmits;
* otherwise, for each direction ``d`` whose neighbour ``n`` exists and transmits, and for ``s`` = 0 and 1, one update to bank ``4s+d`` at word ``{half, r}``.

The value of an update is ``S_s`` with each component sign-extended to 17 bits, negated if ``n`` transmits with sign -1. A beat therefore gives at most eight updates, and they always go to eight different banks. A word recurs once per symbol, so nominal traffic has no bank conflict.

Crossbar and queues
~~~~~~~~~~~~~~~~~~~

The decoder packs a beat's updates into the ``LANES`` lanes in bank order, and the crossbar routes each lane to its bank by the bank index. Every bank has a queue of 4 updates in front of its read-modify-write pipeline. A bank's read port serves, in this order, BIST, readback, and the queue. When a queue cannot take more, the FIFO stops, and when the FIFO fills, ``smp_ready`` falls.

Accumulation pipeline
~~~~~~~~~~~~~~~~~~~~~

An update that meets no conflict takes the stages below. The edge numbers count from the edge at which the partition's port register takes the beat.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - Port register takes the beat
   * - 2
     - FIFO output register takes it, straight from the port register when the FIFO is empty
   * - 3
     - Decoder register holds the beat's updates
   * - 4
     - Crossbar register holds each bank's update
   * - 5
     - The bank's read port takes the word address; the word's valid bit is read
   * - 6
     - Read data register takes the word
   * - 7
     - Write register takes the saturated sum
   * - 8
     - The bank's write port takes the sum

The word is therefore in memory at edge 8, within 8 cycles of the partition port. A beat that waits in the FIFO behind another, or an update that waits in a queue, has met a conflict. An assertion in the RTL checks the bound on every update that met none.

The sum is formed from the word read and the update. Writes of the same word at edges 5, 6 and 7, which that read did not see, are forwarded from the pipeline, the youngest first. Each component saturates at the 32-bit signed range, and a saturation sets the sticky overflow flag (``sts_overflow``).

Clearing
~~~~~~~~

Every word has a valid bit beside the macro. ``ctl_clear`` resets all 1,024 valid bits of a partition in one cycle, and clears the overflow flag. A word whose valid bit is low reads as zero, for accumulation and readback alike, and its first update sets the bit. The sequencer issues ``ctl_clear`` only while the partition is idle.

``sts_idle`` is high when the FIFO, the decoder, the crossbar, every queue and every read-modify-write stage are empty.

Readback
~~~~~~~~

A read request that is high at the port in cycle ``c``, while ``rd_ready`` is high, returns ``rd_data`` with ``rd_valid`` in cycle ``c+4``. The port register takes it at the end of cycle ``c``, the memory takes the address at the end of ``c+1``, the read data register takes the word at the end of ``c+2`` and the output register at the end of ``c+3``. A spectra read takes the bank's read port for one cycle, and the word is returned as zero if its valid bit is low. A result read uses the result memory's port. ``rd_ready`` is low while the solver runs, during BIST and in reset.

Solver
------

After a measurement the solver fits, for each of its four subcarriers, a transmit response ``t`` and a receive response ``r`` for every chain, such that the pair spectra agree with reciprocal coupling. For a chain ``a`` and its neighbour ``n``, the forward spectrum ``F`` (``a`` transmits, ``n`` receives) and the reverse spectrum ``R`` (``n`` transmits, ``a`` receives) satisfy ``F t_n r_a = R t_a r_n`` under reciprocity. Alternating least squares minimises the residual of that equation over all neighbours, first over ``t`` with ``r`` held, then over ``r`` with ``t`` held.

Arithmetic
~~~~~~~~~~

All values are integers. ``>>>`` is an arithmetic right shift (rounding toward minus infinity), and ``sat16`` clamps to -32768 to 32767. Complex values are pairs ``(I, Q)``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Function
     - Definition
   * - ``in16(w)``
     - For a 64-bit spectra word: ``(sat16(w_I >>> SHIFT), sat16(w_Q >>> SHIFT))``, where ``w_I`` is bits 31:0 and ``w_Q`` bits 63:32
   * - ``cmul(x, y)``
     - ``(sat16((x_I y_I - x_Q y_Q) >>> 14), sat16((x_I y_Q + x_Q y_I) >>> 14))``
   * - ``cjm(x, y)``
     - ``((x_I y_I + x_Q y_Q) >>> 3, (x_I y_Q - x_Q y_I) >>> 3)``, the conjugate of ``x`` times ``y``, scaled
   * - ``nrm(x)``
     - ``(x_I^2 + x_Q^2) >>> 3``
   * - ``ratio(C, D)``
     - For ``D`` > 0 and below ``2^32``: let ``z`` be the shift that puts ``D * 2^z`` in ``[2^31, 2^32)``, ``E = (D * 2^z) >> 16`` and ``rec = floor(2^31 / E)``. Each component is ``sat16((C_x * rec) >>> (33 - z))``. This is ``C/D`` in Q1.14.

Sequence
~~~~~~~~

For each subcarrier index ``q`` from 0 to 3, with ``s = q % 2`` and ``h = q / 2``:

#. Every chain's result word is written with ``t = r = (16384, 0)``.
#. ``ITERATIONS`` times, a t-step and then an r-step.
#. A step visits chains ``a`` = 0 to 63 in order. For each neighbour ``n`` of ``a`` in direction ``d`` (north, east, south, west), with ``F = in16(bank[4s + opposite(d)][{h, n}])``, ``R = in16(bank[4s + d][{h, a}])``, ``u = cmul(R, r_n)`` and ``v = cmul(F, t_n)``, it accumulates ``C += cjm(u, v)`` and ``D += nrm(u)`` in a t-step, or ``C += cjm(v, u)`` and ``D += nrm(v)`` in an r-step.
#. If ``D`` is zero the chain keeps its values. Otherwise a t-step writes ``t_a = cmul(ratio(C, D), r_a)`` and an r-step writes ``r_a = cmul(ratio(C, D), t_a)``.

Every value of ``t`` and ``r`` is read from the result memory as it stands, so a chain sees the values that earlier chains of the same step have just written. ``C`` and ``D`` are 32-bit accumulators. No term exceeds ``2^28`` and a chain has at most four neighbours, so they cannot overflow. The complex accumulator closes in one cycle, a 32-bit add behind a clear mux. ``ratio`` uses a pipelined reciprocal.

Coefficients
------------

Conversion
~~~~~~~~~~

The coefficient of chain ``a`` at calibration subcarrier ``k`` comes from partition ``k % 8``, result word ``{k / 8, a}``. It is the ratio of receive to transmit response:

* ``m = t_I^2 + t_Q^2``
* ``P = (r_I t_I + r_Q t_Q, r_Q t_I - r_I t_Q)``
* ``c = ratio(P, m)``, or zero if ``m`` is zero.

Interpolation
~~~~~~~~~~~~~

Calibration subcarrier ``k`` sits at PRB ``P_k`` (``PRB_POS[k]``). The coefficient of PRB ``n`` is ``c_0`` for ``n <= P_0`` and ``c_31`` for ``n >= P_31``. Between them, with ``P_k <= n < P_(k+1)``:

* ``w = ratio((n - P_k, 0), P_(k+1) - P_k)``, real, from 0 up to just below 16384
* each component is ``sat16(c_k + (((c_(k+1) - c_k) * w) >>> 14))``.

The top forms one coefficient every two cycles with one shared ratio unit, which also computes each PRB's weight in a slot of its own. The stream therefore forms about one beat every eight cycles, and beats that waited leave as fast as ``coef_ready`` takes them. Coefficient throughput is not a target, and a 273-PRB stream takes about 35,200 cycles.

Pilot sequencer
---------------

A measurement is single-antenna (64 symbols, antenna 0 to 63) or Hadamard (8 groups of 8 antennas, 8 chips each). The sequencer issues ``pilot_strobe`` with the mode and symbol number, computes each symbol's context and sends it with the symbol's first beat, and counts the received symbols. Runs, the configuration copy, the legality checks and the end of a measurement are described in :doc:`interface`.

Register file and crossings
---------------------------

The register file is on ``pclk``. The configuration crosses to ``clk_core`` as one bus, copied by a request and acknowledge handshake that runs continuously, and the core's status returns with each acknowledge. The handshake's request and acknowledge pass through ``sync_bit`` synchronisers, and the bus is stable whenever the other side samples it. A write to a register waits until a complete transfer that began after it has ended. ``START`` and a readback request travel as levels that the pclk side holds until the core acknowledges them, so no request is lost or doubled when either side is reset alone. The ``START`` level stays up for one more transfer after the core's acknowledge, and the write that set it ends with the acknowledge. A core reset clears the core's acknowledge, so a core reset between the acknowledge and that transfer makes the core take the ``START`` again and start its run after the reset, while a core that was not reset sees the same level and starts nothing. That transfer reaches the core within five ``pclk`` cycles of the write's end, so a ``rst_n`` that falls in those cycles may start the run again; the pclk side cannot tell a reset just before the write's end from one just after it. On ``presetn`` the request is withdrawn at the first ``pclk`` edge and the settings return to their reset values only once no transfer holds the bus, so the core never takes a half-reset copy.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 24 18 38

   * - Clock
     - Source
     - Functional
     - Shift and capture
   * - ``clk_core``
     - pin at the southwest corner
     - 943 ps
     - 10 ns
   * - ``pclk``
     - south pin
     - 10 ns
     - replaced by ``clk_core`` through a test clock mux
   * - ``tck``
     - south pin
     - 40 ns
     - 40 ns, the TAP is not scanned
   * - ``shift_clk0`` to ``shift_clk3``
     - the four column clock muxes
     - none
     - 10 ns, shift mode only

The three pins are mutually asynchronous. The modes are ``func`` (test mode 0, ``scan_en`` 0), ``shift`` (1, 1) and ``capture`` (1, 0).

Column clock muxes
~~~~~~~~~~~~~~~~~~

The ``clk_core`` trunk runs from the southwest pin to the spine centre and splits as an H-tree to four column taps. Each column tap feeds one ``clock_mux`` and, through it, the two partition clock pins of that column. A fifth, identical mux feeds the top's own registers from a balanced branch of the same trunk.

Each mux ORs a functional part and a shift part, each gated so that the select can only change while its clock is low. With ``shift = test_mode & scan_en``:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Group
     - Shift part
     - Offset in shift
   * - 0
     - ``tap`` gated by ``shift``
     - 0
   * - 1
     - group 0's shift part through one delay step
     - one step
   * - 2
     - ``~tap`` gated by ``shift``, then ANDed with ``shift``
     - half a period
   * - 3
     - group 2's shift part through one delay step
     - half a period and one step

The functional part is ``tap`` gated by ``~shift``. The gates are integrated clock gates whose latch is open while their clock input is low. Entering shift with the clock held low, the inverted tap is high, but its gate's latch is closed, so no group sees an edge until the first pulse. Leaving shift, the AND drops group 2's and group 3's clock at once, a falling edge that clocks nothing, and the capture pulse then reaches every group through its functional part.

A delay step is a chain of kit delay cells sized for a quarter period (2.5 ns) at the typical corner. Its delay roughly doubles from the fast to the slow corner, and it must stay between an eighth and three eighths of the period there.

Clock structure in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk is laid by the flow rather than by the tree builder. A buffer at the southwest pin drives pairs of inverters, up to 230 um apart, along the south strip, up the middle channel and along the spine to its centre, on M6 and M7 at twice the width and spacing. From the centre one chain runs to the middle of each half, and its last inverter drives the two column taps 75 um to either side. The top's own branch has as many inverters over the short way to the die's middle. Each column mux drives its two partition clock pins directly.

Behind each column mux the top's scan cells hang on trees of their own. The scan heads and tails are clocked by a tree that the flow delays, buffer by buffer, to the mean arrival of the top's other registers, so that they meet the port skew limit with the ports' other registers. The lockup latches are clocked by an early tree beside the partition pins, because a lockup passes its data on the falling edge and has half a period to reach the next partition's first register. The lockups that lead from group 0's top registers into a partition's chain hang on column 0's lockup tree for the same reason; column 0 carries the same shift clock as the top's mux. Test mode is free while the trees are built, so the APB tree behind the test clock mux is balanced against the top's tree, as it is clocked in shift and capture.

Test procedure
~~~~~~~~~~~~~~

#. Load SCAN into the TAP's instruction register, which sets test mode.
#. Hold ``clk_core`` low, raise ``scan_en`` after 1.5 periods, and keep the clock low for 1.5 more periods.
#. Shift with 10 ns periods at a 50% duty cycle.
#. Hold the clock low for three periods, with ``scan_en`` falling in the middle, and apply one capture pulse.
#. Hold the clock low for three periods again, with ``scan_en`` rising in the middle, before the next shift.

Resets
------

Each of ``rst_n``, ``presetn`` and ``trst_n`` is asserted asynchronously and released through a ``reset_sync`` in its own domain. Registers use synchronous reset from those synchronisers, because the kit's scan flops have no asynchronous reset. The TAP controller, its instruction register and the decoded test mode and MBIST bits use asynchronous-reset flops cleared directly by ``trst_n``. In test mode the synchronisers are bypassed by the pin.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Reset
     - Minimum
     - Effect in its own domain
     - What the other domains see
   * - ``rst_n``
     - 16 ``clk_core`` cycles
     - Sequencer idle, a run in progress or pending is abandoned, ingress, FIFOs, queues and pipelines empty, every valid bit cleared, solvers idle, ``coef_valid`` and ``in_ready`` low. The hold-off restarts. A BIST in progress is abandoned, and while the MBIST start bit is high the test runs again from its start when the core leaves reset.
     - APB writes and status reads wait until the core is out of reset, except a write whose transfer the core acknowledged before the reset, which ends at once. A ``START`` whose write had not completed when ``rst_n`` fell starts one run after the reset. One whose write had completed starts none if ``rst_n`` falls five or more ``pclk`` cycles after the write's end; within those five cycles it may start one, never two (see the register crossing).
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Every register to its reset value, an APB transfer in progress is abandoned.
     - A run in progress continues with its copy of the configuration. A start already held in the core is kept, and its run copies the configuration of that moment. The reset itself issues no start or readback.
   * - ``trst_n``
     - 40 ns
     - TAP in Test-Logic-Reset, IDCODE selected, test mode and the MBIST start bit cleared at once, with no ``tck`` needed.
     - Test mode falls. A BIST in progress runs to its end.

No port accepts a transfer while the logic behind it is in reset: ``in_ready`` and ``coef_valid`` are low during a core reset, and ``apb_pready`` stays low for an access that needs the core.

Each partition takes ``rst_n`` in its port register like any other input, and copies it into one register for the front end (FIFO, decoder and crossbar), one for each bank pipeline, and one each for readback, BIST and the solver. No reset net therefore serves the whole partition, and the largest copy drives about 150 registers. The partition's registers take the reset at the third edge after their pin falls and leave it two cycles after the pin rises, so one cycle of reset at the partition's pin clears the partition. From the top's pin the reset reaches them at the fourth edge, well within the 16-cycle minimum, and they leave reset two cycles after the top's own registers.

Test
----

Scan
~~~~

Flops are swapped to scan flops after the floorplan and stitched by location after global placement. Each partition has 8 chains, each ending in a lockup latch. Chip chain ``8g+c`` runs from a head flop through the top's segment ``c`` (group 0 only), partition ``g`` chain ``c`` and partition ``g+4`` chain ``c`` to a tail flop. Head and tail flops sit in the spine on their group's clock. No chain crosses a group, and the chains of a group are balanced. A lockup latch stands wherever a chain changes clock inside the top, and each partition chain already ends in its own, so none is added between two partitions. The partition chains differ by one flop (1,050 or 1,049), so the six shorter chip chains of groups 1 to 3 each get one padding flop beside the head, and group 0 is balanced by the lengths of the top's segments.

Clock gates use the ``clock_gate`` wrapper, with the test enable on ``scan_en``.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32-bit identifier, a parameter, selected after reset
   * - SCAN
     - 0010
     - BYPASS; test mode is high while SCAN is the current instruction
   * - MBIST
     - 0011
     - 17 bits: [0] start, [8:1] done and [16:9] fail of partitions 0 to 7
   * - BYPASS
     - 1111
     - 1 bit; every unused code also selects BYPASS

The IDCODE value is the top's parameter ``IDCODE``, 0x10000001 by default. The instruction, with the test mode that it decodes, is applied on the falling edge of ``tck`` in Update-IR, and the MBIST start bit is written on the falling edge in Update-DR, as IEEE 1149.1 gives. The start bit crosses to ``clk_core`` through a ``sync_bit``. Done and fail cross back to ``tck`` the same way, and Capture-DR loads them with the start bit's current value. Test-Logic-Reset, through ``trst_n`` or ``tms``, selects IDCODE and clears test mode and the MBIST start bit.

Memory BIST
~~~~~~~~~~~

Each partition runs March C- over its 9 macros in parallel: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), with all-zero and all-one words. All 72 macros are tested at once. A start clears every valid bit when the test ends.

BIST leaves the overflow flag as it was, so ``sts_overflow`` changes only with a saturation or a ``ctl_clear``. A ``ctl_solve`` that arrives while BIST holds the memories waits until the test ends, with ``sts_solving`` already high, and the solver then starts.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Plan
   * - Partition
     - 137.052 x 130.68 um, pins on the south edge, banks in two rows of two facing pairs toward the north edge, the result memory in the southwest corner beside the pins
   * - Die
     - 600.264 x 301.5 um, partitions in two rows of four around a horizontal spine, top row ``u_part0`` to ``u_part3`` in R0, bottom row ``u_part4`` to ``u_part7`` in MX
   * - Channels
     - 12 um between columns, a 20 um spine between the rows, 8 um strips along the north, east and west edges and 12 um along the south edge
   * - Top pins
     - ingress on the north edge above its columns, coefficients and pilot control on the east edge, APB, TAP, scan and resets on the south edge with the scan pins of group ``g`` below column ``g``, ``clk_core`` at the southwest corner
   * - Layers
     - partitions M1 to M6 with supply pins on M6, top signals M1 to M7, M8 and M9 for the top's grid

Sizes
~~~~~

The partition's outline is set by its placed area. The first synthesis gave 32,197 standard cells (23,713 logic cells and 8,381 registers), about 4,930 um2 of cell area, against the plan's 25,000 cells. With 2,949 um2 of macros (eight banks of 280.9 um2 and one result memory of 702.2 um2), taps and scan flops, placement reads 8,821 um2, which is 51% of the 134.9 x 128.5 um core. The tree and hold repair are expected to add about two points, which brings the partition to the planned 53%.

The die follows from the partition: ``4 * 137.052 + 3 * 12 + 2 * 8 = 600.2`` um wide and ``2 * 130.68 + 20 + 8 + 12 = 301.4`` um high, each rounded up to the placement grid. That keeps the 2:1 outline, and the top's own cells (about 21,600 logic cells and 6,600 registers at the first synthesis, against the plan's 15,000 cells) fit in the channels and strips, which hold about 37,000 um2.

``LANES`` stays at 8. The count is dominated by the eight read-modify-write pipelines and the solver (about 10,000 cells, half of it in the ratio unit), while the lanes carry only a valid bit, a bank index and a negate flag each. Four lanes would remove a small part of the decoder and crossbar and add the second issue cycle, so no lane count brings the partition nearer 25,000 cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit 56efc75, the last change to it, which makes the core answer only the readback request that the register file currently holds. From then on an RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason.

The outlines that the freeze fixes follow from the sizes above. The partition is 137.052 x 130.68 um: its core of 134.9 x 128.5 um holds the 8,821 um2 that placement reads at 51%, and with the tree, the hold repair and the scan flops the routed partition stands at 54.2%, inside the 53% plan's margin. The die is 600.264 x 301.5 um: four partitions across with three 12 um channels and 8 um side strips give ``4 * 137.052 + 3 * 12 + 2 * 8`` = 600.2 um, and two rows around the 20 um spine with a 12 um south strip and an 8 um north strip give ``2 * 130.68 + 20 + 12 + 8`` = 301.4 um, each rounded up to the placement grid. The routed top measures channels of 11.99 um, a 20.25 um spine and strips of 8.10 um north, 7.83 um east, 8.21 um west and 11.88 um south, the differences from the plan coming from the row and site grid.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a later functional fix can be made by a change to the metal and via layers alone. Every cluster holds the same 14 cells, all in the regular threshold flavour:

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use in a patch
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - A new register or a replacement for one, of the kind that every register of both levels uses, so that it times and scans like them
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - Polarity, and with a NAND2 or NOR2 an AND or OR of two signals
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - Repeating a patched net that runs far, or a hold delay
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - Two-input terms of a next-state function
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - Two-input terms of a next-state function
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - A select or a load enable in front of a register, with an inverter
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - A set or clear term
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - A compare or parity bit, or a conditional inversion
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - Hold every input of the cluster

With two flip-flops and nine gates a patch can build a small next-state function beside any register, such as a register with a load enable and a clear, or a two-bit counter. The regular flavour is that of every register and of most of the logic, and it leaks less than the low one. A metal-only change cannot change a cell's flavour later, so no cluster holds a low-threshold cell. The sizes are the smallest that the flow maps to, because the ``xp`` sizes are kept out of both levels.

The inputs of the NAND2s, the OAI21, the inverters and the flip-flops' D and SI pins sit on the cluster's tie-high cell, and those of the NOR2s, the AOI21, the XOR2 and the buffer, with the flip-flops' clock and scan enable, on its tie-low cell. No spare output toggles, the flip-flops are never clocked, and with their scan enable low they join no chain. Every output is left open. The gates and tie cells are marked dont_touch, so that no repair resizes or removes them, while the flip-flops are left free of it, because the tree builder stops on a dont_touch register. Spare cells are named ``spare_N_CELL`` and their tie nets ``spare_N_hi`` and ``spare_N_lo``.

Every standard cell of a level's logic must lie within 30 um (Manhattan) of a cluster in the partition and within 40 um at the top, with about 1% of the level's standard cells in the clusters. The clusters are placed after global placement, once the logic has been legalised, on sites taken from a lattice of squares turned by 45 degrees, whose covering radius is its pitch. Each site is moved onto the nearest logic cell, and sites are taken in the order of the cells they reach until every logic cell lies within the covering radius. The partition's lattice and radius are 26 um, which leaves 4 um for the cells that the tree and hold repair add later. The top's logic stands in strips along the edges, the spine and the channels, none of them wider than 20 um, so its sites come from a lattice of 8 um and its covering radius is 34 um. A cluster there reaches about 60 um of strip, and the strips run about 3.2 mm in all, so the top needs more clusters than 1% of its cells would give.

Budgets
-------

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_core`` limit is 600 ps of insertion from the corner pin and 100 ps of skew over every register of both levels. The top's trunk, H-tree and column muxes take at most 360 ps to a partition clock pin and the partition's own tree at most 210 ps, which leaves 30 ps. The trunk's share was 330 ps until run r19. The router draws the trunk at the default width, on which repeaters 100 um apart are the fastest (34 ps per 100 um at SS, ``scripts/trunk_stage.py``), and the farthest pin lies about 650 um of channel from the corner pin, so the wire alone takes about 225 ps; with the pin's buffer and the column mux the pins are reached in 339 to 345 ps at SS in r19. The partition's tree takes 188 ps, so the budget moves 30 ps from the partition to the trunk. Skew is shared as 35 ps inside a partition and 25 ps between the eight partition clock pins, with the top's own registers aligned to the partitions' mean. About 350 ps of clock path is not shared between two registers, and 5% OCV on it spreads arrivals by about 35 ps, which the remaining 40 ps covers.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered on both sides of the boundary, so a path across it runs from one register to the other through the partition's pin. The period is split in half: the partition's constraints give every input and output a delay of half the period (471.5 ps) from the mean clock arrival, and the top's spine registers sit beside the partition's pins so that their half holds mostly wire. ``scan_out`` gets a quarter of the shift period, because the lockup latch at each chain's end opens on the falling edge.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times each workload. Static drop scales with current, so the drop at the workload's own power must stay within 2.4%, shared as 0.4% inside a partition and 2.0% at the top.

Shift stagger
~~~~~~~~~~~~~

A delay step is 30 pairs of an ``HB4xp67`` delay cell and an ``INVx1`` inverter. A delay cell's falling edge is about a quarter slower than its rising edge at SS, so the earlier step of 40 delay cells alone delayed the shift clock's falling edge by about 0.9 ns more than its rising edge, and in run r21 the timed simulation found group 1's last falling edge after a shift inside the quiet period at SS. With an inverter after each cell, every edge crosses half the cells rising and half falling, so both edges take the same delay. The pair count is even to keep the polarity. It was estimated from the kit's tables at the routed loads of the 40-cell step. The routed groups' offsets in flat timing of run r22, with the 10 ns shift period, are:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Group 0
     - Group 1
     - Group 2
     - Group 3
   * - FF
     - 0
     - 1.65 ns
     - 5.04 ns
     - 6.64 ns
   * - TT
     - 0
     - 2.34 ns
     - 5.05 ns
     - 7.32 ns
   * - SS
     - 0
     - 3.59 ns
     - 5.06 ns
     - 8.55 ns

Every step lies between an eighth (1.25 ns) and three eighths (3.75 ns) of the period, so no two groups coincide and group 3 stays inside the period. The timed simulation, which takes the slow corner's maximum delays from the SDF, reads group 1's step at SS as 3.671 ns, 0.08 ns under three eighths. The step at TT is 0.16 ns short of the quarter period, the nearest that the slow corner's bound allows. The rule is kept by each group's mean offset and by the timed simulation's edges, rising and falling.

The routed offsets of the current layout are given in the run records and checked by the stagger check at SS, TT and FF.