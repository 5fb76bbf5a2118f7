ftdmx specification
===================

ftdmx demultiplexes a Fourier-transform ion-mobility measurement. The instrument sweeps its two drift gates with a linear frequency chirp, and the histogrammer to the west sums each TOF extraction into 16 mass channels. Over one frame we add up its counts for the 16 channels at every chirp step over several sweeps, transform each channel's 256 sums with a radix-2 FFT, and turn the spectrum into 128 drift bins per channel by squaring the magnitude and interpolating through a firmware table. The 2048 bins leave to the host link as 512 beats of four bins. A 128-bit raw-capture bus from the digitizer passes through the block in exactly two cycles.

The block sits once in the acquisition ASIC, on sky130hd, clocked at 104 MHz (the 1.664 GS/s digitizer clock divided by 16). It holds 11 SRAM macros. The planned size is 47,500 standard cells at four butterfly lanes, as measured by the first synthesis, against the requirements' estimate of about 82,000. Rev B of the chip uses the same netlist in a shorter outline (see Floorplan).

The datapath is built from L identical tiles that work in lockstep under one sequencer. Each tile holds a butterfly lane, a post-processing slice and its own frame banks, so the wide buses between banks and lanes stay inside the tile.

The port list, the register map and every ordering rule seen from outside are in the interface specification. This document describes how the block works inside.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 9.615 ns
     - digitizer clock divided by 16
   * - ``cfg_clk``
     - 19.23 ns
     - ``core_clk`` divided by 2 outside the block, on its own pin, rising edges aligned at the pins

Because ``cfg_clk`` is a divided copy of ``core_clk``, the constraints declare it a generated clock of ``core_clk``. Every path between the two domains is then timed as an ordinary synchronous path, with at least one ``core_clk`` period from launch to capture, and no synchronizer stands between them. ``cfg_clk``'s tree is balanced to ``core_clk``'s at the registers that cross. A skew between the two clock pins adds directly to those paths, so the integration notes give the chip a pin-to-pin skew limit.

Each reset pin (``core_rst_n``, ``cfg_rst_n``, active low) feeds a two-register synchronizer in its own domain, and the second register's output, forced inactive while ``test_mode`` is 1, resets the domain. Every register in the block resets synchronously, so the domain enters and leaves reset on a clock edge and every reset path is timed like data. Registers that only carry data (the feedthrough, pipeline data, FIFO storage) have no reset.

The registers of the cfg-to-core handshake are cleared in both domains by one combined reset, registered on a ``cfg_clk`` edge (which is also a ``core_clk`` edge) from either domain's synchronized reset. Both halves of the handshake therefore clear together, and a request in flight is dropped and never seen again. The register interface takes "core in reset" (SLVERR for table accesses and STATUS.CORE_RESET) from this combined register, not from the core's own synchronizer. The combined register releases one or two ``core_clk`` cycles later, and a table access accepted in between would toggle a request that the combined reset clears at the same edge, so it would never be answered.

What a reset of one domain alone does, and the minimum lengths, are given in the interface specification under Resets.

Data flow
---------

A frame runs in three phases: accumulation, transform and drift pass.

Accumulation
~~~~~~~~~~~~

The count stream brings four 16-bit counts a beat. The histogrammer sends a step's counts only after the step has ended, so a step's strobe always comes before its data, and the block takes the step and sweep of each beat from the beat count alone. Beat ``b`` of a frame (counted from 0) belongs to sweep ``b / 4N``, step ``(b / 4) mod N`` and channel group ``j = b mod 4``, where N is SWEEP_STEPS. Count ``i`` of the beat (bits ``16i+15:16i``) is channel ``4j + i``. A frame takes exactly ``4 N S`` beats, where S is FRAME_SWEEPS.

Count ``i`` of every beat goes to accumulator slice ``i``, which owns bank pair ``i`` (see Frame banks and bank map). The first sweep writes its counts into the frame banks and later sweeps add to them: the slice reads the old sum on port 1 and writes the new one on port 0 a few cycles later. The four slices work in parallel, one read-modify-write a beat each. A sum is a 32-bit unsigned number and cannot overflow, because S is at most 65,535 and a count at most 65,535. N is at least 16, so one address is revisited at least 64 beats later, well beyond the accumulator's read-to-write latency, and the read-modify-write needs no bypass.

