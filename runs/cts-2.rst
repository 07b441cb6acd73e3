cts-2: shallower clock trees, gate clones and buffered taps
==========================================================

This run rebuilt the clock trees on the placed database of 8b1dee0 on
6 threads, iterating on the cts stage only. It took insertion delay within
the limit at every corner and moved the SRAM clock pins into their window,
but clk_cap skew at the slow corner and the clk_cap to clk_drn crossing are
still over 0.6 ns.

Diagnosis
---------

The committed scripts on this placement gave trees 12 to 15 buffers deep on
clk_cap and 11 deep for the 14 ungated clk_drn registers. Three causes were
found in the tree itself.

* Buffers 200 um apart. The root sits on the west edge, and the far corner
  of the east arm is 2.9 mm away along the wires, so the trunk alone took
  about ten stages. A 400 um clock segment adds only about 30 ps of wire
  delay against about 150 ps for a buf_16 stage.
* Clock gates with their registers spread over up to a millimetre (bank 6
  read registers over 0.97 x 1.06 mm, ingress entries at an average sink
  wire of 1,060 um). The builder gives each gate an H-tree of its own, and
  then pads the other branches and the root mux inputs with delay buffers
  to match. The scan clock inputs of the three root muxes ended up behind
  32 buffers::

     [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
     [INFO CTS-0012]     Minimum number of buffers in the clock path: 10.
     [INFO CTS-0013]     Maximum number of buffers in the clock path: 11.

* The divider output. The divider moves to the middle of the clk_drn
  sinks, but its loop gate and the next flop of its scan chain stay in the
  west, 0.8 mm away. The weak flop driving that wire took 1.37 ns from its
  clock pin to the mux output. In the first trial with the new tree the
  divider and the scan clock inputs hung straight on trunk nets with up to
  a millimetre of wire, which raised the whole clk_cap mean from 1.92 to
  2.24 ns.

Fix
---

* ``CTS_BUF_DISTANCE`` 400, ``CTS_CLUSTER_DIAMETER`` 100 and macro
  clustering of 8 within 100 um (``CTS_ARGS``). In trial trees on the same
  placement, distances of 200, 300 and 400 um gave clk_cap means of 2.34,
  2.12 and 2.06 ns, and a cluster diameter of 100 um against 50 um cut the
  slow spread from 0.90 to 0.61 ns.
* clock_sinks.tcl splits each of the 60 clock gates into clones of at most
  16 registers by recursive bisection of their locations (180 clones). At
  the same settings this saved 262 tree buffers and took the latest
  register from 2.43 to 2.34 ns.
* A buf_2 beside the divider takes the loop gate and the scan load, so the
  mux alone stays on the divider output (1.99 ns from the divider clock
  pin to the clk_drn registers, from 2.60).
* The scan clock inputs of the root muxes are lifted before the tree and
  hung on clk_cap taps that bring each tree to the clk_cap mean in shift.
* A pin more than 150 um from its tap gets a buf_8 beside the tap, so the
  long wire never loads a trunk net.
* Leaf drivers more than 0.2 ns after the mean are moved to an earlier tap
  within 200 um (31 of 588 on clk_cap, 17 of 17 on clk_drn). A first version
  that also moved early leaves and searched up to 1.2 mm moved 123 and
  raised the mean by 0.56 ns, so it was cut down to late leaves.

Results
-------

Figures from report_stage.tcl, one corner a session, placement parasitics,
the divider left out of the clk_cap sinks. The crossing row comes from
signoff_own.sh with the clocks propagated before parasitics are estimated
(see below).

==================================  =====================  =====================  =====
Figure                              Before                 After                  Limit
==================================  =====================  =====================  =====
func setup WNS / TNS, slow (ns)     -2.696 / -6,246.2      -0.741 / -110.8
func hold WNS, slow / fast (ns)     -0.300 / 0.021         0.034 / 0.029
shift hold WNS, slow / fast (ns)    -2.267 / -1.132        -0.461 / -0.385
clk_cap min / mean / max, slow      2.195 / 2.691 / 3.279  1.556 / 1.938 / 2.242  3.0
clk_cap skew, slow / fast (ns)      1.215 / 0.939          0.686 / 0.432          0.6
clk_drn min / mean / max, slow      4.187 / 4.344 / 4.684  2.132 / 2.557 / 2.740  3.0
clk_drn skew, slow / fast (ns)      0.701 / 0.598          0.608 / 0.322          0.6
Crossing skew, slow / fast (ns)     2.145 / 0.964          0.717 / 0.334          0.6
Macro clock pins, clk_cap, slow     2.065 to 2.421         1.580 to 1.724
clk_scan max, slow (ns)             6.557                  2.730
Hold cells, area                    1,666, 2.86%           971, 15,856 um2, 1.76%  8%
==================================  =====================  =====================  =====

The bank and FIFO port A clock pins lead the clk_cap mean by 0.21 to
0.36 ns at slow, and the FIFO port B pins lead clk_drn by 0.21 to 0.28 ns.
The remaining setup miss is scan_en into the clk_drn output registers
(u_drain.drn_data) through a chain of buf_1 fanout cells. Its bound of
8.333 ns counts from the input delay, which sits at the reference pin's
latency, so every nanosecond of clk_cap insertion came off that path.

Open and unchecked
------------------

* clk_cap skew is 0.686 ns at slow. The early end is the west strip beside
  the root (1.56 ns) and the late end the south-east corner of the east arm.
* clk_drn still arrives 0.62 ns after the clk_cap mean at slow. The divider
  already takes the earliest tap within reach, and the 14 ungated clk_drn
  registers are padded to the depth of the gated output stage.
* The in-flow session holds both corners and reads clk_drn about 0.35 ns
  early. The clk_drn taps are corrected by the divider's slow-to-fast
  difference, and the figures above are from one-corner sessions.
* scripts/signoff_own estimates parasitics while the clocks are still
  ideal, and the estimator skips ideal clock nets, so on an unrouted
  database it read clk_cap insertion as 1.391 ns where the propagated tree
  gives 2.354 ns. Its clk_cap skew also counts the divider clock pin, which
  sits on an early tap by design (1.625 ns with it). It reads the SDC
  without the built-tree flag, so its port hold figures are pre-tree ones.
  The crossing row above was taken with a local copy that only propagates
  the clocks first. Neither copy was run on a routed database.
* Clock slew was not limited or checked beyond the script's figure. Global
  routing, extraction and the routed hold-buffer figure were not run.
