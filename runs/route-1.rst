route-1: global route of the committed floorplan
================================================

This run took the RTL and flow of 8b1dee0 through ``make place`` at the
1,940 um box on 8 threads, and then ran ``global_route`` with the committed
tracks and layer adjustments straight on ``3_place.odb``, with five extra
iterations and no clock tree. It decided the tie and bank register fixes of
route-2.

What the tools said
-------------------

Placement reached 53.3% of the free L with setup at -0.623 ns (func, slow).
The routability-driven global placement already saw half of the die over
capacity::

   [INFO GPL-0042] Number of overflowed tiles: 36845 (50.92%)

The router kept 49,174 overflowed edges after its extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          140985        115509           81.93%             1 /  6 / 10818
   Metal3          274243        190909           69.61%             7 /  1 / 10251
   Metal4          345907        215790           62.38%             1 /  8 / 18938
   Metal5          481672        184392           38.28%             7 /  1 / 9167
   Total          1242807        706600           56.86%            16 / 16 / 49174
   [INFO GRT-0018] Total wirelength: 6463324 um

As in cts-1, the overflow lay mostly in the north arm, over the bank
columns as well as in the channels, and the router also sent wires through
the notch, where every layer has zero capacity.

Diagnosis
---------

The placed cells were counted by unit and region and each net's
half-perimeter length measured. Two faults stood out, and neither was the channel
width.

The tie cells were far from their pins. The floorplan step splits the ties
before the macros are placed, so 6,755 ties start out at the pins of
unplaced macros at the origin::

   [INFO RSZ-0042] Inserted 1522 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 5233 tie sg13g2_tiehi instances.

About 2,160 of them drive SRAM bit mask and BIST pins. Global placement left
them in clusters in the hub, one cluster per bank. The tie of bank 4's
``A_BM[5]`` went from (67.5, 11.3) at the floorplan to (587.9, 864.9), while
its pin is at (256.0, 1200.7). The tie nets into macros added up to 568 mm
of half-perimeter length, 13% of the design's total, and most of it ran
through the arm mouths.

The registers of banks 4 to 7 sat in the wrong places. The write and read
registers of banks 4 and 5 were in the channel of banks 6 and 7, and most of
bank 7's were in the east strip of the lower arm. To find out why, every
cell except the 2,160 macro ties was frozen and global placement run alone. The
ties of the flat banks landed on their pins, and those of the turned banks
landed 333 um away:

========  ======  ==================  ==================
Bank      Orient  Pin (um)            Tie placed at (um)
========  ======  ==================  ==================
0         MX      (1142.5, 399.6)     (1141.2, 397.2)
4         R90     (256.0, 1200.7)     (587.5, 865.4)
7         R270    (753.8, 1850.2)     (1085.4, 1515.0)
========  ======  ==================  ==================

The offset is (+333, -333) um, half the difference of the macro's sides
((784.48 - 118.78) / 2). The global placer of this OpenROAD build takes the
pins of an R90 or R270 macro about the centre of the unturned outline, so
every cell wired to banks 4 to 7 is pulled toward a point east and south of
its pin. The mean length of a bank's data nets was 134 to 207 um on the
flat banks and 351 to 422 um on the turned ones.

Fix
---

Two changes went into route-2:

* ``global_place.tcl`` splits the ties again after global placement, which
  puts each tie on its pin, and detailed placement then moves it onto the
  nearest row outside the halo.
* ``rows.tcl`` fixes every cell on a bank signal pin just outside the halo
  in front of that pin before global placement, and ``global_place.tcl``
  frees these cells again afterwards. The other cells are then placed
  against correct pin positions.

The tie fix alone, tried on this run's placed database and legalized,
removed two thirds of the overflow:

=========================  ==========  ===================
Figure                     route-1     route-1, ties split
=========================  ==========  ===================
Tie nets into macros (mm)  568         33
Total wirelength (m)       6.46        5.67
Overflow, 5 iterations     49,174      15,758
=========================  ==========  ===================

Not run
-------

The clock tree, repair after global routing and detailed routing were not
run on this placement. The congestion report lists at most 20,000 gcells,
so its counts by region are partial.
