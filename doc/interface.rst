Interface
=========

This page lists every port of ``ammonite_mcc`` and ``mcc_part``, the register map, and the outcome wherever two requests can meet on one address or resource. Cycle counts are in ``clk_core`` cycles unless a row says otherwise. An edge is a rising edge of the named clock.

Top-level ports
---------------

Every functional input is captured in a register at the pin, and every functional output leaves a register, except ``tdo``, which leaves a register clocked on the falling edge of ``tck`` as IEEE 1149.1 requires. ``in_ready`` and ``coef_valid`` also pass a reset gate after their register, and ``coef_ready`` is taken only by the registers of the coefficient output stage beside its pins.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 943 ps in function, 10 ns in shift and capture
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - Ingress beat valid
   * - ``in_first``
     - in
     - 1
     - ``clk_core``
     - Marks beat 0 of a pilot symbol
   * - ``in_data``
     - in
     - 512
     - ``clk_core``
     - 16 samples; lane ``j`` is bits ``32j+31:32j``, I in the low half, both signed
   * - ``in_ready``
     - out
     - 1
     - ``clk_core``
     - A beat transfers on an edge where ``in_valid`` and ``in_ready`` are both high. Falls as soon as ``rst_n`` falls, through a gate behind its register that the synchronized core reset drives, and stays low until the core has left reset
   * - ``coef_valid``
     - out
     - 1
     - ``clk_core``
     - Coefficient beat valid. Falls as soon as ``rst_n`` falls, through a gate behind its register as ``in_ready`` does
   * - ``coef_ready``
     - in
     - 1
     - ``clk_core``
     - Coefficient sink ready
   * - ``coef_data``
     - out
     - 128
     - ``clk_core``
     - Four coefficients; lane ``i`` is bits ``32i+31:32i``, I in the low half, Q1.14
   * - ``coef_last``
     - out
     - 1
     - ``clk_core``
     - High with the last beat of a coefficient stream
   * - ``pilot_strobe``
     - out
     - 1
     - ``clk_core``
     - One-cycle pulse: transmit the next pilot symbol
   * - ``pilot_hadamard``
     - out
     - 1
     - ``clk_core``
     - Mode of the symbol, valid with ``pilot_strobe`` and held until the next strobe
   * - ``pilot_index``
     - out
     - 6
     - ``clk_core``
     - Symbol number, valid with ``pilot_strobe`` and held until the next strobe: the antenna in single-antenna mode, ``{group, chip}`` in Hadamard mode
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - High with ``apb_pready`` for an address outside the map
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - Changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low, low at power-up; ``tms`` is held high while it rises, so that the TAP stays in Test-Logic-Reset
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, held low in function
   * - ``scan_in``
     - in
     - 32
     - shift clock of its group
     - Chip chain ``8g+c`` belongs to group ``g``
   * - ``scan_out``
     - out
     - 32
     - shift clock of its group
     - As ``scan_in``

Ingress beats
~~~~~~~~~~~~~

A pilot symbol is 128 beats. Beat ``b`` carries receive chain ``b/2``, and its lane ``j`` carries calibration subcarrier ``16*(b%2)+j``. ``in_first`` is high on beat 0 only. The beat counter restarts at every ``in_first``; a beat that would be number 128 or more without a new ``in_first`` is discarded.

Coefficient stream
~~~~~~~~~~~~~~~~~~

A stream is ``PRB_COUNT * 16`` beats, PRB-major and chain-minor. Beat ``16n+m`` carries the coefficients of chains ``4m`` to ``4m+3`` for PRB ``n``, chain ``4m+i`` in lane ``i``. ``coef_valid`` stays high until the beat is taken, and ``coef_data`` and ``coef_last`` are stable meanwhile.

Pilot schedule
~~~~~~~~~~~~~~

