ftdmx interface
===============

This is what the block shows at its ports and registers. A testbench written from it alone must be able to predict every output, or know where the order is free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - ``cnt_data``
     - in
     - 64
     - core_clk
     - west
     - four 16-bit counts, channel ``4j`` in bits 15:0
   * - ``cnt_valid``
     - in
     - 1
     - core_clk
     - west
     - count beat valid
   * - ``cnt_ready``
     - out
     - 1
     - core_clk
     - west
     - count beat ready
   * - ``raw_in_data``
     - in
     - 128
     - core_clk
     - west
     - raw-capture bus from the digitizer
   * - ``raw_in_valid``
     - in
     - 1
     - core_clk
     - west
     - raw-capture valid
   * - ``raw_out_data``
     - out
     - 128
     - core_clk
     - east
     - ``raw_in_data`` two cycles later
   * - ``raw_out_valid``
     - out
     - 1
     - core_clk
     - east
     - ``raw_in_valid`` two cycles later
   * - ``bin_data``
     - out
     - 128
     - core_clk
     - east
     - four output words, channel ``4j`` in bits 31:0
   * - ``bin_valid``
     - out
     - 1
     - core_clk
     - east
     - output beat valid
   * - ``bin_last``
     - out
     - 1
     - core_clk
     - east
     - marks beat 511 of a frame
   * - ``bin_ready``
     - in
     - 1
     - core_clk
     - east
     - output beat ready
   * - ``gate_sweep_start``
     - in
     - 1
     - core_clk
     - north
     - one-cycle pulse at the start of each sweep
   * - ``gate_step``
     - in
     - 1
     - core_clk
     - north
     - one-cycle pulse at the start of steps 1 to N - 1 of a sweep
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - cfg_clk
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data, no prot signals
   * - ``irq``
     - out
     - 1
     - cfg_clk
     - south
     - interrupt, active high level
   * - ``core_clk``, ``cfg_clk``
     - in
     - 1
     - 
     - south
     - clocks
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - 1
     - 
     - south
     - resets, active low, asynchronous at the pins
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - 
     - south
     - scan chains (15 on core_clk, chain 15 on cfg_clk)

Both streams follow the usual valid/ready rules: a beat moves in a cycle where valid and ready are both high, and once valid is high the source holds the beat until it moves. The block never waits for ``cnt_valid`` before raising ``cnt_ready``, and never drops ``bin_valid`` or changes ``bin_data`` or ``bin_last`` before the beat moves.

Count stream
------------

Beat ``4s + j`` of a sweep holds the counts of step ``s`` for channels ``4j`` to ``4j + 3``. The histogrammer sends a step's four beats only after the step has ended, that is after the strobe that starts the next step (or, for a sweep's last step, after the next ``gate_sweep_start`` or in the gate-reset gap).

``cnt_ready`` is:

* low while the core domain is in reset;
* low while a latched frame start waits, from the cycle after its ``gate_sweep_start`` to its start cycle, both included (see Frame start and strobes); a start latched after the current frame's last strobe waits only from that frame's last beat;
* high in every other cycle.

A beat accepted during a frame's accumulation counts for that frame. Every other accepted beat is discarded and counted in DISCARD_COUNT.

Frame start and strobes
-----------------------

The block is disarmed after a core reset, after a cfg reset and after an error. A frame in progress at a cfg reset still finishes. Writing 1 to CONTROL.START arms it and clears ERROR_CAUSE and DISCARD_COUNT. Firmware must restore SWEEP_STEPS, FRAME_SWEEPS and RESCALE_PAGE after a cfg reset before it writes START.

While the block is disarmed, both strobes are ignored and any latched start is cleared. A frame that goes on while the block is disarmed has neither its strobes nor its last beat checked. While it is armed:

* a ``gate_sweep_start`` outside a frame's accumulation, with no start pending, is latched as a pending start;
* a ``gate_step`` outside a frame's accumulation, with no start pending, is ignored;
* a pending start begins its frame in its start cycle, which is the cycle after the latch, or the first cycle with the banks free. Until then the start waits, with ``cnt_ready`` low.

