ftdmx specification
===================

ftdmx demultiplexes a Fourier-transform ion-mobility measurement. The instrument sweeps its two drift gates with a linear frequency chirp, and the histogrammer to the west sums each TOF extraction into 16 mass channels. Over one frame we add up its counts for the 16 channels at every chirp step over several sweeps, transform each channel's 256 sums with a radix-2 FFT, and turn the spectrum into 128 drift bins per channel by squaring the magnitude and interpolating through a firmware table. The 2048 bins leave to the host link as 512 beats of four bins. A 128-bit raw-capture bus from the digitizer passes through the block in exactly two cycles.

The block sits once in the acquisition ASIC, on sky130hd, clocked at 104 MHz (the 1.664 GS/s digitizer clock divided by 16). It holds 11 SRAM macros and about 82,000 standard cells at four butterfly lanes. Rev B of the chip uses the same netlist in a shorter outline (see Floorplan).

The port list, the register map and every ordering rule seen from outside are in the interface specification (doc/interface.rst). This document describes how the block works inside.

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

Because ``cfg_clk`` is a divided copy of ``core_clk``, the constraints declare it a generated clock of ``core_clk``. Every path between the two domains is then timed as an ordinary synchronous path, with at least one ``core_clk`` period from launch to capture, and no synchronizer stands between them. ``cfg_clk``'s tree is balanced to ``core_clk``'s at the registers that cross. A skew between the two clock pins adds directly to those paths, so the integration notes give the chip a pin-to-pin skew limit (see doc/integration.rst).

Each reset pin (``core_rst_n``, ``cfg_rst_n``, active low) feeds a two-register synchronizer in its own domain, and the second register's output, forced inactive while ``test_mode`` is 1, resets the domain. Every register in the block resets synchronously, so the domain enters and leaves reset on a clock edge and every reset path is timed like data. Registers that only carry data (the feedthrough, pipeline data, FIFO storage) have no reset.

The registers of the cfg-to-core handshake are cleared in both domains by one combined reset, registered on a ``cfg_clk`` edge (which is also a ``core_clk`` edge) from either domain's synchronized reset. Both halves of the handshake therefore clear together, and a request in flight is dropped and never seen again.

What a reset of one domain alone does, and the minimum lengths, are given in the interface specification under Resets.

Data flow
---------

A frame runs in three phases: accumulation, transform and drift pass.

Accumulation
~~~~~~~~~~~~

The count stream brings four 16-bit counts a beat. The histogrammer sends a step's counts only after the step has ended, so a step's strobe always comes before its data, and the block takes the step and sweep of each beat from the beat count alone. Beat ``b`` of a frame (counted from 0) belongs to sweep ``b / 4N``, step ``(b / 4) mod N`` and channel group ``j = b mod 4``, where N is SWEEP_STEPS. Count ``i`` of the beat (bits ``16i+15:16i``) is channel ``4j + i``. A frame takes exactly ``4 N S`` beats, where S is FRAME_SWEEPS.

The first sweep writes its counts into the frame banks and later sweeps add to them (read, add, write). A sum is a 32-bit unsigned number and cannot overflow, because S is at most 65,535 and a count at most 65,535. N is at least 16, so one address is revisited at least 64 beats later, well beyond the accumulator's read-to-write latency, and the read-modify-write needs no bypass.

While the last sweep is written, the accumulator ORs each channel's final sums. From the highest set bit ``h`` of that OR the channel's input exponent is ``e0 = max(0, h - 12)``, so that every sum shifted right by ``e0`` is below 2^13. ``e0`` is at most 19.

Transform
~~~~~~~~~

The transform is a 256-point radix-2 decimation-in-frequency FFT, in place in the frame banks, natural order in and bit-reversed order out. It runs stage by stage across the channels. In each of the 8 stages every channel takes ``128 / L`` cycles, with the L lanes on L butterflies of the same channel, so a channel's next stage reads its data ``15 x 128 / L`` cycles after they were written. That is far longer than the lane latency, so no stage waits for another.

Data are complex, with 16-bit two's-complement real and imaginary parts (real in bits 31:16 of a bank word, imaginary in bits 15:0). We keep every butterfly input below 2^13 in magnitude with a block exponent per channel:

* Stage 0 reads the 32-bit sums, shifts them right by ``e0`` and uses 0 as the imaginary part. Steps at or beyond N are read as zero, because the banks may hold an older frame's sums there.
* Each later stage ``t`` shifts its inputs right (arithmetic, rounding down) by ``s_t``, which is 0, 1 or 2. It is chosen from the largest component that the channel's previous stage wrote. With ``R`` the OR over those components of ``v`` (``v`` not negative) or ``~v`` (``v`` negative), ``s_t`` is 0 for ``R < 2^13``, 1 for ``R < 2^14`` and 2 otherwise.
* The channel's block exponent is ``E = e0 + s_1 + ... + s_7``, at most 33, kept in 6 bits.