While the last sweep is written, each slice keeps, for each of its four channels, the OR of that channel's final sums. From the highest set bit ``h`` of a channel's OR, its input exponent is ``e0 = max(0, h - 12)``, so that every sum shifted right by ``e0`` is below 2^13. ``e0`` is at most 19.

Transform
~~~~~~~~~

The transform is a 256-point radix-2 decimation-in-frequency FFT, in place in the frame banks, natural order in and bit-reversed order out. Lane ``l`` transforms the channels ``c`` with ``c[1:0] mod L = l``, which are exactly the channels held in its own tile. At four lanes these are ``l``, ``l + 4``, ``l + 8`` and ``l + 12``, and at two lanes eight channels. In slot ``s`` lane ``l`` works on channel ``l + L s``. All lanes run the same stage, the same slot and the same butterfly in every cycle, each on its own channel, so they need the same twiddle and the same bank rows. The order is stage, then slot, then butterfly, one butterfly a cycle, so a slot takes 128 cycles and a stage ``16 x 128 / L``. A point is read by the next stage at least 448 cycles (four lanes) or 960 cycles (two lanes) after the butterfly that wrote it was issued. That is far longer than the lane latency, so no stage waits for another.

Data are complex, with 16-bit two's-complement real and imaginary parts (real in bits 31:16 of a bank word, imaginary in bits 15:0). We keep every butterfly input below 2^13 in magnitude with a block exponent per channel:

* Stage 0 reads the 32-bit sums, shifts them right by ``e0`` and uses 0 as the imaginary part. Steps at or beyond N are read as zero, because the banks may hold an older frame's sums there.
* Each later stage ``t`` shifts its inputs right (arithmetic, rounding down) by ``s_t``, which is 0, 1 or 2. It is chosen from the largest component that the channel's previous stage wrote. With ``R`` the OR over those components of ``v`` (``v`` not negative) or ``~v`` (``v`` negative), ``s_t`` is 0 for ``R < 2^13``, 1 for ``R < 2^14`` and 2 otherwise.
* The channel's block exponent is ``E = e0 + s_1 + ... + s_7``, at most 33, kept in 6 bits.

The exponent logic sits in the tile that owns the channel. Each accumulator slice keeps one OR for each of its four channels and gives each channel its own ``e0``. For each of its channels the tile keeps ``E`` and two bits of ``R`` (at least 2^13, at least 2^14), which collect the lane's results of the current stage. At the channel's first butterfly of a stage the tile turns ``R`` into ``s_t``, adds it to ``E`` and clears ``R``, and the lane takes the shift with the operands. Stage 0 loads ``E`` with ``e0`` and shifts by it. In the drift pass ``E`` travels with the lane's tag to the post slice. Because the rule is the same as in a single shared unit, every output word is the same bit for bit, whatever the number of lanes.

A butterfly of stage ``t`` pairs addresses ``i0`` and ``i1 = i0 + h`` with span ``h = 128 >> t``. With ``a`` and ``b`` the shifted inputs and ``j = i0 mod h``, it writes ``a + b`` to ``i0`` and ``(a - b) W^m`` to ``i1``, where ``m = j << t`` indexes the twiddle table. The complex product uses four 16 x 16 multipliers. Each component is rounded as ``(p + 2^14) >> 15`` and kept in 16 bits. With inputs in ``[-2^13, 2^13)``, the sum stays within 15 bits and the product's magnitude within 23,170, so no butterfly can overflow.

Twiddle entry ``m`` holds ``round(32767 cos(2 pi m / 256))`` in bits 31:16 and ``round(-32767 sin(2 pi m / 256))`` in bits 15:0. Entry 0 is therefore ``0x7FFF0000``, because +1.0 does not fit in Q1.15. With the rounding above, a product by entry 0 returns its input exactly for every input the shift rule allows. Entries 128 to 255 are not used.

Drift pass
~~~~~~~~~~