The strobes of a frame count from the cycle after its start is latched, also while the start waits. Each strobe starts step ``m`` (the frame's own start strobe being step 0). The frame's accumulation takes the beats accepted after its start cycle and ends at its ``4 N S``-th beat. So the beats that the histogrammer holds during a wait count for the frame in order, the first one moving in the cycle after the start cycle. For ``1 <= m < N S``, with ``b`` the number of frame beats accepted in cycles before the strobe's cycle:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - ``gate_sweep_start`` with ``m mod N != 0``, or ``gate_step`` with ``m mod N == 0``
     - error STROBE_ORDER
   * - ``b < 4(m - 1)`` or ``b > 4m``, except while the frame is behind (below)
     - error STROBE_TIME
   * - ``gate_step`` after step ``N S - 1`` has started
     - error STROBE_ORDER
   * - ``gate_sweep_start`` after step ``N S - 1`` has started
     - latched as the next frame's start (error DOUBLE_START if one is pending); error STROBE_TIME if ``b < 4(N S - 1)``
   * - frame's last beat accepted before step ``N S - 1`` has started
     - error STROBE_TIME, which aborts the frame

A frame whose start waited past one of its strobes is behind from that strobe until ``b`` first equals 4 times the last step started. While it is behind, its strobes are not timed, because the histogrammer is still sending the beats that it held. Its ``gate_sweep_start`` after step ``N S - 1`` has started is still timed by the table. For example, at 12 cycles a step, a start that waits 25 cycles counts two strobes during the wait, and its 8 held beats move in the 8 cycles after the start cycle, before the next strobe.

A strobe and a beat in the same cycle count the beat as after the strobe. Both strobes high in one cycle count as ``gate_sweep_start``. A ``gate_sweep_start`` with ``m mod N != 0`` while the start waits counts as DOUBLE_START, not STROBE_ORDER. In the start cycle that frame goes on, and before it the pending start is cleared, so the frame never begins. A strobe that breaks both rules sets both bits. An error during accumulation, DOUBLE_START included, aborts the frame: the beats already taken are lost, no output is made, later beats are discarded, the banks are free at once and the frame's rescale page is released. An error after accumulation leaves the frame's transform and output to finish. An error while a start waits clears that start, and the beats held for it are discarded when they move. In every case the block is disarmed, the pending start is cleared, ERROR_CAUSE records the cause and IRQ_STATUS.ERROR is set.

Frame timing
------------

After the frame's last beat the transform starts as soon as the accumulator's writes have landed and no twiddle access is pending. The drift pass follows, and its beats leave on ``bin_*`` in order of drift bin ``d``, then channel group ``j`` (beat ``4d + j``), with ``bin_last`` on beat 511. IRQ_STATUS.FRAME_DONE is set and FRAME_COUNT advances when beat 511 moves.

With ``bin_ready`` high the frame takes the cycle count that the testbench reports (``FIGURE frame_cycles``), from the last accepted count beat to the last output beat; the requirement is about 18,800/L cycles. When ``bin_ready`` is low the drift pass stalls. The banks are free once the drift pass has issued its last bank read, 15 cycles before the beat with ``bin_last`` moves when the host does not stall. A start latched before then waits, with ``cnt_ready`` low, so that the next frame's first sweep cannot overwrite spectrum values not yet read. Its strobes count while it waits. The integration notes give the stall that the host may take in a frame before the next frame's start is delayed.

Output words
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:26
     - block exponent ``E`` of the channel (0 to 33)
   * - 25:0
     - interpolated power, ``min((I + 4) >> 3, 2^26 - 1)``

The absolute power is ``word[25:0] x 2^(3 + 2E)`` in units of squared counts. The arithmetic is given in the specification, section Drift pass.

Raw feedthrough
---------------

``raw_out_data`` and ``raw_out_valid`` equal ``raw_in_data`` and ``raw_in_valid`` from exactly two ``core_clk`` cycles earlier, in every cycle, during either reset too. The two register stages have no reset, no clock gate and no logic, so the outputs are unknown until two cycles after the inputs are first driven.

Registers
---------

Registers and tables sit on the AXI4-Lite slave in the ``cfg_clk`` domain. Offsets are byte addresses, and address bits 1:0 are ignored. A register write merges its strobed bytes into the stored word. The SWEEP_STEPS clamp and the FRAME_SWEEPS rule for 0 apply to the merged word. A table write uses the byte strobes as the SRAM's byte mask.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46444D58
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - LANES
     - 3:0 LANES (4 or 2)
   * - 0x008
     - CONTROL
     - WO
     - 0
     - 0 START (write 1 to arm); reads 0
   * - 0x00C
     - STATUS
     - RO
     - 0x20 in core reset, else 0
     - 0 ARMED, 1 START_PENDING, 2 ACCUMULATING, 3 TRANSFORM (twiddle accesses are refused), 4 DRIFT (from the transform's last read to the drift pass's last bank read), 5 CORE_RESET, 6 ERROR (ERROR_CAUSE is not 0)
   * - 0x010
     - ERROR_CAUSE
     - RO
     - 0
     - 0 STROBE_ORDER, 1 STROBE_TIME, 2 DOUBLE_START (sticky, cleared by START and by a core reset)
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 FRAME_DONE, 1 ERROR
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - 1:0, as IRQ_STATUS
   * - 0x01C
     - SWEEP_STEPS
     - RW
     - 256
     - 8:0 N; the written 32-bit word is clamped, so a value below 16 stores 16 and one above 256 (0x200, say) stores 256
   * - 0x020
     - FRAME_SWEEPS
     - RW
     - 1
     - 15:0 S; bits 31:16 are ignored and a value of 0 in bits 15:0 stores 1
   * - 0x024
     - RESCALE_PAGE
     - RW
     - 0
     - 0 page used by the next frame
   * - 0x028
     - FRAME_COUNT
     - RO
     - 0
     - 15:0 frames output since the core reset, wrapping
   * - 0x02C
     - DISCARD_COUNT
     - RO
     - 0
     - 15:0 beats discarded since the last START or core reset, saturating
   * - 0x400 to 0x7FC
     - TWIDDLE[0..255]
     - RW
     - none
     - twiddle table, one word an entry; a write fills both copies
   * - 0x800 to 0xBFC
     - RESCALE[0..255]
     - RW
     - none
     - rescale table; bits 6:0 k, 23:8 f; the other bits are stored and read back

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. STATUS bits 0 to 4 and 6 read 0 while the core is in reset, and CORE_RESET stays 1 until the combined handshake reset has ended, one or two ``core_clk`` cycles after the core's own reset. A START written while the core is in reset is answered OKAY and has no effect. START arms the core at the second ``core_clk`` edge after the edge that accepts the write. A beat accepted at that edge counts in the cleared DISCARD_COUNT. A table access reaches the core at the first ``core_clk`` edge after the edge that accepts it. The rules of Table accesses are judged there, and from that edge a transform waits for a pending twiddle access. STATUS, ERROR_CAUSE, FRAME_COUNT and DISCARD_COUNT return the core's values of the ``core_clk`` cycle before the accepting edge. IRQ_STATUS takes a frame or error event 4 or 5 ``core_clk`` cycles after it, and ``irq`` follows one ``cfg_clk`` cycle later. CONTROL reads 0 with OKAY. Two frame or error events closer together than one ``cfg_clk`` cycle set their IRQ_STATUS bit once. An access to any other offset, or a write to a read-only register, is answered with SLVERR and has no effect (a read returns 0).

The configuration registers (SWEEP_STEPS, FRAME_SWEEPS, RESCALE_PAGE) are read by the core at frame start. A write in the cycle of a frame start may or may not apply to that frame. The strobes of a start that waits are checked against SWEEP_STEPS and FRAME_SWEEPS as they stand, so firmware must not change those two while STATUS.START_PENDING is set. A write at any other time applies to the next frame, so a page change during a drift pass takes effect at the next frame.

Transactions
~~~~~~~~~~~~

The slave handles one transaction at a time. It chooses from the valids of its first idle cycle: a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, otherwise a read. It raises the chosen readies in the next cycle (``awready`` and ``wready`` together). A request that arrives in that next cycle waits for the following choice. When a read and a write arrive in the same cycle the write goes first, so a read of the same word returns the written value. The response stays valid until the master takes it. A register access is answered in the cycle after it is accepted. A table write, or an access that the core refuses, is answered 4 ``cfg_clk`` cycles after it is accepted, and a table read 6. An access while the core is in reset is answered in the next cycle, like a register.

Table accesses
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - When
     - Outcome
   * - any table access
     - core domain in reset (STATUS.CORE_RESET)
     - SLVERR, no effect, read data 0
   * - TWIDDLE read or write
     - transform running (STATUS.TRANSFORM)
     - SLVERR, no effect, read data 0
   * - TWIDDLE read or write
     - otherwise
     - OKAY; a transform waits until the access is done, so a write that reaches the core in the cycle the transform would start is performed first and used by that transform
   * - RESCALE write to the page latched by the current frame
     - from frame start until the drift pass has read its last entry. The drift pass fetches entries four bins ahead of its bank reads. The page is released 5 ``core_clk`` cycles after the drift pass issues the last reads of bin 123, which is 11 cycles before its last bank read at four lanes and 27 at two when ``bin_ready`` stays high
     - SLVERR, no effect
   * - RESCALE write, other cases, and every RESCALE read
     - any time the core is out of reset
     - OKAY

So a twiddle write issued around the start of a transform is either answered OKAY, with the table changed and the new value used by that transform, or answered SLVERR with the table unchanged. Which of the two happens depends on the cycle in which the request reaches the core.

Resets
------

Each reset pin must be held low for at least 4 ``cfg_clk`` cycles (8 ``core_clk`` cycles) with both clocks running. That covers the two synchronizer stages, the combined handshake reset on the next ``cfg_clk`` edge and one cycle of reset in every register.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - cfg domain and AXI
   * - ``core_rst_n`` alone
     - every core register cleared; frame, FIFO and pending start lost; disarmed; ``cnt_ready`` low from the first cycle of the reset and ``bin_valid`` from the next edge. A beat that moves at that edge is delivered but sets no FRAME_DONE; ERROR_CAUSE, DISCARD_COUNT and FRAME_COUNT cleared
     - registers keep their values; STATUS.CORE_RESET reads 1; table accesses answered SLVERR; a table access in flight is answered SLVERR, and its table entry holds the old or the new value
   * - ``cfg_rst_n`` alone
     - a frame in progress finishes with the configuration it started with, and its strobes are no longer checked; the block is disarmed and the pending start cleared; ``irq`` is low
     - every register at its reset value; the slave accepts nothing and holds ``bvalid`` and ``rvalid`` low; a transaction in flight is lost, and a table write in flight leaves the old or the new value
   * - both together
     - as ``core_rst_n`` alone
     - as ``cfg_rst_n`` alone

In the first cycle after a reset ends, every port works normally: ``cnt_ready`` is high (the block is disarmed and discards) and the slave accepts a transaction, including a table access, which is answered normally. The raw feedthrough runs through either reset.

In scan shift mode (``test_mode`` = 1) both synchronized resets are held inactive.