A butterfly of stage ``t`` pairs addresses ``i0`` and ``i1 = i0 + h`` with span ``h = 128 >> t``. With ``a`` and ``b`` the shifted inputs and ``j = i0 mod h``, it writes ``a + b`` to ``i0`` and ``(a - b) W^m`` to ``i1``, where ``m = j << t`` indexes the twiddle table. The complex product uses four 16 x 16 multipliers. Each component is rounded as ``(p + 2^14) >> 15`` and kept in 16 bits. With inputs in ``[-2^13, 2^13)``, the sum stays within 15 bits and the product's magnitude within 23,170, so no butterfly can overflow.

Twiddle entry ``m`` holds ``round(32767 cos(2 pi m / 256))`` in bits 31:16 and ``round(-32767 sin(2 pi m / 256))`` in bits 15:0. Entry 0 is therefore ``0x7FFF0000``, because +1.0 does not fit in Q1.15. With the rounding above, a product by entry 0 returns its input exactly for every input the shift rule allows. Entries 128 to 255 are not used.

Drift pass
~~~~~~~~~~

The drift pass makes 128 drift bins per channel. For bin ``d`` it reads rescale entry ``d`` of the page latched at frame start (entries 0 to 127 form page 0, 128 to 255 page 1). The entry holds a spectral index ``k`` in bits 6:0 and an unsigned 16-bit fraction ``f`` in bits 23:8. Each lane reads ``X[k]`` and ``X[k+1]`` of its channel from addresses ``bitrev8(k)`` and ``bitrev8(k+1)`` (``X[128]`` lives at address 1), squares both in its multipliers and passes the two powers to its post-processing slice:

::

   P0 = re0^2 + im0^2
   P1 = re1^2 + im1^2
   I  = P0 + (((P1 - P0) * f + 2^15) >> 16)
   word[25:0]  = min((I + 4) >> 3, 2^26 - 1)
   word[31:26] = E

All shifts round down. The power field therefore drops three bits with rounding and saturates at 2^26 - 1, and the host finds the absolute power as ``word[25:0] * 2^(3 + 2E)``. For example, a bin with ``E = 5`` and a field of 800 has a power of ``800 * 2^13``.

At four lanes the lanes take channels ``4j`` to ``4j + 3`` of one bin ``d`` each cycle and make one output beat. At two lanes a beat takes two cycles, channels ``4j`` and ``4j + 1`` first. Beats leave in order of ``d``, then ``j``.

Frame banks and bank map
------------------------

Eight 512 x 32 macros hold the 16 channels x 256 steps. Channel ``c`` at step address ``a`` lives in bank ``{a[7], c[1:0] ^ h(a[6:0])}`` at row ``{c[3:2], a[6:0]}``. Here ``h`` is the XOR of the 2-bit vectors 1, 2, 3, 1, 2, 3, 1 selected by bits 0 to 6 of ``a``. Because the bank number is a linear function of the address, a set of accesses avoids conflicts when the address bits in which they differ map to independent bank bits:

* A count beat holds four channels that differ in ``c[1:0]``, so its four sums fall in four banks.
* In an FFT stage whose butterflies pair address bit ``p``, the lanes take butterflies that differ in two further bits, chosen per stage so that all ``2L`` addresses fall in different banks. For ``p = 0`` to 7 (stage ``t = 7 - p``) these bits are {1,7}, {0,7}, {0,7}, {1,7}, {0,7}, {0,7}, {1,7} and {0,1}. Lane ``l`` takes the butterfly whose first listed bit is ``l[0]`` and whose second is ``l[1]``. At two lanes only the first listed bit differs.
* In the drift pass, bit 7 of ``bitrev8(k)`` and ``bitrev8(k+1)`` always differ, so the reads of ``X[k]`` and ``X[k+1]`` for four channels fall in eight banks.

Port 1 of each bank (read only) carries the accumulator's and the transform's reads, and port 0 their writes. No port carries more than one access a cycle, and no address is read and written in the same cycle. The crossbar asserts that no two lanes select one bank.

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
     - lane 0 reads, register interface writes and reads
     - lane 1 reads
   * - ``u_twiddle[1]``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - lane 2 reads, register interface writes
     - lane 3 reads
   * - ``u_rescale``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - register interface reads and writes
     - drift pass reads

One register write fills both twiddle copies. During the transform, port 0 of the twiddle copies belongs to the lanes, so a transform starts only with no twiddle access pending in the core, and an access that meets a running transform is dropped and answered with SLVERR. Writes to the rescale page in use are refused from frame start to the end of the drift pass for the same reason, since port 0 and port 1 may not meet on one address. The exact rules are in the interface specification.

