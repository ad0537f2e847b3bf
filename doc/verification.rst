Verification
============

The top bench drives ``ammonite_mcc`` through its ports alone, from a reference model's vectors, and checks every outcome against the specification. Each bench run is one entry of the design's plusargs list, and you run them all with ``make bench``. A run takes one test, or several joined by commas, which run in turn from one power-up. A run passes when its last line is ``BENCH PASS``. A wrong outcome prints ``BENCH FAIL`` with the message given in the tables below and ends the run.

Some checks watch every run. Outside test mode, every falling edge of ``rst_n`` must take ``in_ready`` and ``coef_valid`` low at once, and they and ``pilot_strobe`` must stay low on every later ``clk_core`` edge of the reset. Every APB transfer that needs the core (a write to a writable register, or a read of ``STATUS`` or ``RB_*``) fails if ``apb_pready`` rises while ``rst_n`` has been low since the transfer began.

Resets
------

The rows below trace the reset tests that the requirements ask for, against the section Resets of the specification and the section Where requests meet of the interface description. Each reset is held for exactly its minimum length (16 ``clk_core`` cycles, 40 ns for ``presetn`` and ``trst_n``) unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 38 16 28

   * - Requirement
     - What is checked
     - Run
     - Message
   * - ``rst_n`` alone in mid-traffic, ingress
     - ``rst_n`` for 16 to 24 cycles after strobe 6, with a symbol in flight. The ports close, the run is abandoned with ``RUN_COUNT`` 0, a stray symbol sent across the reset is taken and discarded, and the next run matches the model.
     - ``+test=resets``
     - ``in_ready %b and coef_valid %b just after rst_n fell``, ``in_ready not low during core reset``, ``STATUS %08h after core reset, expected no run and RUN_COUNT 0``, ``the stray symbol was not taken after the core reset``
   * - ``rst_n`` alone in mid-traffic, between a strobe and its symbol
     - The symbol of the abandoned strobe arrives during the hold-off and is discarded, and the next run matches the model.
     - ``+test=stray_symbol``
     - ``STATUS %08h lacks HOLDOFF after core reset``, ``only %0d stray symbols were taken``
   * - ``rst_n`` alone in mid-traffic, coefficient stream, at its minimum length
     - ``rst_n`` at beat 256 of a 512-beat stream. ``coef_valid`` falls at once, no beat transfers in or after the reset, ``STATUS`` shows no run, ``RUN_COUNT`` 0 and ``HOLDOFF``, and a spectra word that held data reads zero, because every valid bit is cleared.
     - ``+test=reset_all +verilator+rand+reset+2``
     - ``coefficient beat outside an expected stream``, ``STATUS %08h after rst_n in the stream, expected no run, RUN_COUNT 0 and HOLDOFF``, ``after rst_n in the stream: readback of ... gave ..., expected 0``
   * - ``presetn`` alone in mid-traffic, at its minimum length
     - ``presetn`` in the third cycle of a ``SOLVER`` write during a measurement. The transfer is abandoned, every register reads its reset value (the case has written ``SOLVER``, ``PRB_COUNT``, ``HOLDOFF`` and every ``PRB_POS``), and the run continues with its copy and matches the model.
     - ``+test=resets``
     - ``presetn did not fall inside the transfer``, ``after presetn: read 0x%03h gave %08h, expected %08h``, ``the run did not continue through presetn``
   * - ``presetn`` alone, pending readback
     - ``presetn`` withdraws a readback held back by the solve, and only the last ``RB_ADDR`` write is answered.
     - ``+test=readback_stall``
     - ``readback after presetn gave %h, expected %h``
   * - ``trst_n`` alone in mid-traffic, at its minimum length
     - ``trst_n`` in the 14th bit of an ``IDCODE`` shift during a measurement, which the run does not notice.
     - ``+test=resets``
     - ``trst_n did not fall inside the shift``, ``first access after trst_n: IDCODE read %08h``
   * - ``trst_n`` alone, test mode and a running BIST
     - With ``tck`` stopped, ``trst_n`` ends test mode, so a held APB read completes. During March C-, ``trst_n`` clears the start bit at once and the test still runs to its end. A readback issued after it waits for the whole march, and the done and fail bits then arrive as planted.
     - ``+test=tap +mem_fault0=...``
     - ``ID read after test mode ended gave %08h``, ``MBIST register captured %05h after trst_n, expected start and done clear``, ``a readback issued after trst_n ended %0d cycles into MBIST, before March C- could end``
   * - An access in the first cycle after ``rst_n`` ends
     - An ingress beat is offered in the first ``clk_core`` cycle after the reset and an APB write starts at the first ``pclk`` edge. The beat waits for ``in_ready`` and is taken, and the write completes.
     - ``+test=resets``
     - ``no ingress beat was offered in the first cycle after the core reset``, ``the stray symbol was not taken after the core reset``
   * - An access in the first cycle after ``presetn`` ends
     - A ``SOLVER`` read starts at the first ``pclk`` edge after the release and returns the reset value.
     - ``+test=resets``
     - ``first access after presetn: read 0x00c gave %08h, expected 00000002``
   * - An access in the first cycle after ``trst_n`` ends
     - The first ``tck`` edge after the release leaves Test-Logic-Reset, and an ``IDCODE`` shift follows at once.
     - ``+test=resets``, ``+test=tap``
     - ``first access after trst_n: IDCODE read %08h``, ``after trst_n: IDCODE read %08h``
   * - All resets together at their minimum lengths, from a random start state
     - Verilator fills every register, memory and bench variable at random (``+verilator+rand+reset+2``), and a bench word that is never assigned must not read zero. The three resets fall together before the first clock edge. ``in_ready``, ``coef_valid`` and ``tdo`` are low at once, and an ID read offered during ``presetn`` gets no ``apb_pready``. After the release ``IDCODE``, every register's reset value and an idle ``STATUS`` are read, and the readback words and first 256 stream beats of a run started afterwards match the model.
     - ``+test=reset_all +verilator+rand+reset+2``
     - ``the start state is all zeros, not random``, ``in_ready %b, coef_valid %b, tdo %b as the resets fell from the start state``, ``apb_pready high during presetn from the start state``, ``after all resets: ...``
   * - No port accepts a transfer while ``rst_n`` holds the core in reset
     - A ``HOLDOFF`` write started during a 1 us core reset completes only after the reset.
     - ``+test=tap``
     - ``APB write of 0x018 ended while rst_n held the core in reset``, ``a HOLDOFF write ended during a core reset``
   * - ``rst_n`` in each cycle of a ``pclk`` to ``clk_core`` transfer
     - A ``START`` write spans two round trips of the handshake, and the core acknowledges the ``START`` in the second. ``rst_n`` falls in each ``clk_core`` cycle of that round trip and of the six ``pclk`` cycles after the write's end. Each point is classed by the measured times of the reset's fall and of the write's end. A reset that falls before the end must give exactly one run, one that falls less than five ``pclk`` cycles after the end at most one, and a later one none. Runs are counted 160 ``clk_core`` cycles after the later of the reset and the write, as pilot strobe 0 (with a hold-off of zero) plus ``START_PENDING`` in a ``STATUS`` read. A ``START`` cut in the first cycle of its write starts the run of the row on the coefficient stream.
     - ``+test=reset_all +verilator+rand+reset+2``
     - ``%0d runs started after rst_n fell %0.3f ns %s the end of a START write, expected %s``
   * - ``rst_n`` in a ``clk_core`` to ``pclk`` status return
     - ``rst_n`` falls in every seventh ``clk_core`` cycle of a ``STATUS`` read, which waits for the reset and shows no run.
     - ``+test=reset_all +verilator+rand+reset+2``
     - ``STATUS %08h read across a core reset``
   * - ``presetn`` in each cycle of a ``pclk`` to ``clk_core`` transfer and back
     - ``presetn`` falls in each ``pclk`` cycle of a ``SOLVER`` write and of a ``STATUS`` read. The next write lands, ``SOLVER`` reads back, and ``STATUS`` shows no run.
     - ``+test=reset_all +verilator+rand+reset+2``
     - ``presetn at clk_core cycle %0d of a write: ...``, ``presetn at clk_core cycle %0d of a read: ...``
   * - ``rst_n`` in each cycle of the ``tck`` to ``clk_core`` MBIST start
     - After Update-DR sets the start bit, ``rst_n`` falls in each of the 10 ``clk_core`` cycles that the start level takes to reach the partitions after the previous reset. Only the test after the last reset runs, and it runs once, to its end, with the planted fail bits.
     - ``+test=tap +mem_fault0=...``
     - ``MBIST done bits %02h %0.0f ns after the start, too soon for March C-``, ``MBIST fail bits %02h, expected %02h from the planted faults``
   * - ``trst_n`` in the ``tck`` to ``clk_core`` MBIST start
     - ``trst_n`` after Update-DR and before the next ``clk_core`` edge withdraws the start, so a readback is not held back by a test. ``trst_n`` once the start has arrived leaves the test running (row above).
     - ``+test=tap +mem_fault0=...``
     - ``a readback after the withdrawn start took %0d cycles, so MBIST ran``
   * - ``rst_n`` in the ``clk_core`` to ``tck`` done and fail return
     - ``rst_n`` held across a capture of the MBIST register, which reads zero.
     - ``+test=tap``
     - ``MBIST register captured %05h during a core reset``