The drift pass makes 128 drift bins per channel. For bin ``d`` the sequencer reads rescale entry ``d`` of the page latched at frame start (entries 0 to 127 form page 0, 128 to 255 page 1). The entry holds a spectral index ``k`` in bits 6:0 and an unsigned 16-bit fraction ``f`` in bits 23:8. It forms both addresses once and sends them with the fraction to every tile. Each lane reads ``X[k]`` and ``X[k+1]`` of its channel from addresses ``bitrev8(k)`` and ``bitrev8(k+1)`` (``X[128]`` lives at address 1), squares both in its multipliers and passes the two powers to its post-processing slice:

::

   P0 = re0^2 + im0^2
   P1 = re1^2 + im1^2
   I  = P0 + (((P1 - P0) * f + 2^15) >> 16)
   word[25:0]  = min((I + 4) >> 3, 2^26 - 1)
   word[31:26] = E

All shifts round down. The power field therefore drops three bits with rounding and saturates at 2^26 - 1, and the host finds the absolute power as ``word[25:0] * 2^(3 + 2E)``. For example, a bin with ``E = 5`` and a field of 800 has a power of ``800 * 2^13``.

At four lanes lane ``l`` takes channel ``4j + l`` of bin ``d``, and the four words of one cycle make one output beat. At two lanes a beat takes two cycles, with lanes 0 and 1 on channels ``4j`` and ``4j + 1`` first and on ``4j + 2`` and ``4j + 3`` next. Beats leave in order of ``d``, then ``j``.

Tiles
-----

Tile ``l`` (module ``ftdmx_tile``, instance ``g_tile[l].u_tile``) contains lane ``l``, post slice ``l``, the wrappers of its bank pairs with their accumulator slices, the 2:1 operand and result selects, the exponent logic of its channels and the registers that take the sequencer's stream at the tile's edge. At four lanes a tile holds one bank pair (pair ``l``), and at two lanes two (pairs ``l`` and ``l + 2``). The bank wrappers in a tile are ``g_bank[k].u_bank``, and local bank ``k`` of tile ``l`` is global bank ``2 (l + L (k / 2)) + k mod 2``:

.. list-table::
   :header-rows: 1

   * - L
     - Tile
     - Local banks 0, 1, 2, 3
   * - 4
     - ``l``
     - ``2l``, ``2l + 1``
   * - 2
     - 0
     - 0, 1, 4, 5
   * - 2
     - 1
     - 2, 3, 6, 7

The sequencer sends one address and control stream to all tiles. Each entry holds two step addresses (``i0`` and ``i1`` of the butterfly, or ``bitrev8(k)`` and ``bitrev8(k + 1)``), the slot and the phase, with marks for stage 0, for a channel's first butterfly in a stage and for steps from N on. In the drift pass it also holds the fraction and a mark on the frame's last issue. Every tile registers the stream at its edge, so the wire from the sequencer has a whole cycle, and forms the reads of its own banks from that register: the parity and the row of both addresses, and the pair from the slot. The count beat comes to the slices from a register at the west pins, and the twiddle data from the copy beside the tile. The post slice's words go to the output FIFO at the east pins and are the tile's only outputs.

Frame banks and bank map
------------------------

Eight 512 x 32 macros hold the 16 channels x 256 steps. Channel ``c`` at step address ``a`` lives in bank ``2 c[1:0] + p(a)`` at row ``{c[3:2], a[7:1]}``, where ``p(a)`` is the XOR of the eight bits of ``a``. Banks ``2i`` and ``2i + 1`` form pair ``i``, which holds the four channels with ``c[1:0] = i``. The map is one to one, because ``a[0]`` follows from ``p(a)`` and ``a[7:1]``. In the transform the addresses are those of the butterfly, and in the drift pass ``bitrev8(k)`` and ``bitrev8(k + 1)``. No pass needs more than one access on a port in a cycle:

* A beat's four counts differ in ``c[1:0]``, so they fall in four pairs, one for each slice. The four beats of one step use the same bank of each pair at four rows, and an address comes back only ``4N`` beats later.
* The two addresses of a butterfly differ in exactly one bit, so their parities differ and they fall in the two banks of the lane's pair. Each bank reads one operand on port 1 and later writes one result on port 0. A 2:1 swap on ``p(i0)`` puts the operands in order, and the same swap sends the results back. Every point is read and written once in a stage, and the writes still in flight at the end of a slot belong to another channel than the next slot's reads, so a read and a write that meet in one bank in one cycle are at different rows.
* ``bitrev8(k)`` and ``bitrev8(k + 1)`` can fall in one bank (``k = 1`` gives 128 and 64). The drift pass writes nothing, so it reads ``X[k]`` on port 1 and ``X[k+1]`` on port 0 of whichever bank holds each.

