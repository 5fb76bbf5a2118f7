Mutation runs
=============

The first mutation run (``signoff run signoff/ftdmx.toml --only mutants``, at commit 8fec773) stopped before drawing any mutant, because the workload run failed on the RTL as synthesis reads it while it passed on the RTL as written::

    error run: with no mutant on, run test=workload of ftdmx_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL sink at cycle 11910: frame list entry 0 beat 0 (bin 0, channels 0..3)
    ... WARNING: Writing and reading addr0=100100101 and addr1=100100101

The first signals to differ were the sequencer's request rows (``fft_row``, ``drift_row``), from the first clock edge. The sequencer placed each row with a part-select at a variable offset (``fft_row[9 * fft_bank[o] +: 9]``). Synthesis lowers that to a shift, written back as a part-select with a negative base that is wider than its source, and the simulator evaluates that form wrongly (a three-line case gives 0x3 for 0x1ab at offset -9). The garbage rows then made port 0 and port 1 of a bank meet on one row, which is what the SRAM model's warning shows. We rewrote the loop as a compare against each bank (commit 2e72ee7). The logic is the same, and a formal equivalence run of the two versions proved all 1,755 points.

The second run drew its mutants and caught 23 of 30 over all modules (bar 26) and 16 of 20 in control logic (bar 14). The survivors needed frames the bench did not have: a stage output of 2^14 (the shift of 2), stage-0 sums with bit 29 on real second operands, rescale entries with k = 127, and SWEEP_STEPS values such as 0x108. After those tests were added (commit b79d32e), the run caught 26 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Time
   * - first, as written
     - not drawn
     - not drawn
     - 20 s
   * - after the row rewrite
     - 23 of 30
     - 16 of 20
     - 128 s
   * - after the new frames
     - 26 of 30
     - 17 of 20
     - 262 s

Four survivors remain, and no port-level test can see them: a bank-5 drift row bit that no 7-bit k reaches, a post slice valid on lane 2 that the output stage does not read (lane 0's valid stands for all lanes), a lane's valid reset that causes one stray bank write before the first frame overwrites it, and a clock gate's test enable stuck at 1, which only reloads the same data.
