Routing demand by net class
===========================

The columns floorplan at the specification's 52% has every macro arrangement overflow where the traffic meets in the middle of the block (Global-route overflow, Outline sweep). Here we measured which nets make that demand. We took the placement of the default build (run 21), ran the global router on it again with the capacity adjustments of the flow and had it write its route guides (run 40). It gives the same figures as the global route of the default build::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            159581        210765          132.07%            20 /  0 / 87056
    met2            173885        220300          126.69%             0 / 24 / 73754
    met3            185460        204718          110.38%             9 /  0 / 64647
    met4            173756        147604           84.95%             0 / 11 / 45441

Measurement
-----------

scripts/route_demand.py reads the placed DEF and the guides. It follows every net through the combinational cells back to the registers, macros and ports that drive it and forward to the ones it reaches, and gives the net a class from those two sets. A net of the crossbar's select tree is therefore counted with the bank read data, and a net of the write select with the bank writes. Clock nets are the nets on a clock pin, and a scan net is one whose cone ends only at scan data pins or scan outputs.

Wire is counted in gcell edges of 6.9 um, on met1 to met4, as the router counts its demand, so its totals agree with the router's to within 3% on every layer. For capacity we spread each layer's derated resource from the router's log over the gcells in proportion to their area outside the macros. That model overflows by 294,925 against the router's 270,898, close enough to find the overflowing edges. Each overflowing edge shares its overflow among the nets that cross it. The middle is the table column with the channels beside it (x from 930 to 1491 um) and the columns' middle gap (y from 696 to 830 um), and it holds half of the overflow. The last column gives the overflow that would remain if the class alone were taken out and nothing were rerouted.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Wire (mm)
     - Share of wire
     - Wire on overflowing edges
     - Share of overflow
     - Overflow in the middle
     - Overflow without the class
   * - bank write data and rows
     - 5,651
     - 1,237.8
     - 22.7%
     - 85%
     - 31.3%
     - 42,916
     - 174,478
   * - lane internal
     - 24,815
     - 1,163.4
     - 21.3%
     - 66%
     - 14.8%
     - 18,675
     - 234,511
   * - everything else
     - 18,929
     - 946.4
     - 17.3%
     - 60%
     - 12.1%
     - 19,641
     - 239,989
   * - bank read data
     - 3,733
     - 456.3
     - 8.4%
     - 87%
     - 11.4%
     - 20,489
     - 249,153
   * - raw feedthrough
     - 968
     - 446.4
     - 8.2%
     - 73%
     - 9.0%
     - 10,870
     - 253,534
   * - twiddle reads
     - 1,015
     - 264.0
     - 4.8%
     - 82%
     - 7.1%
     - 12,961
     - 265,846
   * - clock nets (ideal, before the tree)
     - 107
     - 233.1
     - 4.3%
     - 60%
     - 3.4%
     - 5,358
     - 276,098
   * - register interface
     - 1,124
     - 155.2
     - 2.8%
     - 74%
     - 2.9%
     - 7,727
     - 282,071
   * - scan_en and test_mode
     - 786
     - 193.9
     - 3.6%
     - 59%
     - 2.1%
     - 3,389
     - 279,185
   * - lane to post
     - 948
     - 73.3
     - 1.3%
     - 73%
     - 1.2%
     - 1,199
     - 287,915
   * - sequencer to lanes and crossbar
     - 391
     - 49.0
     - 0.9%
     - 90%
     - 1.2%
     - 1,962
     - 288,856
   * - post to out
     - 1,000
     - 81.8
     - 1.5%
     - 53%
     - 1.0%
     - 147
     - 289,485
   * - rescale
     - 314
     - 44.3
     - 0.8%
     - 79%
     - 1.0%
     - 2,709
     - 290,272
   * - scan chains
     - 181
     - 37.7
     - 0.7%
     - 72%
     - 0.7%
     - 589
     - 291,172
   * - bin stream
     - 304
     - 57.5
     - 1.1%
     - 50%
     - 0.5%
     - 111
     - 292,034
   * - count stream
     - 231
     - 14.7
     - 0.3%
     - 78%
     - 0.2%
     - 115
     - 293,740
   * - reset fanout
     - 12
     - 4.5
     - 0.1%
     - 81%
     - 0.1%
     - 244
     - 294,397
   * - clock-gate enables
     - 31
     - 0.5
     - 0.0%
     - 41%
     - 0.0%
     - 9
     - 294,896
   * - all nets
     - 60,540
     - 5,459.8
     -
     - 72%
     -
     - 149,111
     - 294,925