Frame control
-------------

The sequencer (``ftdmx_seq``) owns the frame state. After a core reset the block is disarmed: it accepts count beats and discards them, so the source drains. Firmware writes START in the gate-reset gap to arm it. Once armed, the first ``gate_sweep_start`` starts a frame. The strobe is latched while the block is armed, so one that arrives during the previous frame's transform or drift pass starts the next frame as soon as the banks are free. While a latched start waits for the banks, ``cnt_ready`` is low. At all other times outside a frame, beats are accepted and discarded.

Within the frame, ``gate_sweep_start`` and ``gate_step`` are counted as step starts and compared with the beat count. The frame's own strobe starts step 0. At the strobe that starts step ``m`` (``1 <= m < N S``) the frame must have accepted between ``4(m - 1)`` and ``4m`` beats in earlier cycles, and the strobe must be ``gate_sweep_start`` exactly when ``m`` is a multiple of N. The first ``gate_sweep_start`` after step ``N S - 1`` has started is the next frame's start and is latched. At the frame's last beat every one of its ``N S`` steps must have started. A miss sets a sticky error cause, aborts a frame that is still accumulating and disarms the block. An error found after the accumulation (a second start while one is pending) disarms the block but lets the transform and output of the current frame finish.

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
   * - bank read register to lane operand register (8:1 select and wire)
     - 1
   * - lane operand register to result register
     - 4
   * - lane result register to bank write register (select and wire)
     - 1
   * - post slice, powers in to output word
     - 5

The lanes carry a tag through their pipelines (write-back banks and rows in the transform, fraction and exponent in the drift pass), so results find their place without separate delay lines.

The planned frame time at L lanes, from the last accepted beat to the last output beat with ``bin_ready`` high, is

::

   A + 8 x 16 x 128/L + G + 16 x 128/L + Z

where ``A`` (7) is the accumulator drain, ``G`` (9) the wait for the last stage's writes, and ``Z`` (13) the drift pass latency. That is 4,637 cycles at L = 4 and 9,245 at L = 2, against the requirement of about 18,800/L. The testbench measures the real figure.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``ftdmx``
     - top: instances, table port 0 select, raw feedthrough
   * - ``ftdmx_seq``
     - frame control, strobe checks, beat counter, transform and drift-pass address generation, block exponents, interlocks, output credits
   * - ``ftdmx_accum``
     - count beat register, four 32-bit read-modify-write adders, per-channel OR of the final sums
   * - ``ftdmx_xbar``
     - read select (8 banks to ``2L`` operands), write select (``2L`` lane results and the accumulator to 8 banks), merge of read requests
   * - ``ftdmx_lane`` x L
     - butterfly with shift, four 16 x 16 multipliers in two stages, rounding, squarer mode
   * - ``ftdmx_post`` x L
     - interpolation ``P0 + f (P1 - P0)``, 33 x 16 multiplier in three stages, output word
   * - ``ftdmx_out``
     - beat assembly, 16-entry output FIFO, ``bin_*`` stream
   * - ``ftdmx_csr``
     - AXI4-Lite slave, registers, table bridge to the core, interrupt, combined handshake reset
   * - ``ftdmx_bank`` x 8, ``ftdmx_table`` x 3
     - SRAM wrappers
   * - ``ftdmx_raw_stage`` x 2
     - feedthrough registers, 129 bits each, no reset and no clock gate
   * - ``ftdmx_clock_gate``, ``ftdmx_reset_sync``
     - wrappers of the kit's latch-based clock gate and of the reset synchronizer

LANES is a parameter of ``ftdmx``, 4 or 2, set once at the first synthesis. It must be a power of two because the lanes of one cycle differ in address bits, and any other value is rejected at elaboration. The CONFIG register reports it.

Output FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

From a drift-pass bank read to the FIFO takes about 14 cycles. The sequencer keeps a credit count, starting at the FIFO's 16 entries, takes one for every beat it issues and gets one back for every beat that leaves. It issues only while it holds a credit, so the FIFO never overflows, and with ``bin_ready`` high the drift pass runs at full rate because the round trip is shorter than the FIFO. The rescale entries are fetched ahead of the bank reads so that their latency stays out of the loop.

Test structure
--------------

Every flip-flop becomes a scan flip-flop after the floorplan, stitched into 16 chains of about equal length by placement: 15 on ``core_clk`` and one on ``cfg_clk``, so no chain needs a lockup latch. No chain ends on a synchronizer's first stage. The RTL declares ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``, with the scan outputs tied low until the chains are stitched. Every clock gate takes ``scan_en`` on its test enable. In shift mode the tester drives both clock pins with one 25 MHz clock.

Floorplan
---------

The floorplan is chosen by the study recorded in runs/ and is described, with its sizes derived from the first synthesis, in doc/floorplan.rst.
