route-3: denser placement and eased Metal2 and Metal3, through the tree
=======================================================================

This run took the flow of route-2 with ``PLACE_DENSITY`` 0.70 and layer
adjustments of 0.4 (Metal2), 0.3 (Metal3) and 0.15 (Metal4, Metal5), on the
RTL of 7babbde and 8 threads, through placement, the clock tree and the
flow's global route. The clock tree used the clock scripts as committed in
486d130, because the working copies stopped in ``clock_taps.tcl`` with
``invalid command name "NULL"``. Global routing kept 166 overflowed edges
after 30 iterations, so detailed routing, fill and GDS were not started.

What the tools said
-------------------

Placement, and global route straight after it with five extra iterations::

   func slow setup_wns -0.830 setup_tns -3.683 hold_wns -0.701
   cells 51806 cell_area_um2 772103 free_row_area_um2 1497506 utilization_pct 51.6
   Total          1454517        544706           37.45%             3 /  2 / 267

The worst placed path is not functional. It runs from the clk_ts lockup
latch of chain 7 into the SCD pin of a clk_drn flop, timed between the two
clocks' nearest edges 1.6 ns apart::

   Startpoint: scan_lockup_7_2 (negative level-sensitive latch clocked by clk_ts)
   Endpoint: u_drain.read_pointer[1]$_DFFE_PN0P_
             -0.830   slack (VIOLATED)

The worst functional path (clk_cap) is -0.334 ns, from ``u_drain.drain_count``
into ``u_drain.copy_record``.

After the tree::

   4_cts func slow setup_wns -0.528 setup_tns -142.5 hold_wns -0.096 hold_tns -2.97
   4_cts func fast setup_wns 1.435 setup_tns 0.0 hold_wns -0.211 hold_tns -8.83
   hold_cells 1680 hold_area_um2 27434 cell_area_um2 885336 hold_pct 3.10

The flow's global route (``5_1_grt``)::

   Metal2          251432        156322           62.17%             0 /  1 /  1
   Metal3          375506        214837           57.21%             1 /  0 /  7
   Metal4          345907        146071           42.23%             0 /  1 / 30
   Metal5          481672        145770           30.26%             2 /  0 / 128
   Total          1454517        663000           45.58%             3 /  2 / 166
   [ERROR GRT-0116] Global routing finished with congestion.

route-3-congestion.png is the router's congestion map after placement (all
layers; the macros and the notch show as full).

=============================  ==========  ==========  ==========
Figure                         committed   route-2     route-3
=============================  ==========  ==========  ==========
Setup WNS, func slow (ns)      -2.029      0.071       -0.830
Setup WNS, clk_cap (ns)        \-          \-          -0.334
Utilization of the free L      54.0%       51.6%       51.6%
Overflow after placement, 5    43,774      4,649       267
Wirelength after placement     6.60 m      5.33 m      4.93 m
Overflow after the tree, 30    \-          \-          166
=============================  ==========  ==========  ==========

Diagnosis
---------

All but four of the 152 gcells that the final report lists lie over the
north banks, in the horizontal direction, at capacities of 0 to 2. They
line the TopMetal1 strap columns, where the upright macro grid drops a
Metal4 to TopMetal1 via stack onto every supply stripe of the bank, every
11.24 um. The router counts those Metal5 pads as closing the column, so a
wire can cross an upright bank only between them. The nets that crossed
were clock leaves of ingress FIFO entries placed beside the outer north
banks, repair buffers and a few ``write_record`` nets.

A trial of global placement alone, with hard placement blockages over the
strips beside banks 4 and 7 and the settings of this run, left 194 overflowed
edges after five iterations (267 in this run), of which 58 on Metal5. It
was not run through the flow.

Open
----

* Global route after the tree still overflows (166). The two candidates
  are the blockages above and fewer via stacks on the upright banks in
  ``pdn.tcl``. Neither has been tried through the tree, and the second needs
  an IR drop check.
* The clk_ts to clk_drn lockup step of chain 7 is timed as a synchronous
  path in the func mode.
* Detailed routing, fill and GDS were not run, so there is no DRC count.
