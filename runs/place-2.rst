place-2: the restructured allocator
===================================

``make place`` from a clean clone of fd6aac9 (restructured allocator, register
port command in clk_cap, stitching supplies connected), 1,900 um box, 8
threads, 9 minutes from synthesis to the placed database.

What the reports said
---------------------

::

   func slow setup_wns -5.664 setup_tns -280.684 hold_wns -0.675
   func fast setup_wns -4.384 setup_tns -137.576 hold_wns -0.281
   shift slow setup_wns 16.646 setup_tns 0.000 hold_wns -0.675
   cells 55880 cell_area_um2 806688 free_row_area_um2 1384057 utilization_pct 58.3

Total negative slack fell from -1989.5 ns to -280.7 ns, but three path groups
still failed::

   Startpoint: scan_en (input port clocked by clk_cap)
   Endpoint: u_timebase.ts_sample[19]$_DFF_P_        Path Group: clk_ts   -5.664
   Startpoint: u_allocator.write_count[3]$_DFFE_PN0P_
   Endpoint: u_allocator.pointer_mask[7]$_DFFE_PN1P_ Path Group: clk_cap  -1.483
   Startpoint: scan_en (input port clocked by clk_cap)
   Endpoint: u_drain.u_two_gate.u_cell               Path Group: clk_drn  -0.589

Diagnosis
---------

The worst path is not functional. The functional SDC leaves ``scan_en`` free
so that the flow repairs hold on the scan paths, and it was timed as a clk_cap
input into the clk_ts sampling register and the clk_drn clock gates, with the
nearest edges of the two clocks as its budget. ``scan_en`` is static in the
functional mode, so it needs a bound like the other asynchronous inputs
rather than a clk_cap budget; the constraints are being changed.

The allocator path is the one functional miss. Of its 9.21 ns, 3.2 ns are two
chains of 20 and 8 ``sg13g2_buf_1`` rebuffer cells in series that setup
repair inserted::

   0.107    2.449 ^ rebuffer30860/X (sg13g2_buf_1)
   0.099    2.548 ^ rebuffer30859/X (sg13g2_buf_1)
   ...
   0.113    4.241 ^ rebuffer30842/X (sg13g2_buf_1)

Fix
---

Setup repair at placement now runs without the buffer move (sequence
``unbuffer,sizeup,swap,clone,split``), and its added cells are connected to
the supplies (1004592). The same commit moves the trial box to 1,940 um.

=====================  ==========  ==========
Figure                 place-1     place-2
=====================  ==========  ==========
Logic cells (synth)    39,023      39,618
Cells after place      55,659      55,880
Cell area (um2)        804,051     806,688
Setup WNS (ns)         -4.037      -5.664
Setup TNS (ns)         -1989.5     -280.7
Allocator WNS (ns)     -3.913      -1.483
Hold WNS (ns, ideal)   -0.737      -0.675
=====================  ==========  ==========
