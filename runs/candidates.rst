Floorplan candidates
====================

The plan's first candidate, three bands of unturned macros, cannot be built. Its outer rows hold three banks and a table, 3 x 683.10 + 479.78 = 2529 um before any gap, and the 52% outline is 2412 um wide at an aspect of 1.5 and 2491 um at 1.6. We compared two arrangements that fit, each placed and globally routed at the rev A and rev B outlines with the same netlist and the 10/5 um halos (halos.rst).

- columns: the eight banks turned in four two-high columns, two at each side, with the tables stacked in a fifth column in the middle. Read ports face the middle, and all east-west traffic crosses the columns in the 187 um gap between their lower and upper banks.
- ring: two turned banks in a column at each edge, two unturned banks in a row along the south and along the north, and the three tables turned in the band between the rows. The rows need 2 x 683.10 um between the columns, so ring only fits at an aspect of 1.6.

.. image:: ring_a_place.png

ring, rev A (ring_a_place.png). The chosen columns floorplan is in columns_a_place.png and doc/floorplan.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Candidate
     - Aspect
     - Rev
     - WNS (ns)
     - Overflow
     - Usage met1 / met2 / met3 / met4
     - Density
   * - 06
     - ring
     - 1.6
     - A
     - 0.587
     - 346,774
     - 151 / 136 / 126 / 96%
     - 66 to 88%
   * - 07
     - ring
     - 1.6
     - B
     - 0.440
     - 350,319
     - 162 / 139 / 132 / 99%
     - 72 to 96%
   * - 11
     - ring
     - 1.5
     - A
     - 0.139
     - 342,010
     - 153 / 139 / 124 / 96%
     - 67 to 84%
   * - 08
     - columns
     - 1.5
     - A
     - 0.377
     - 277,951
     - 134 / 128 / 111 / 86%
     - 56 to 85%
   * - 09
     - columns
     - 1.5
     - B
     - 0.367
     - 296,605
     - 145 / 135 / 119 / 95%
     - 61 to 93%
   * - 10
     - columns
     - 1.6
     - A
     - 0.560
     - 303,395
     - 142 / 133 / 115 / 92%
     - 57 to 82%

Neither candidate routes: both ask for more tracks than met1 to met3 hold (overflow.rst). Columns overflows a fifth less than ring in rev A and a sixth less in rev B, and its placed slack meets the plan's limit with room at both. Ring spends the band between its rows, where the lanes should sit, on the three tables, so the lanes and the crossbar spread over every channel of the block. Columns keeps its tables in one column of their own and leaves the middle gap and the channels beside the tables to the logic. We chose columns at the plan's aspect of 1.5, which overflowed less than at 1.6.

The congestion maps below are 100 um squares of the global router's overflow, north at the top, darker for more (``@`` is 4712 track-edges in one square for columns and 2981 for ring). Columns congests where the middle gap meets the table column. Ring congests over the whole band between its rows::

    columns, rev A (run 08)          ring, rev A (run 06)

     .........    .......            ........ ..::...... .
     .........   ... ....                ::......-.......
             :    :                      .:      :      ..
             :.   :                      .:      :.     ..
             :. . :                      .:    .:*..    ..
        ..  .--:::-.                     -#=:--#@@#*-::::.
        ....=++++=-:   .             .  .-+.  -%=::#:   .    .
    .   :::-*@#+++#-::.:   ..        :.::**.. -*.  +:    .....
    :::--==++#+-:=+---:... ..        :-=::=-..=*   +:   ......
    .::---=---:..::--::.. ...        =...-+*=+*%+-.*=-..::...=
    :...--:::+:  .=....:.. :.        :   .*%*#@@@%%@%%+=:.   .
    :   :...:::.:::..  .   ..        .   :++===+*@%*++::..   .
    .   .. ..:.....    .             .   .:.....:+-:..  ..
        ..   .    .    .                 .:      -..    ..
        ..   .    .                      ..      :.     ..
    .   ..   .    .                       ...  ..-. .:. .
    ..........-..:.

Not run: the detailed router, the clock tree and any hold repair, for either candidate.
