route-4: global route without overflow on the 2,000 um box
===========================================================

Six trials (route-4a to route-4f) ran synthesis, placement, the tree and the
flow's global route with repair on a copy of the working tree, on 7 threads
(route-4d on 8, route-4f on 6). Each trial added fixes to the one before, and
route-4e is the flow of d9d7c2e up to global route. Detailed routing was not
started in any of them.

Cause
-----

signoff-3 left 282 overflowed edges, 236 of them on Metal5. The congestion
report put every Metal5 edge over the upright banks 4 to 7, in gcells with a
capacity of 0::

   violation type: Horizontal congestion
     srcs: net:g_bank\[6\].u_bank.write_record\[9\]
     comment: capacity:0 usage:1 overflow:1

Three things met there. Metal5 is the only routing layer over a turned bank.
The grid dropped a stack from every TopMetal1 strap to every Metal4 supply
pin of the bank, each 4.0 by 2.81 um, so that along a strap column about
half of the Metal5 tracks were closed. And the scan chains were stitched in
east-west strips, so that every strip in the north arm hopped across the
banks from one channel to the next. The stacks from Metal1 to TopMetal1 in
the hub, ten cuts wide at a 50 um pitch, also closed about 15% of the
Metal2 and Metal4 tracks.

Fixes
-----

- route-4a: the box grows to 2,000 um (the locked outline), TopMetal1 straps
  stand 100 um apart, repair at global route is on, and clock nets keep the
  tree builder's non-default rule.
- route-4b: as route-4a with ``PLACE_DENSITY`` 0.60. Worse at the tree and
  at global route; not kept.
- route-4c: stacks of three cuts in the hub and one cut row over the upright
  banks (``flow/pdn.tcl``); the bank control registers (write valid, both
  counters, read pending, read full) fixed at the control pins for global
  placement, and the cells on the bank pins anchored outside the halo
  instead of inside the macro, as ``flow/rows.tcl`` had done; the
  clock-path slew limit in both SDCs.
- route-4d: scan strips run north-south in the north arm
  (``flow/scan_stitch.tcl``); every macro is shifted so that the Metal2
  tracks along its pin edge cross all its pins, which removed the router's
  409 warnings of pins off the grid (DRT-0418); hold margin of 1.2 times
  the SRAM hold checks in the repair sessions; setup margin 0.1 ns after the
  tree; antenna repair at global route. The 19 edges left were all over
  bank 7, on records from the crossbar's bank 7 registers, which sat in the
  strip between the bank stack and the notch. The antenna repair's reroute
  then stopped the stage (GRT-0232).
- route-4e: that strip gets a placement blockage (``flow/rows.tcl``), and
  the global route runs with the stock flags, without ``-allow_congestion``.
- route-4f: as route-4e with the tree's clock wires estimated on Metal4 and
  Metal5. Its tree differed, and the first global route ended at 23 edges
  (GRT-0116). Not kept.

Results
-------

Global route of route-4e::

   Metal2          319037        153320           48.06%             0 /  0 /  0
   Metal5          537308        115725           21.54%             0 /  0 /  0
   Total          1701563        572946           33.67%             0 /  0 /  0

=========  ======================  ===================  ========  ========================  ==========  =======
Trial      Tree setup WNS / TNS    Global route         Overflow  Hold slow / fast (grt)    Hold cells  Area
=========  ======================  ===================  ========  ========================  ==========  =======
signoff-3  -0.357 / -9.4           -1.711, no repair    282       -0.342 fast               3.25%       889,207
route-4a   -0.229 / -1.3           -0.300 / -6.5        60        +0.169 / +0.048           4.69%       901,693
route-4b   -0.606 / -5.8           stopped              155       \-                        3.32%       889,234
route-4c   -0.101 / -0.1           -0.071 / -0.7        25        +0.063 / +0.004           3.62%       891,456
route-4d   -0.297 / -1.1           -0.034 (repair)      19        stopped (GRT-0232)        3.94%       889,936
route-4e   -0.115 / -0.4           -0.232 / -2.2        0         +0.302 / +0.092           4.51%       896,557
route-4f   -0.115 / -0.4           stopped (GRT-0116)   23        \-                        4.46%       893,654
=========  ======================  ===================  ========  ========================  ==========  =======

Setup and hold are the flow's stage reports at the slow and fast corners in
the func mode, with placement parasitics at the tree and global-route
parasitics after it; hold cells are the share of standard-cell area; area is
the standard-cell area at the last stage reached. The worst setup path at
global route runs through the allocator's grant logic (about 27 gates)
into ``u_allocator.pointer_mask``.

The clk_cap spread grew at global route in every trial (route-4e: registers
1.114 to 1.855 ns, macro pins 1.087 to 1.403 ns, 0.768 ns in all at slow),
because the tree's targets rest on the platform's placement estimate for
clock wires. route-4f tried the Metal4 and Metal5 figures there and lost the
clean global route, so that route stays open.

The congestion picture of route-4e is ``route-4e-congestion.png``. The
north-arm table of ``flow/global_route.tcl`` still gives the same figures for
every layer and was not read.
