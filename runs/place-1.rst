place-1: first placement of the full RTL
========================================

The first run of the flow on the complete RTL went from synthesis to
detailed placement at the 1,900 um box, with scan flops from the floorplan
and 8 threads. Its RTL was that of d777f52 with the allocator as it stood in
the working tree during the run, and its flow files are those committed in
e1c8d3e. It decided two RTL changes, so the figures below are kept only as the
starting point.

What the reports said
---------------------

The early sign-off passed (SIGNOFF PARTIAL, no failing item), and the CI
floorplan check passed. Setup at the slow corner did not::

   func slow setup_wns -4.037 setup_tns -1989.541 hold_wns -0.737
   func fast setup_wns 2.644 setup_tns 0.000 hold_wns -0.308
   cells 55659 cell_area_um2 804051 free_row_area_um2 1384057 utilization_pct 58.1

The two worst paths were of two kinds::

   Startpoint: u_reg_port.access_addr[1]$_DFFE_PP_ (clocked by clk_reg)
   Endpoint: u_reg_port.read_data[8]$_DFFE_PP_ (clocked by clk_cap)
   Path Group: path delay
             -4.037   slack (VIOLATED)

   Startpoint: u_allocator.head[1]$_DFF_PN0_
   Endpoint: u_allocator.bank_site_q[27]$_DFF_PN0_
   Path Group: clk_cap
            -11.639   data arrival time
             -3.913   slack (VIOLATED)

Diagnosis and fix
-----------------

The register port's held clk_reg command ran through the register decode, the
ingress clear and the allocator inside one clk_cap cycle, against the
8.333 ns crossing bound. The command is now copied into clk_cap registers
under the synchronized request, and the register file registers its write
strobes one cycle ahead of the edge at which the write lands (676a2e8).

The allocator path runs from the epoch queue read through the rotation, two
prefix counts and the bank assignment, about 60 cells deep after repair. The
allocator is being restructured with the two oldest epochs in registers of
their own and a registered free-slot count, with the same cycle behaviour.

Setup repair strung 62 rebuffer cells onto the reported paths. They are a
symptom of the two RTL faults and were not pursued.

=====================  ==========
Figure                 place-1
=====================  ==========
Logic cells (synth)    39,023
Cells after place      55,659
Cell area (um2)        804,051
Utilization (free)     58.1%
Setup WNS (ns)         -4.037
Setup TNS (ns)         -1989.5
Hold WNS (ns, ideal)   -0.737
=====================  ==========

Not run: clock tree, routing, and any sign-off group beyond the early run.