Other requirements
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 38 16 28

   * - Requirement
     - What is checked
     - Run
     - Message
   * - Sustained ingress at one symbol per 128 cycles
     - 64 symbols with no gap, timed from the first to the last beat, and the coefficient stream against the model.
     - ``+test=sustained``
     - ``FIGURE symbol_cycles``, ``coefficient stream differs from the model``
   * - Readback against accumulation and the solver
     - Spectra readbacks during the burst and result readbacks issued in the solve, which wait for its end.
     - ``+test=readback_stall``, ``+test=solve_readback``
     - ``no readback fell inside the burst``, ``readback returned while STATUS %08h shows SOLVING``
   * - Start requests while a run is active
     - A second ``START`` during the first stream is held as ``START_PENDING`` and a third merges into it.
     - ``+test=back_to_back``
     - ``STATUS %08h lacks START_PENDING``
   * - Bank queues and the sample FIFO while MBIST holds the banks
     - After the model's run, a legal table puts antennas 1, 3, 5, 7, 8, 10, 14 and 36 in group 0, and the front end sends a pattern in which every slot of a beat carries the same sample, different for each beat and symbol. MBIST starts as a symbol of group 0 reaches the port, which is timed from the ``clk_core`` edge that takes the start. For symbol 0 the hold meets the symbol before any beat is written, so the east and south banks wait with four updates each and beats 7 to 9 are stored in the sample FIFO. For symbol 1 beat 0 is written first, and the east bank alone fills. The port must take exactly 10 and 11 beats before ``in_ready`` falls. Word 8 of bank 1 after symbol 0, and word 9 after symbol 1, must hold the one update of their beat, with either sign, in every partition, and each held symbol must be taken within 4000 cycles of the test's end.
     - ``+test=mbist``
     - ``symbol %0d met the hold with %0d beats written, expected %0d``, ``symbol %0d was not taken within %0d cycles after MBIST``, ``symbol %0d held in MBIST: partition %0d bank 1 word %0d read %h, expected %h or %h``
   * - Shift clock of every column
     - Four capture pulses in core reset take ``in_ready`` low and reset every partition, and ``rst_n`` rises before the shift. Only the column shift clocks can then take the partitions out of reset, so ``in_ready`` must be high after the 3000 shift pulses. Where ``scan_out`` moves, the chains are stitched and ``in_ready`` holds scan data, and the run notes that it skips the check.
     - ``+test=shift``
     - ``in_ready stayed high through four capture pulses in core reset``, ``in_ready low after the shift, so some column's partitions missed their shift clock and stayed in reset``
   * - Instruction capture of IEEE 1149.1
     - Every instruction load shifts out the value captured in Capture-IR, whose two least significant bits must be 01.
     - ``+test=tap`` and every run that loads an instruction
     - ``instruction register captured %b, expected xx01``
   * - Host readback against the coefficient stream
     - The sustained case's coefficients are streamed at 96 PRBs with calibration point ``k`` at PRB ``3k+1``, so the stream reads the same two partitions for three PRBs at a time. The bench interpolates the expected stream itself, once its interpolation has given the case's own stream. Readbacks at idle are timed first. From beat 20 of the stream on, a result word and a spectra word of a partition that the stream is reading, and of one that it is not, must each show ``DONE`` within the idle time plus 64 cycles. A second ``RB_ADDR`` write behind a pending one must end within that time too. Every stream beat must match, and every word must equal the same word read at idle after the run.
     - ``+test=readback_stall,readback_stream``
     - ``... was not done %0d cycles after the RB_ADDR write, and RB_STATUS showed DONE after %0d cycles``, ``an RB_ADDR write behind a pending readback held apb_pready low for %0d cycles``, ``coefficient stream differs from the model``
   * - A symbol whose ``in_first`` beat comes before the first strobe
     - A first pass finds the ``clk_core`` edge E at which ``pilot_strobe`` rises for the first strobe after a 16-cycle core reset, with ``HOLDOFF`` 600 in single-antenna mode. Each later pass repeats the reset and sends a symbol whose ``in_first`` beat transfers at edge E-2, E-1 or E, with the run's 64 symbols back to back behind it. A symbol before E must be discarded, and the one at E is symbol 0. The pass at E-1 checks every readback word and the whole stream against the model, and the other two passes the first two words that are final after symbol 31.
     - ``+test=stray_symbol,early_symbol``
     - ``during the measurement: readback of ... gave ..., expected ...``, ``coefficient stream differs from the model``, ``the first pilot strobe rose %0d edges after the release, and %0d in the first pass``
   * - Updates of the TAP on the falling edge of ``tck``
     - The MBIST start bit is shifted in with ``trst_n`` 8 ns and 18 ns after the falling edge in Update-DR, and once with ``tck`` stopped low after that edge. Each time a readback must wait for March C-, so it ends 2,560 cycles or more after the edge. SCAN is shifted in with ``tck`` stopped low after the falling edge in Update-IR, and with ``clk_core`` stopped ``rst_n`` must then leave ``in_ready`` high, as test mode gives. Test-Logic-Reset reached through TMS must clear the start and done bits and end test mode.
     - ``+test=mbist,tap_update``
     - ``a readback after trst_n ended %0d cycles after the falling edge in Update-DR, before March C- could end, so no test ran``, ``rst_n took in_ready low with tck stopped after the falling edge in Update-IR, so SCAN's test mode was not applied there``, ``MBIST register captured %05h after Test-Logic-Reset through TMS, expected start and done clear``

