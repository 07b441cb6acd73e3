place-3 to place-5: closing the allocator at placement
======================================================

Three placement runs, 8 threads each, followed the restructured allocator of
place-2. Each decided one change.

=======  ==============================================  =====================================
Run      Inputs                                          Change it decided
=======  ==============================================  =====================================
place-3  fd6aac9 with the setup repair of 1004592,       free-slot budget from a register
         1,900 um box, from the placed database of
         place-2
place-4  d53dffa with the scan_en bound of 8b1dee0,       free tally ahead of the grant count
         1,940 um box, from synthesis
place-5  8b1dee0, 1,940 um box, from synthesis          site encode and rotation to the crossbar
=======  ==============================================  =====================================

What the reports said
---------------------

place-3, with setup repair no longer allowed to buffer, had no rebuffer
chains left, and the allocator path stood at -1.437 ns. It ran from
``write_count`` through the free-slot subtract (``drain_count - write_count +
2048``) and its compare into the budget, which fans out to every group::

   0.372 0.372 u_allocator.write_count[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.647 1.020 u_allocator._18233_/Y (sg13g2_xnor2_1)
   ...
   0.220 4.119 place22652/X (sg13g2_buf_16)
   0.633 4.752 place22650/X (sg13g2_buf_16)

place-4 registered the budget's free-slot tally, computed from the next write
count. The path then ran from ``grant_q`` through the ingress at-risk signal,
the cap of seven and the grant count into that register (-2.561 ns). The
tally's next value is now a compare of this cycle's free slots against every
possible grant count, made ahead of the grants, and the grant count only
selects it.

place-5 met everything but 14 ns of TNS in the grant path::

   func slow setup_wns -0.623 setup_tns -14.105 hold_wns -0.693
   Startpoint: u_allocator.oldest_mask[10]$_DFF_PN0_
   Endpoint: u_allocator.bank_site_q[31]$_DFF_PN0_

The last five levels of that path were the encode of the one-hot rank to a
site number over 64 list positions and the rotation by the write count. The
allocator now registers each rank's site one-hot with the write count's low
bits, and the crossbar selects the rank for each bank in the next cycle
(300f98f).

=====================  ==========  ==========  ==========  ==========
Figure                 place-2     place-3     place-4     place-5
=====================  ==========  ==========  ==========  ==========
Box (um)               1,900       1,900       1,940       1,940
Setup WNS (ns)         -5.664      -5.386      -2.561      -0.623
Setup TNS (ns)         -280.7      -228.6      -25.8       -14.1
Allocator WNS (ns)     -1.483      -1.437      -2.561      -0.623
Hold WNS (ns, ideal)   -0.675      -0.675      -0.697      -0.693
Cell area (um2)        806,688     805,242     800,134     798,722
Utilization (rows)     58.3%       58.2%       53.4%       53.3%
=====================  ==========  ==========  ==========  ==========

The worst path of place-2 and place-3 (scan_en into the clk_ts sampling
register, -5.7 and -5.4 ns) was a constraint gap, closed in place-4 by the
static bound on scan_en. Utilization here is the flow's figure, cells over
free rows; the CI floorplan check measures the free area inside the L.
