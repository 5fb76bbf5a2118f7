Supply of the turned SRAMs
==========================

The first floorplan with turned banks left all eight banks off the power grid. Its floorplan log said so for each of them::

    pdn: g_bank\[0\].u_bank.u_sram is turned and not joined to the grid

An SRAM's ``vccd1`` and ``vssd1`` are rings: met4 bars along the left and right edges and met3 bars along the bottom and top, in R0. The grid joined SRAMs only where a met5 strap crosses a met4 bar. After a 90 degree turn the met4 bars run east-west, parallel to the met5 straps, and the met3 bars run north-south under the met4 obstruction that covers most of the macro, so no strap could reach either.

We now place met5 straps exactly over the turned banks' met4 bars. From each end of a bank the ``vssd1`` bar centre lies 2.23 um in and the ``vccd1`` bar centre 5.63 um in. Each 54.4 um period of the met5 pattern holds a VSS strap with a VDD strap 3.4 um above it and, 22.44 um higher, a VDD strap with a VSS strap 3.4 um above it. The pattern's offset is taken from the first turned bank, every turned bank is placed a whole number of periods from it, and the grid script stops if one is not. The first try put the straps 0.87 um low, because the script gave the strap's lower edge where the grid takes its centre, and the grid tool then reported 20 places where it could not fit a via::

    [WARNING PDN-0110] No via inserted between met4 and met5 at (66.8800, 16.8000) - (480.7000, 17.6700) on VSS

With the offset corrected, the via count on every SRAM supply pin of the chosen floorplan is:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - ``vccd1``
     - ``vssd1``
   * - banks 0 to 7 (turned)
     - 2 via arrays, 508 cuts
     - 2 via arrays, 516 cuts
   * - twiddle copies and rescale table (R0, MX)
     - 28 to 30 vias
     - 28 to 30 vias

Both supply nets pass the grid's connectivity check (``All shapes on net VDD are connected``, and the same for VSS). The floorplan now stops when an SRAM supply pin has no via. The static IR drop has not been analysed yet.