.. list-table:: Bank ports by phase
   :header-rows: 1

   * - Phase
     - Port 1 (read)
     - Port 0 (read and write)
   * - accumulation
     - old sum, in every sweep after the first
     - new sum
   * - transform
     - one operand of the lane's butterfly in each bank of the pair
     - one result in each bank of the pair
   * - drift pass
     - ``X[k]``
     - ``X[k+1]``, read

As an example, take stage 5 (span 4) at four lanes and the butterfly with ``i0 = 0x31`` and ``i1 = 0x35``. ``0x31`` has three bits set and ``0x35`` four, so ``p`` is 1 and 0. Lane 2 works on channel 6 in slot 1 and reads bank 5 at row ``{01, 0011000}`` (152) and bank 4 at row ``{01, 0011010}`` (154), both on port 1. The swap takes bank 5's word as ``a``, and the two results go back to the same rows on port 0. In the same cycle lanes 0, 1 and 3 do the same on channels 4, 5 and 7 in pairs 0, 1 and 3. In the accumulation the beat of step ``0x35`` and group 1 (channels 4 to 7) goes to banks 0, 2, 4 and 6, all at row 154.

The reference model lists every bank access of a frame and of the next frame's first sweep, cycle by cycle, at four and at two lanes, for frames of two sweeps of 16 and of 256 steps, with the latencies given under Pipelines and latencies. Its tests fail on a port with two accesses in one cycle, a read and a write of one row of a bank in one cycle, a read before the write it needs has landed and a write that overtakes a read ahead of it. A map whose parity leaves out address bit 7 is kept as a failing input: it puts both operands of every stage-0 butterfly in one bank. Each bank wrapper also asserts that port 0 never takes a write and a read together and that no row is read and written in one cycle.

Tables
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (read and write)
     - Port 1 (read)
   * - ``u_twiddle[0]``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - register interface writes and reads
     - tiles 0 and 1 (tile 0 at two lanes)
   * - ``u_twiddle[1]``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - register interface writes
     - tiles 2 and 3 (tile 1 at two lanes)
   * - ``u_rescale``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - register interface reads and writes
     - sequencer, in the drift pass

Both twiddle copies hold the same 128 entries and are read at the same address in every transform cycle, one cycle after the stream leaves the sequencer, so that the twiddle reaches the lanes with the bank data. There are two so that each feeds only the tiles beside it. One register write fills both copies, and register reads come from copy 0. The lanes use port 1 only and the register interface port 0 only, but the rules seen at the registers stay as they were: a transform starts only with no twiddle access pending in the core, and an access that meets a running transform is dropped and answered with SLVERR, so that every transform uses one table throughout. Writes to the rescale page in use are refused from frame start to the end of the drift pass, so that a frame uses one page and port 0 never writes a row that port 1 reads in the same cycle. The exact rules are in the interface specification.

Frame control
-------------

The sequencer (``ftdmx_seq``) owns the frame state. After a core reset the block is disarmed: it accepts count beats and discards them, so the source drains. Firmware writes START in the gate-reset gap to arm it. Once armed, the first ``gate_sweep_start`` starts a frame. The strobe is latched while the block is armed, so one that arrives during the previous frame's transform or drift pass starts the next frame as soon as the banks are free. From the cycle after the latch to the frame's start cycle the start waits, with ``cnt_ready`` low, and the histogrammer holds its beats. The strobes of the wait already count as the frame's steps. At all other times outside a frame, beats are accepted and discarded.