Open items
----------

The ``START`` sweep passes since the ``START`` level is held for one transfer after the core's acknowledge. A write whose acknowledge has reached the pclk side before ``rst_n`` falls still ends while ``rst_n`` is low, in up to the last 16 ``clk_core`` cycles of the write, because its response is already on its way. The sweep does not flag this, and the specification's rule that writes wait for the core covers only writes whose acknowledge is still to come.

No port traffic can set ``STATUS.OVERFLOW``, so its set and clear are not checked. Every run clears the banks' valid bits before its first symbol, and a word takes at most one update a symbol, so it sums at most 64 samples of at most 2\ :sup:`15` in each component, far below the saturation at 2\ :sup:`31`.

These reset cases have no bench check yet:

* ``presetn`` in each cycle of a ``START`` write or an ``RB_ADDR`` write, where no start or readback may be issued twice.
* ``rst_n`` in each ``tck`` cycle of the done and fail return. Every offset needs its own complete March C- of 2560 cycles, which the sign-off time for the bench does not allow.
* ``trst_n`` in the second and later ``clk_core`` cycles of the MBIST start. Each needs a complete March C- too. The start is past the first synchronizer stage there, and ``trst_n`` does not reach that stage.
* A second ``START`` taken from one write while a run is active and the core is not reset. The sweep reads ``START_PENDING`` only after a reset, which clears a pending start.
