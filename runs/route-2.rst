route-2: ties on their pins and bank registers in front of the banks
====================================================================

This run added the two fixes of route-1 to the flow (``rows.tcl`` and
``global_place.tcl``) and kept every other setting, on the RTL of 7babbde
(42,276 cells from synthesis). It went through ``make place`` on 8 threads
and was routed globally straight after placement, as in route-1. For the
figures before the change the committed flow of 486d130 ran on the same
RTL (column "committed").

What the tools said
-------------------

::

   1224 cells fixed in front of the bank pins
   func slow setup_wns 0.071 setup_tns 0.000 hold_wns -0.711
   cells 51970 cell_area_um2 773352 free_row_area_um2 1497506 utilization_pct 51.6

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          140985         90293           64.04%             0 /  3 / 1045
   Metal3          274243        157434           57.41%             4 /  1 / 695
   Metal4          345907        175734           50.80%             1 /  5 / 2129
   Metal5          481672        163165           33.87%             6 /  1 / 780
   Total          1242807        586626           47.20%            11 / 10 / 4649

The registers of every bank now stand in front of their own pins, and the
mean length of a bank's data nets fell from up to 476 um to between 26 and
50 um. Placement also came out shorter and faster, because the hub no longer
had to stretch toward false pin positions.

=============================  ==========  ==========
Figure                         committed   route-2
=============================  ==========  ==========
Setup WNS, func slow (ns)      -2.029      0.071
Setup TNS (ns)                 -79.2       0
Cells after placement          54,313      51,970
Utilization of the free L      54.0%       51.6%
Tie nets into macros (mm)      561         56
Bank data nets, mean (um)      114 to 476  26 to 50
Total wirelength (m)           6.60        5.33
Overflow, 5 iterations         43,774      4,649
=============================  ==========  ==========

Diagnosis
---------

The remaining overflow sat where the north arm meets the hub, in the lowest
260 um of the channels and at the foot of the banks. The nets named in the
router's report there were mostly the crossbar's ``head`` buses and the
crossbar's own nets. Global placement had put 6,100 crossbar cells into the
band between the hub and the bank feet, so the sixteen 60-bit heads spread
out right where the bank wires enter the channels. More router iterations
did not help: after 30 the overflow was 5,327 and the wirelength 5.98 m.

Global placement alone was then compared (without the resizing step) from
this run's ``3_2_place_iop.odb``, each time legalized and routed with five
extra iterations:

==========================================  ========
Variant                                     Overflow
==========================================  ========
As route-2 (density 0.60)                   3,341
Soft blockages over the north arm's sides   11,309
Density 0.70                                1,018
Metal2 0.45 and Metal3 0.35                 861
Metal2 0.35 and Metal3 0.30                 651
Density 0.70, Metal2 0.45 and Metal3 0.35   355
==========================================  ========

Keeping cells off the strips beside the outer north banks made matters
worse, because the hub then grew denser with the same logic. A higher
placement density kept the crossbar in the hub, and easing the Metal2 and
Metal3 adjustments gave the head buses the tracks they lacked.

Fix
---

route-3 uses ``PLACE_DENSITY`` 0.70 and adjustments of 0.4 on Metal2, 0.3 on
Metal3 and 0.15 on Metal4 and Metal5.

Not run
-------

Neither the clock tree nor detailed routing was run on this placement.
The variants in the second table skipped the resizing step, so their figures
compare with each other and not with the flow's.
