signoff-1: make signoff from a clean clone
==========================================

This run is ``make signoff`` on a fresh clone with ``build/`` empty, on 8
threads. The clone was made at 2fcf5d4; synthesis, floorplan, placement and
the tree ran from it. Global routing was then stopped three times for
settings of the flow, and each time the clone was brought to the next
commit with ``git pull`` and ``make signoff`` run again in it. The flow then
restarted from the saved ``4_cts`` database, whose inputs had not changed:

* 2fcf5d4: synthesis to ``4_cts``, then global route, stopped after 25
  minutes while its reroute after power recovery ran ten rounds of rip-up
  (in the side run r4s3, each antenna round took about ten minutes).
* 13c6396 (two rounds of rip-up for incremental reroutes, fewer antenna
  rounds): the first route was stopped after 26 minutes, in which the
  router had dropped the non-default rule of one clock net at a time and
  restarted its rounds 23 times.
* 37027ae takes the tree's non-default rules off the clock nets
  before global routing (504 nets). The first route took 68 s and left 230
  overflowed edges, but the reroute after the first antenna round (387
  violations, 309 diodes) stayed over 15 minutes in the router's search for
  congested nets, and was stopped.
* 555d2cb leaves antennas to the detailed router: global route
  passed, and detailed routing was still running when the session ended.

An earlier clean clone of a37ab11 stopped in the tree's setup repair with
EST-0104 (inconsistent parasitics state); 2fcf5d4 estimates parasitics
again before that repair.

After the tree
--------------

From ``report_stage.tcl`` (one corner a session, placement parasitics) and
``scripts/signoff_own.sh`` on ``4_cts.odb``::

   4_cts func slow setup_wns -0.270 setup_tns -5.3 hold_wns 0.046
   4_cts func fast setup_wns 3.539 hold_wns 0.030
   4_cts shift slow setup_wns 16.089 hold_wns 0.046
   4_cts shift fast setup_wns 17.568 hold_wns -0.055 hold_tns -0.10
   clk_cap  5668 sinks  min 1.639  mean 1.806  max 1.996  macros 1.334 to 1.525
   clk_drn   207 sinks  min 2.090  mean 2.344  max 2.440  macros 2.101 to 2.118
   hold_cells 1270 hold_area_um2 20739 cell_area_um2 876192 hold_pct 2.37

   CHECK func.slow.clk_cap.insertion_ns PASS 2.096 3.0
   CHECK func.slow.clk_drn.insertion_ns PASS 2.568 3.0
   CHECK func.slow.clk_cap.skew_ns FAIL 0.696 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.368 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.558 0.6
   CHECK func.slow.clock_slew_ns PASS 0.431 none
   NOTE layout 55070 cells, 876192 um2 of cells, 1591223 um2 free of 2822700 um2 inside the L, halo 10.0 um
   NOTE layout box side 1940.0 um, 1972.0 um at 52%
   CHECK layout.utilization_pct FAIL 55.06 52

The worst setup paths at slow run from ``u_allocator.oldest_mask[15]`` into
``u_allocator.pointer_mask`` (-0.270 ns) and from ``u_regfile.clear[8]``
into ``u_allocator.write_count`` (-0.258 ns). The shift-mode hold session
took hold from -0.220 to +0.028 ns with 73 buffers with both corners
loaded; read one corner a session, shift fast is -0.055 ns.

The clk_cap pins of the four north banks lead the clk_cap mean by 0.44 to
0.47 ns at slow, over the 0.4 ns of the plan; the east banks and FIFO
port A pins lead by 0.28 to 0.32 ns, and the FIFO port B pins lead the
clk_drn mean by 0.23 to 0.24 ns.

On the same ``4_cts.odb``: the scan flush of all eight chains passed
(chains 0 to 6 of 810 registers, chain 7 of 303), the four-state reset
simulation passed, and ``signoff run --early`` passed lock, constrained,
exceptions and sdc.

Global route
------------

The stage's first route (``5_1_grt``, ten rounds, overflow allowed, no
repair, no antenna round)::

   Metal2          251432        148882           59.21%             0 /  1 / 10
   Metal3          375506        200144           53.30%             1 /  0 /  3
   Metal4          345907        140491           40.62%             0 /  1 / 18
   Metal5          481672        138116           28.67%             3 /  0 / 199
   Total          1454517        627633           43.15%             4 /  2 / 230

With global-route parasitics (``report_stage.tcl``, one corner a session)::

   5_1_grt func slow setup_wns -1.021 setup_tns -46.1 hold_wns -1.184 hold_tns -119.54
   5_1_grt func fast setup_wns 3.657 hold_wns -1.178 hold_tns -204.87
   clk_cap  slow  min 1.343  mean 1.721  max 3.135  macros 1.199 to 2.232  skew 1.936
   clk_cap  fast  min 0.613  mean 0.880  max 2.052  skew 1.504
   clk_drn  slow  min 1.901  mean 2.165  max 2.281  skew 0.404
   5_1_grt shift fast hold_wns -1.178 hold_tns -203.66

The worst hold paths are scan paths between the entries of
``g_ingress[0]`` (-1.178 ns at fast): the capturing entry's clock arrives at
2.18 ns against 0.83 ns at the launching one. The clock paths of the two registers
part at the trunk: the net from ``clkbuf_1_0_0_clk_cap`` to
``clkbuf_2_1_0_clk_cap`` takes 1.008 ns at fast with global-route
parasitics (0.443 pF on the driver's net), where the other branch takes
0.13 ns. That trunk net was routed with a long detour or on the thin lower
layers; the clk_cap maximum rose from 1.996 ns after the tree to 3.135 ns
at slow. A trial on the same ``4_cts`` database (r5g, global route
and the fast func report only) put the clock nets on Metal4 and Metal5
(``set_routing_layers -clock``, in the global-route hook; a first try
through ``FASTROUTE_TCL`` had no effect, since the flow reads that file
only at the floorplan)::

   5_1_grt func fast setup_wns 3.650 setup_tns 0.0 hold_wns -0.437 hold_tns -19.16
   clk_cap  fast  min 0.612  mean 0.708  max 1.201  skew 0.679
   Total          1454517        627568           43.15%             4 /  3 / 235

The hook does so from the commit after this record; the slow corner of the
trial was not read. The worst setup paths are ``write_count`` of
bank 0 (-1.021 ns) and the allocator's ``oldest_mask`` to ``pointer_mask``
(-1.008 ns).

signoff-1-congestion.png is the router's congestion map at the end of the
stage: the hub and the north channels stand at 80 to 100% on most gcells.
signoff-1-route.png is the global route.

Detailed route
--------------

Detailed routing started at 15:48 on 8 threads and converged::

   [INFO DRT-0199]   Number of violations = 30249.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 14108.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 13342.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 809.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 7.         (iteration 4)
   [INFO DRT-0199]   Number of violations = 5.         (iterations 5 and 6)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 7)
   Took 1945 seconds: detailed_route ...
   [INFO GRT-0012] Found 370 antenna violations.
   [INFO GRT-0015] Inserted 503 diodes.

The first antenna round's reroute was running when the session had to
land, so there is no ``5_2_route.odb``, no GDS and no whole ``signoff
run``; runs/signoff.csv is not written.
