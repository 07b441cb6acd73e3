cts-1: first clock trees on the restructured allocator
======================================================

This run took the RTL of bfc054f from synthesis through the clock tree and
into global routing, on 8 threads, with the clock-tree, routing and finish
hooks of this change (clock_sinks.tcl, clock_taps.tcl, global_route.tcl).
It decided the clock structure and two constraint fixes. Global routing did
not converge and was stopped, so detailed routing, fill and GDS were not
started.

Stock tree
----------

A first tree on the placed database of e1c8d3e used the stock settings with
CTS_CLUSTER_SIZE 8 and CTS_BUF_DISTANCE 100. The builder skipped clk_drn
entirely, because the port buffer on its root counts as an existing tree::

   [WARNING CTS-0105] Net "net6912" already has clock buffer output6913. Skipping...

The divider then sat on a clk_cap leaf, so clk_drn reached its registers at
5.97 ns, and the mux drove 21 loads against the kit's fanout limit of 8. The
clk_cap tree took 3,104 buf_16 cells (150,000 um2) with 13 to 14 levels.

Fixes
-----

The macro clock pins, the divider clock and the clk_drn port buffer are
lifted before the builder runs and hung on chosen taps afterwards. The
divider and the clk_drn root mux are moved to the middle of the clk_drn
sinks, so that the clk_drn tree is short. The divider takes the earliest
clk_cap tap within reach. Each macro clock pin takes the tap whose arrival
is nearest 0.3 ns ahead of its clock's mean register arrival, with one
corrective move for the wire and pin load.

CTS_BUF_DISTANCE 200 cut the clk_cap tree to 9 or 10 levels and lowered the
mean register arrival from 2.81 to 2.32 ns at slow. A smaller buffer list
and -balance_levels changed nothing.

With the tree built, the func mode showed two constraint gaps. scan_en and
the lockup steps of chain 7 (clk_reg to clk_drn to clk_ts) were timed as
synchronous paths to clk_ts and clk_drn::

   Startpoint: scan_en (input port clocked by clk_cap)
   Endpoint: u_timebase.ts_sample[19]$_DFF_P_/SCE
            -5.664   slack (VIOLATED)

The lockup steps now carry the 8.333 ns bound of the other crossings. This
run gave scan_en into the clk_cap registers and clock gates (-4.8 ns at the
gates' SCE pins) four clk_cap cycles. That multicycle path lies inside one
clock and has no proof, so it was replaced after this run: scan_en is static
in the functional mode and is bounded like the asynchronous inputs.

Results after the tree
----------------------

Each figure comes from a session with one corner loaded. The in-flow
session holds both corners and reads clk_drn 0.5 ns early, as the divided
clock takes the wrong corner's latency up to the divider.

==============================  =====================  =====================  =====
Figure                          Slow                   Fast                   Limit
==============================  =====================  =====================  =====
func setup WNS / TNS (ns)       -1.668 / -127.2        2.809 / 0
func hold WNS (ns)              -0.055                 -0.194
shift hold WNS (ns)             -2.428                 -1.280
clk_cap min / mean / max (ns)   2.169 / 2.503 / 2.886  1.091 / 1.348 / 1.657  3.0
clk_cap skew, macros in (ns)    0.770                  0.566                  0.6
Macro clock pins, clk_cap (ns)  2.116 to 2.261         1.114 to 1.163
clk_drn min / mean / max (ns)   3.222 / 3.320 / 3.451  1.600 / 1.648 / 1.784  3.0
clk_drn skew, macros in (ns)    0.676                  0.350                  0.6
Hold cells, area                1,386, 22,633 um2      2.39% of cells         8%
==============================  =====================  =====================  =====

The banks and the FIFO port A pins lead the mean clk_cap arrival by 0.24 to
0.39 ns at slow. FIFO port B leads clk_drn by 0.29 and 0.55 ns.

The setup miss is the allocator (u_drain.drain_count to
u_allocator.pointer_mask and oldest_mask). The fast hold misses are at the
west input registers, and the shift ones at ts_gray into ts_sample, whose
clock comes through the clk_ts mux behind a clk_cap leaf.

Open
----

* clk_drn arrives 0.82 ns after the clk_cap mean, and its insertion delay
  reaches 3.45 ns. The divider already takes the first clk_cap level
  (0.735 ns), so the 2.6 ns from the divider clock pin through the mux and
  the clk_drn tree has to shrink.
* clk_cap skew is 0.77 ns at slow. The gated branches land up to 0.3 ns
  after the ungated registers.
* The clock tree holds about 2,800 cells, mostly buf_16.

Global route
------------

The router ran with the committed tracks and layer adjustments (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) on the database above. It found too few
tracks from the start and had not removed the overflow after 30 extra
iterations, nor after disabling the clock nets' non-default rules and
starting 30 more, so the run was stopped after 13 minutes::

   Metal2     Vertical       397855        132545          66.69%
   Metal3     Horizontal     530858        254886          51.99%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_cap

The router's marker file lists its first 20,000 overflowed gcells. Sorted by
region at iteration 25 they are:

===========  ==========  ==============  ===========  ==============
Region       Horizontal  Overflow (H)    Vertical     Overflow (V)
===========  ==========  ==============  ===========  ==============
North arm    4,636       44,092          5,862        29,291
East arm     4,487       12,756          3,005        19,164
Hub, south   877         1,533           1,133        4,402
===========  ==========  ==============  ===========  ==============

The north arm holds over half of them. cts-1-overflow.png draws the same
markers (dark grey is the notch, red the worst gcells). Overflow covers the
bank columns as well as the channels, because the banks leave only Metal5
above them and it runs east-west, so the north-south bank wires must all
find room in the channels. The placement reached 58.3% of the free area
before the tree, and the tree and repair then added 17% to the cell area.
The cause lies in the floorplan and the crossbar's size, not in the router
settings, so no router setting was tried in its place.

Run times
---------

Synthesis 0:45, floorplan 0:09, global placement 2:08, resizing 4:48,
detailed placement 0:24, clock tree with taps and repair 3:50, global
route stopped at 13 minutes.