From the cycle after the latch, ``gate_sweep_start`` and ``gate_step`` are counted as step starts and compared with the beat count. The frame's own strobe starts step 0. At the strobe that starts step ``m`` (``1 <= m < N S``) the frame must have accepted between ``4(m - 1)`` and ``4m`` beats in earlier cycles, and the strobe must be ``gate_sweep_start`` exactly when ``m`` is a multiple of N. The first ``gate_sweep_start`` after step ``N S - 1`` has started is the next frame's start and is latched. At the frame's last beat every one of its ``N S`` steps must have started. A frame whose start waited past one of its strobes is behind until its beats reach the steps started, and its strobes are not timed until then, since the histogrammer is still sending the held beats. The sequencer sees this when the beat counter's step and sweep equal the strobe counter's at a step boundary, so the lag stays in its 5-bit window. A miss sets a sticky error cause, aborts a frame that is still accumulating and disarms the block. An error found after the accumulation (a second start while one is pending) disarms the block but lets the transform and output of the current frame finish.

Once the accumulator's last writes have landed and no twiddle access is pending, the transform starts. The drift pass starts once the last stage's writes have landed. It stalls when the output FIFO could overflow. The banks are free for the next frame once the drift pass has issued its last bank read.

Pipelines and latencies
-----------------------

Every SRAM stands behind a wrapper (``ftdmx_bank``, ``ftdmx_table``) with the address, write-data and read registers at the macro pins. The macros capture their inputs on the rising edge and give read data after the falling edge, so the wrapper's read register has half a cycle. A request presented to a wrapper in cycle ``n`` is registered at the pins at the end of ``n``, captured by the macro at the end of ``n + 1``, and its read data is registered at the end of ``n + 2``, so it can be used in cycle ``n + 3``. A write presented in cycle ``n`` is written in cycle ``n + 2``.

.. list-table:: Latencies (cycles)
   :header-rows: 1

   * - Path
     - Cycles
   * - bank or table request to read data usable
     - 3
   * - count beat accepted to the slices' read requests (beat register at the west pins, slice input register)
     - 2
   * - accumulator read request to write request
     - 3
   * - sequencer issue to the tiles' read requests and the twiddle request (stream register, register at the tile's edge)
     - 2
   * - bank or twiddle read register to lane operand register (2:1 select and wire)
     - 1
   * - lane operand register to result register
     - 4
   * - lane result register to bank write register (2:1 select and wire)
     - 1
   * - lane read request to write request
     - 8
   * - post slice, powers in to output word
     - 5
   * - drift-pass issue to its output beat on ``bin_*``
     - 16

A beat accepted in cycle ``n`` thus reads its old sums in ``n + 2`` and writes the new ones in ``n + 5``, and a butterfly issued in cycle ``t`` reads in ``t + 2`` and writes in ``t + 10``. The lanes carry a tag through their pipelines (write-back rows and the swap in the transform, fraction, exponent and last mark in the drift pass), so results find their place without separate delay lines.

The planned frame time at L lanes, from the last accepted beat to the last output beat with ``bin_ready`` high, is

::

   A + 8 x 16 x 128/L + G + 16 x 128/L + C + Z

``A`` (3) is the number of idle issue cycles after the last beat. The transform's first reads then come a cycle after the accumulator's last writes. ``G`` (8) is the number of idle cycles between the transform's last issue and the drift pass's first, so that the drift pass's first reads, on port 0 too, come a cycle after the last stage's writes. ``G`` must be at least the lane's read-to-write latency. ``C`` is the wait for output credits, 0 at both lane counts (31 at four lanes in release 1.2, see Output FIFO and credits), and ``Z`` (16) the latency from the last drift-pass issue to the last output beat. That is 4,635 cycles at L = 4 (4,666 in release 1.2) and 9,243 at L = 2, against the requirement of about 18,800/L. The reference model's schedule gives the same figures, and the testbench measures them.

Units
-----

