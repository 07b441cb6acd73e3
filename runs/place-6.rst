place-6: placed setup within the target
=======================================

``make place`` from a clean clone of 300f98f on 8 threads, 1,940 um box,
4 minutes from synthesis to the placed database. This is the trial
netlist's placement of record.

::

   func slow setup_wns -0.227 setup_tns -2.165 hold_wns -0.693
   func fast setup_wns 2.970 setup_tns 0.000 hold_wns -0.288
   shift slow setup_wns 17.812 setup_tns 0.000 hold_wns -0.693
   shift fast setup_wns 18.403 setup_tns 0.000 hold_wns -0.288
   cells 53874 cell_area_um2 804699 free_row_area_um2 1497506 utilization_pct 53.7

Setup at the slow corner in func is within 5% of the period (-0.42 ns). The
worst path now starts at the write count's low bits, which select each bank's
rank in the crossbar, and ends at a crossbar record register::

   Startpoint: u_allocator.grant_base_q[1]$_DFF_PN0_
   Endpoint: u_crossbar.g_port[0].record_q[49]$_DFF_P_
             7.881   data arrival time
            -0.227   slack (VIOLATED)

Hold is shown with ideal clocks and is left for the tree. The chains stitched
after global placement:

=====  ======  ========  =======================
Chain  Length  Lockups   Domains
=====  ======  ========  =======================
0-6    809-810 0         clk_cap
7      303     2         clk_reg, clk_drn, clk_ts
=====  ======  ========  =======================

Synthesis counted 38,944 logic cells and 3,285 buffers (crossbar 16,494,
allocator 9,165, ingress 7,443). The cell area after placement is
804,699 um2. Not run: clock tree, routing and the whole sign-off; the early
sign-off runs in CI on the globally placed database.

=====================  ==========  ==========
Figure                 place-5     place-6
=====================  ==========  ==========
Setup WNS (ns)         -0.623      -0.227
Setup TNS (ns)         -14.1       -2.2
Logic cells (synth)    39,618      38,944
Cell area (um2)        798,722     804,699
=====================  ==========  ==========