Net counts include the repair buffers. "Everything else" is mostly the nets inside the post slices (346 mm), the accumulator (251 mm), the sequencer (183 mm) and the output FIFO (131 mm). The bank writes split into 821 mm from the lane results and the accumulator to the bank write registers and 417 mm from those registers to the SRAM pins. The bank read data split into 116 mm from the SRAM pins to the read registers and 340 mm from there to the lanes and the accumulator.

The scan chains add branches to functional nets as well. Over all 10,258 links the distance from each driver to the next scan data pin is 341 mm, and only 240 links are longer than 200 um, so the chains cost about 6% of the wire at most, whatever the class of the net that carries them.

Cause
-----

No class makes the overflow alone. The router's demand is 783,387 gcell edges (5.4 m of wire) against a capacity of 692,682 edges (4.8 m) outside the macros, so the block is 13% over its whole capacity before any hot spot is counted. Every class of any size runs 50 to 90% of its wire on overflowing edges. Taking out the largest class, the bank writes, would still leave 174,478.

The wire comes from the spread of the logic. Each lane has its 850 registers spread over 280 to 580 um (one standard deviation) east to west, and the accumulator over 458 um. Every lane result bit goes to the write select of all eight banks, which stand in four columns across the block, so the crossbar writes are the largest class and cross the middle more than any other. The bank registers sit away from their macros, near the lanes and the middle of the table column (the write data registers of bank 0 at a mean of x = 1180, y = 1024 um, about 1.1 mm east of its pins), so the wire between a register and its SRAM is long as well. The 129 feedthrough bits cross the whole width once, as the specification requires, and take 424 mm from the first stage to the second. That is 38% above the straight 2.38 mm a bit, because the rescale table covers the height of the feedthrough pins in the table column and the bits must go round it.

Tries
-----

We tried one change of placement, with a scratch copy of the floorplan scripts (run 41). The read data registers of each bank and table, and the write data registers of each bank, were held in 24 um regions along their macro's data pins, so that the half-cycle path from the SRAM and the path to it stay short. Where a read region faced a write region across a 41 um channel it gave way along the channel, and the region that the register interface's own region cut to 10 um was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - met1
     - met2
     - met3
     - met4
     - Overflow
     - Placed WNS (ns)
     - WNS at global route (ns)
   * - 40, as placed by the default build
     - 87,056 (132.1%)
     - 73,754 (126.7%)
     - 64,647 (110.4%)
     - 45,441 (85.0%)
     - 270,898
     - 0.320
     - -1.369
   * - 41, data registers beside the macros
     - 90,137 (131.2%)
     - 74,019 (127.9%)
     - 68,511 (110.7%)
     - 45,913 (86.6%)
     - 278,580
     - 0.203
     - -1.713

The wire only moved. From the registers to the SRAMs it fell from 417 to 183 mm for writes and from 116 to 26 mm for reads, and from the lanes to the write registers it rose from 821 to 1,135 mm, with the read registers to the lanes from 340 to 437 mm. Overflow rose by 3% and slack fell, so the change is not proposed for the flow. We did not try a scan order by nearest neighbour, because the chains are at most 6% of the wire, nor moving the feedthrough to the north strip. In rev B the strip above the tables is about 56 um high, and by our estimate its horizontal tracks are hardly more than the 129 bits need.

Open
----

The demand must come down by about a third before the block can route, and the measurement points to the architecture and the macro arrangement rather than any placement setting. The crossbar writes and the lanes' own wire are the two largest items. Fewer lanes (the specification accepts two) would halve the write fan-out and take about two fifths off the cells. Banks placed so that the lanes sit between the read and the write ports of the banks they use most would shorten both the crossbar and the lanes, and this needs the table column out of the middle gap. Neither was tried here. The clock nets were counted as ideal nets before the tree, and the detailed router was not run on run 41.

Run 40 is rebuilt by running the global route of flow/groute.tcl on the placed database of the default build with ``write_guides`` after it, then ``python3 scripts/route_demand.py --def place.def --guides route.guide --lef`` (the cell and SRAM LEFs) ``--cross 930 1491 696 830 --nets net_class.txt``, with ``--resources`` taken from the derated resources in the router's log.