A measurement issues 64 strobes, ``STROBE_INTERVAL`` cycles apart. Symbol ``k`` is antenna ``k`` in single-antenna mode. In Hadamard mode it is group ``k/8`` with chip ``k%8``, and antenna ``a`` of that group transmits with sign ``(-1)^popcount(pos(a) & chip)``, where ``pos(a)`` is the rank of ``a`` among the group's members in ascending order. The transmit path is expected to hold the same group table.

Partition ports
---------------

``mcc_part`` has the same ports in all eight copies. Every input is captured in a register at the pin, and every output leaves a register. Inputs are sampled on the rising edge of ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_core``
     - in
     - 1
     - Partition clock, from its column's clock mux
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized by the top. The registers behind the port register take it two edges later
   * - ``test_mode``
     - in
     - 1
     - High in shift and capture; holds every memory idle
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also forces the memory enables low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains, tied off in the RTL and stitched after placement
   * - ``smp_valid``
     - in
     - 1
     - Sample beat valid
   * - ``smp_first``
     - in
     - 1
     - First beat of a symbol; ``ctx_*`` is sampled with it
   * - ``smp_chain``
     - in
     - 6
     - Receive chain of the beat
   * - ``smp_half``
     - in
     - 1
     - Beat half (``b%2``)
   * - ``smp_data``
     - in
     - 64
     - Lane ``p`` in bits 31:0 and lane ``p+8`` in bits 63:32 of the ingress beat
   * - ``smp_ready``
     - out
     - 1
     - High while the FIFO has room for every beat that can still be in flight
   * - ``ctx_tx_mask``
     - in
     - 64
     - Bit ``a`` set if antenna ``a`` transmits in the symbol
   * - ``ctx_sign_mask``
     - in
     - 64
     - Bit ``a`` set if antenna ``a`` transmits with sign -1
   * - ``ctl_clear``
     - in
     - 1
     - One-cycle pulse: empty every accumulator and clear the overflow flag
   * - ``ctl_solve``
     - in
     - 1
     - One-cycle pulse: start the solver with ``ctl_iterations`` and ``ctl_shift``
   * - ``ctl_iterations``
     - in
     - 4
     - Solver iterations, 0 to 15
   * - ``ctl_shift``
     - in
     - 5
     - Right shift from the 32-bit sums to the solver's 16-bit inputs
   * - ``sts_idle``
     - out
     - 1
     - FIFO, decoder, crossbar, queues and read-modify-write stages all empty
   * - ``sts_solving``
     - out
     - 1
     - Solver running; high from the edge after ``ctl_solve`` is sampled until its last write
   * - ``sts_overflow``
     - out
     - 1
     - An accumulator saturated since the last ``ctl_clear``
   * - ``rd_req``
     - in
     - 1
     - Read request, taken on an edge where ``rd_ready`` is high
   * - ``rd_sel``
     - in
     - 1
     - 0 reads pair spectra, 1 reads solver results
   * - ``rd_addr``
     - in
     - 10
     - Spectra: ``{bank[2:0], word[6:0]}``. Results: ``{2'b00, word[7:0]}``
   * - ``rd_ready``
     - out
     - 1
     - Low while the solver runs, during BIST and in reset
   * - ``rd_valid``
     - out
     - 1
     - High for one cycle, 4 cycles after a cycle in which ``rd_req`` and ``rd_ready`` are both high
   * - ``rd_data``
     - out
     - 64
     - The word read, valid with ``rd_valid``
   * - ``bist_start``
     - in
     - 1
     - A rising level starts March C- over the partition's 9 macros
   * - ``bist_done``
     - out
     - 1
     - High from the end of the test until ``bist_start`` falls
   * - ``bist_fail``
     - out
     - 1
     - A read mismatched; held until the next start

Memory words
~~~~~~~~~~~~

Partition ``p`` owns calibration subcarriers ``p+8q`` for ``q`` = 0 to 3, where ``q = 2*half + s`` and ``s`` is the sample within the partition's beat (0 for lane ``p``, 1 for lane ``p+8``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Memory
     - Address
     - Word
   * - Bank ``4s+d``
     - ``{half, chain}``
     - Sum for the pair whose receiver is ``chain`` and whose transmitter is its neighbour in direction ``d`` (0 north, 1 east, 2 south, 3 west), at subcarrier ``q``. I in bits 31:0, Q in bits 63:32, both signed.
   * - Result memory
     - ``{q[1:0], chain}``
     - ``t_I`` bits 15:0, ``t_Q`` bits 31:16, ``r_I`` bits 47:32, ``r_Q`` bits 63:48, Q1.14

Chain ``a`` sits at row ``a/8`` and column ``a%8`` of the array. North is row - 1, east column + 1, south row + 1 and west column - 1.

Registers
---------

The register file is on ``pclk``, at the byte addresses below. An address outside the map returns ``apb_pslverr`` with read data 0, and a write to it changes nothing. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D430100
     - Block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``START``, write 1 to request a run, reads 0. [1] ``MODE``, 0 single-antenna, 1 Hadamard
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``MEASURING``, [2] ``SOLVING``, [3] ``STREAMING``, [4] ``START_PENDING``, [5] ``HOLDOFF``, [8] ``ERR_TABLE``, [9] ``ERR_PRB``, [10] ``OVERFLOW``, [31:16] ``RUN_COUNT``
   * - 0x00C
     - ``SOLVER``
     - RW
     - 0x00000002
     - [3:0] ``ITERATIONS``, [12:8] ``SHIFT``
   * - 0x010
     - ``PRB_COUNT``
     - RW
     - 273
     - [8:0] number of PRBs in the coefficient stream
   * - 0x014
     - ``STROBE_INTERVAL``
     - RW
     - 128
     - [15:0] cycles between pilot strobes. A value below 128 is taken as 128 and reads back as written
   * - 0x018
     - ``HOLDOFF``
     - RW
     - 1024
     - [15:0] cycles from the rise of ``rst_n`` before the first pilot strobe, which leaves ``HOLDOFF`` + 6 cycles after it at the earliest. A new value, also one restored by ``presetn``, applies at once, and a value above the cycles already counted brings the hold-off back
   * - 0x01C
     - ``RB_ADDR``
     - RW
     - 0
     - [7:0] word, [10:8] bank, [11] ``SEL`` (0 spectra, 1 results), [14:12] partition. A write starts a readback. A spectra read ignores word bit 7, and a result read ignores the bank field
   * - 0x020
     - ``RB_STATUS``
     - RO
     - 0
     - [0] ``DONE``, the data registers hold the word of the last ``RB_ADDR`` write. [1] ``PENDING``
   * - 0x024
     - ``RB_DATA_LO``
     - RO
     - 0
     - Bits 31:0 of the word read back
   * - 0x028
     - ``RB_DATA_HI``
     - RO
     - 0
     - Bits 63:32 of the word read back
   * - 0x040 + 4k
     - ``GROUP[k]``, k = 0 to 7
     - RW
     - see below
     - [4j+2:4j] group of antenna ``8k+j``
   * - 0x080 + 4k
     - ``PRB_POS[k]``, k = 0 to 31
     - RW
     - ``8k+4``
     - [8:0] PRB position of calibration subcarrier ``k``

The reset group table puts antenna ``a`` (row ``y``, column ``x``) in group ``(x + 3y) mod 8``. Every group then has eight members and no two neighbours share a group.

``STATUS.BUSY`` is high while a run measures, solves or streams, or a start is pending. ``HOLDOFF`` is high until the hold-off has passed. ``ERR_TABLE`` and ``ERR_PRB`` describe the last start request, and ``OVERFLOW`` the last measurement. ``RUN_COUNT`` counts finished streams and wraps. The status fields are core state, cleared by ``rst_n`` and kept through ``presetn``. Since ``PRB_POS`` must increase strictly below ``PRB_COUNT``, a legal start needs ``PRB_COUNT`` of 32 or more.

Register writes and reads
~~~~~~~~~~~~~~~~~~~~~~~~~

A write completes (``apb_pready`` high) once ``clk_core`` has taken the new value, so a status read after it reflects the write. A read returns the pclk copy of a configuration register with two wait states, and ``STATUS`` and ``RB_*`` from a snapshot of the core taken after the read began. While ``rst_n`` holds the core in reset, writes and status reads wait, and a configuration read still ends after two wait states.

Runs
----

A run is a measurement, a solve and a coefficient stream, strictly in that order. Writing ``CTRL.START`` requests a run.

#. If no run is active, the run begins at once, and its first strobe leaves within 64 cycles of the end of the ``START`` write, unless it waits for the hold-off. Otherwise the request is held (``START_PENDING``) and the run begins with the first configuration transfer after the active run's ``coef_last`` has transferred. Its first strobe then leaves within 150 cycles of the edge at which ``coef_last`` transferred, unless it waits for the hold-off or for the end of a ``presetn``. Further start requests while one is pending are merged into it.
#. When a run begins, the configuration (``MODE``, the group table, ``SOLVER``, ``PRB_COUNT``, ``PRB_POS``, ``STROBE_INTERVAL``) is copied from that transfer. The run uses only that copy, so later writes apply to the next run.
#. The copy is checked. In Hadamard mode every group must have exactly eight members and no group may hold two neighbours, or ``ERR_TABLE`` is set. ``PRB_POS`` must increase strictly and stay below ``PRB_COUNT``, and ``PRB_COUNT`` must be at least 1, or ``ERR_PRB`` is set. The check takes 66 cycles, during which ``STATUS`` shows ``MEASURING``. A run with either error ends at once, with no strobe and no stream. A good start clears both bits.
#. The partitions are cleared and 64 pilot strobes are issued. The first waits until the hold-off after a core reset has passed.
#. Incoming symbols are numbered in order of arrival from the first strobe on. A beat outside a measurement, a symbol whose ``in_first`` beat arrives before the first strobe, and a 65th symbol are accepted and discarded. An ``in_first`` beat that transfers at the ``clk_core`` edge at which ``pilot_strobe`` rises for the first strobe is counted as symbol 0, and one that transfers at any earlier edge is discarded.
#. The measurement ends once the 64th strobe has been issued, 8 cycles after the last beat of symbol 63 enters the partitions, and every partition reports ``sts_idle``. The solvers then start, and when all have finished the coefficient stream is sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Readback of pair spectra against accumulation at a bank's read port
     - The readback takes the port, and the bank's queue waits one cycle. The word returned is the one in memory at the read, without updates still in the read-modify-write pipeline, so the order between a readback and an update of the same word is free.
   * - Readback of spectra or results against the solver
     - ``rd_ready`` is low while the solver runs, so a readback waits until the solve has finished. A readback already taken completes before the solver's first access.
   * - Top reads of results against the solver
     - The coefficient stream begins only after every solver has finished, so they never meet.
   * - Host readback against the coefficient stream at a partition's read port
     - The stream's reads go first. A host readback is issued in a cycle that the stream leaves free, so it may wait but never changes the stream. It waits only for a cycle in which the stream does not read that partition, so during a stream it completes within a few cycles of its time at idle.
   * - BIST against function
     - BIST begins at once, or when the solver finishes if it is running, and then holds every memory port of the partition. Accumulation and readback wait until it ends. It leaves every word zero and every accumulator empty, so spectra and results of an interrupted run are lost, and that run still completes.
   * - ``ctl_solve`` during BIST
     - The solve waits until BIST ends and then starts. ``sts_solving`` is high from the edge after the request, and ``rd_ready`` stays low throughout.
   * - BIST against the overflow flag
     - BIST leaves ``sts_overflow`` as it was. It clears the valid bits but not the flag, which only ``ctl_clear`` clears.
   * - APB write to ``GROUP`` during a measurement
     - No effect on the measurement, which uses its copy.
   * - Start request while measuring, solving or streaming
     - Held until ``coef_last`` has transferred, then the run begins with the configuration of that moment.
   * - ``RB_ADDR`` write while a readback is pending
     - The write waits (``apb_pready`` low) until the pending readback has completed.
