Global-route overflow
=====================

No run routes. The chosen floorplan at rev A (run 08) asks the global router for a third more met1, over a quarter more met2 and a tenth more met3 than the block holds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            160588        215802          134.38%            14 /  0 / 91204
    met2            174219        222966          127.98%             0 / 29 / 74409
    met3            186922        208265          111.42%             8 /  0 / 67907
    met4            172894        149143           86.26%             0 / 12 / 44431

These are totals over the whole block, not a few hot spots that placement could spread, and the congestion maps in candidates.rst show the overflow over the middle third of the block.

Cause
-----

The macros cover 73% of the 52% core, and the 1.03 mm2 left for 0.54 mm2 of cells is cut into channels 40 to 190 um wide. The placer fills every channel to the same density, so each lane, post slice and the crossbar end up spread over the whole block. In ring the registers of one lane sat with a spread (one standard deviation) of 400 to 600 um east to west. The wire they need grows with that spread. Probe 18 placed the same netlist in a single 1 mm2 block beside the macros. Its logic needed about 2.2 m of wire (half-perimeter) where ring needs about 4.9 m, and it routed globally with an overflow of 15,098, mostly on met1.

Tried
-----

Runs 14 to 17 are probes on a slightly earlier netlist (runs/README.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Outcome
   * - 10, 11
     - aspect 1.6 for columns, 1.5 for ring
     - 303,395, 342,010
     - both worse than the other aspect
   * - 12
     - slew bound of 1.5 ns (the cells' own) in place of 0.75 ns
     - 269,451
     - 58,000 um2 fewer buffers, regions 52% to 74%, overflow 3% lower
   * - 13
     - 35% utilization, a core 13% larger
     - 256,923
     - the placer spreads the logic further, overflow 8% lower
   * - 14, 15
     - target density 0.80 and 0.92 in place of 0.62 (ring)
     - not recorded
     - half-perimeter wire 5 to 8% shorter, slack -2.3 ns at 0.92
   * - 16
     - routability-driven placement
     - 313,557
     - worse, with a slack of -4.465 ns
   * - 17
     - a 30% density limit over the columns' middle gap
     - 
     - legalization failed
   * - 22 to 25
     - each lane, the sequencer, the accumulator and the output FIFO in a compact region during global placement (compact_regions.rst)
     - 925,614 at 52%
     - the regions grow along the channels, wire gets longer, worse at every outline
   * - 26 to 30
     - 40% down to 15% utilization (outline_sweep.rst)
     - 217,897 to 27,564
     - overflow falls with the added tracks but remains at the table column
   * - 31, 32
     - a soft blockage over the table column
     - 421,473, 275,294
     - worse

Open
----

The floorplan as chosen cannot be routed, and no setting of placement alone changes that. Two changes would each help, and neither is the floorplan's to make.

- The design-wide 0.75 ns slew bound in the constraints was meant for the SRAM inputs. With a 1.5 ns bound the timer still holds those pins to the SRAM views' default limit of 0.5 ns (it reports 0.5 ns at ``csb0``), so the cells could keep their own 1.5 ns limit. Run 12 shows what that saves.
- The logic must sit in fewer, larger places. That needs fewer or larger gaps between macros, which at 73% macro cover means a different macro set (for example four 1024 x 32 banks in place of eight 512 x 32) or fewer lanes (LANES = 2 takes about two fifths off the cells and halves the crossbar).

A third point came out of runs 21 to 32. The rescale table stands across the columns' middle gap at every outline, and the east-west nets of the gap must pass it in narrow channels. Global routing overflows there even at 15% utilization, and the detailed router of run 21 stopped on shorts over that table (clock_tree_route.rst). The passage past the tables has to be freed by the macro arrangement, which no setting of the present floorplan does.

Until then the region density stays above the plan's 65%, and the default build runs through the clock tree into a detailed route that does not close.