The cells come from the synthesized netlist at four lanes (44,285 cells). Synthesis names only the registers, so each gate is counted with the unit of most of its neighbours, and the figures are approximate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Cells
   * - ``ftdmx``
     - top: instances, twiddle copies and rescale table, raw feedthrough
     - 1,276 with the register interface, the table wrappers, the feedthrough and the resets
   * - ``ftdmx_seq``
     - frame control, strobe checks, beat counter, count beat register, one address and control stream for all tiles, twiddle and rescale reads, interlocks, output credits
     - 1,327
   * - ``ftdmx_tile`` x L
     - lane, post slice, bank wrappers and their accumulator slices, 2:1 operand and result selects, exponent logic of its channels, registers of the sequencer's stream
     - about 9,550 each; 439 of them for the edge registers, selects and exponents
   * - ``ftdmx_lane`` (in each tile)
     - butterfly with shift, four 16 x 16 multipliers in two stages, rounding, squarer mode
     - about 5,660 each
   * - ``ftdmx_post`` (in each tile)
     - interpolation ``P0 + f (P1 - P0)``, 33 x 16 multiplier in three stages, output word
     - about 2,380 each
   * - ``ftdmx_accum`` x 4 (in the tiles)
     - input register and one 32-bit read-modify-write adder for count ``i`` of each beat, per-channel OR of the final sums
     - about 755 each
   * - ``ftdmx_out``
     - beat assembly, 17-entry output FIFO (16 in release 1.2), ``bin_*`` stream
     - 3,471
   * - ``ftdmx_csr``
     - AXI4-Lite slave, registers, table bridge to the core, interrupt, combined handshake reset
     - counted with the top
   * - ``ftdmx_bank`` x 8 (in the tiles), ``ftdmx_table`` x 3
     - SRAM wrappers
     - 1,232 for the banks; the tables' counted with the top
   * - ``ftdmx_raw_stage`` x 2
     - feedthrough registers, 129 bits each, no reset and no clock gate
     - counted with the top
   * - ``ftdmx_clock_gate``, ``ftdmx_reset_sync``
     - wrappers of the kit's latch-based clock gate and of the reset synchronizer
     -

LANES is a parameter of ``ftdmx``, 4 or 2, set once at the first synthesis. Every tile must hold whole bank pairs, one at four lanes and two at two lanes, so any other value is rejected at elaboration. The CONFIG register reports it.

Output FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO holds 17 beats: a 16-entry circular store behind the head register, which drives ``bin_*`` directly. A beat that finds the store empty and the head free goes straight to the head; otherwise it is written into the store, and the head takes the oldest stored beat whenever it is free or its beat moves. A drift-pass beat reaches the FIFO 15 cycles after its last issue. The sequencer keeps a credit count, starting at the FIFO's 17 entries, takes one for every beat it issues and gets one back, registered, for every beat that leaves. It issues only while it holds a credit, so the FIFO never overflows. With ``bin_ready`` high a credit can be used again 17 cycles after the issue that took it, and the 17 credits cover that loop, so the drift pass issues every cycle at both lane counts and waits for credits only while ``bin_ready`` is low. The rescale entries are fetched ahead of the bank reads so that their latency stays out of the loop.

Every beat is written into the store entry at the write index, also a beat that goes straight to the head: that entry is free, since the store is empty, and the write index and count move only for a beat that stays in the store. The entries' clock-gate enables therefore depend on the beat and the write index alone, not on ``bin_ready``, which reaches the FIFO late. The store's empty flag is a register of its own, kept with the count (set by reset, cleared by a write that no read meets, set again when a read takes the last beat), so that the head's 128 data selects start at a register; an assertion checks it against the count every cycle.

Release 1.2 had a 16-entry FIFO (a 15-entry store behind the head register) and 16 credits. At four lanes, where a beat is one issue, its loop was one cycle longer than the credits covered, so the drift pass waited one cycle after every 16 beats, 31 cycles a frame, and the frame took 4,666 cycles. The 17th entry was added as a functional ECO on release 1.2's routed layouts of both revisions (eco/README.rst). Release 1.2 wrote a store entry only for a beat that stayed in the store, and decoded the empty flag from the count; at two lanes, where a beat takes two issues, both versions run the drift pass at full rate.

Test structure
--------------

Every flip-flop becomes a scan flip-flop after the floorplan, stitched into 16 chains of about equal length by placement: 15 on ``core_clk`` and one on ``cfg_clk``, so no chain needs a lockup latch. No chain ends on a synchronizer's first stage. The RTL declares ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``, with the scan outputs tied low until the chains are stitched. Every clock gate takes ``scan_en`` on its test enable. In shift mode the tester drives both clock pins with one 25 MHz clock.

Floorplan
---------

The floorplan is chosen by the study recorded in runs/ and is described, with its sizes derived from the first synthesis, in the floorplan description.
