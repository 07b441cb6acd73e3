clk-1: clock trees past the east bank column, the macro pins and the clk_drn mux
=============================================================================

The own skew and clock-path slew checks failed in every routed run so far:
clk_cap skew 0.789 ns, clk_drn 0.624 ns and clock-path slew 0.408 ns at
slow in release 1.0, against 0.6 and 0.23 ns. These runs find where the
spread and the slow edges come from, change the clock tap stage
(``flow/clock_taps.tcl``, the tree stage's POST_CTS_TCL) at those causes,
and judge each change at the tree and at global route. All trials start
from the placement of the release 1.1 candidate (the ``make signoff`` of
1879c2b, whose databases through the tree have the same checksums as
release 1.0's) in scratch folders, with the thread counts given.

The probe
---------

``scripts/clock_probe.tcl`` writes the arrival and slew at slow (func mode,
one corner loaded) of every pin of every clock net of a database, on the
tree stage's estimates, on the global-route stage's estimates or on a
SPEF; ``scripts/clock_probe.py`` lists the nets with the worst slew, the
nets that hold both sink pins and other loads, and the earliest and latest
leaf nets. The figures below come from it, on the release 1.1 candidate's
``4_cts.odb`` (tree estimates) and ``5_1_grt.odb`` (global-route
estimates), and on signoff-9's final database with sign-off's slow SPEF.

Where the spread comes from
---------------------------

Routed (signoff-9, sign-off's SPEF), the clk_cap sinks arrive from 1.171 to
1.962 ns at slow. Eight leaf nets make the ends:

===========================================================  ===========  ======================
Sinks                                                        Arrival      Net
===========================================================  ===========  ======================
control registers of banks 2 and 3                           1.956-1.962  leaves 152, 155, 156 under ``clknet_6_60__leaf_clk_cap_regs``
A_CLK of the north banks 4 to 7                              1.171-1.182  ``clknet_leaf_23_clk_cap``, ``delaynet_1_clk_cap``
``u_reg_port.read_data`` registers, east edge                1.183-1.186  leaves 158, 159, 160
===========================================================  ===========  ======================

Without those eight nets the sinks span 1.317 to 1.849 ns, 0.532 ns. The
clock nets over the 0.23 ns clock-path limit, routed, are
``clknet_6_60__leaf_clk_cap_regs`` (0.403 ns), the clk_drn mux output
``net6921`` (0.350 ns), ``clknet_4_15_0_clk_cap_regs`` (0.309 ns) and
``delaynet_16_clk_cap`` (0.277 ns).

From the tree to global route, per net, the delay from driver to loads grew
most on ``clknet_4_15_0_clk_cap_regs`` (+0.329 ns, 0.993 ns of slew at the
banks 2 and 3 A_CLK pins) and ``clknet_6_60__leaf_clk_cap_regs`` (+0.137 ns,
0.431 ns). The tap stage had hung the A_CLK pins of banks 0 to 3 on
``clknet_4_15_0``, beside four tree buffers. The global router keeps clock
nets on the ``set_routing_layers -clock`` range (Metal4 and Metal5 here)
only when they hold no register or macro clock pin, so that net, a trunk
of the tree, got 922 um of Metal3 and 439 um of Metal2 guides, while
``clknet_6_60``, which drives tree buffers only, got Metal4 and Metal5. The
same holds for every tap that took a macro pin. ``clknet_6_60`` itself
drives two leaf buffers beside it and three 340 um away past bank 2. The
register port's leaves arrived 0.30 ns before the mean already after the
tree. The clk_drn mux, a ``sg13g2_mux2_2``, drives the tree root, the port
buffer and the seven clock gates that the late-leaf step hangs on it.

Changes
-------

- Macro clock pins hang through a ``sg13g2_buf_8`` placed beside the pin,
  outside the halo, on a tap within 300 um, aiming at 0.3 ns of lead with
  0.12 ns allowed for the buffer; a pin more than 0.05 ns off moves to a
  nearby tap by its error, twice at most. Trunk nets then hold no sink pin.
- A tree buffer whose farthest load lies more than 300 um away moves to the
  centre of the box around its loads and its own driver, taken off any
  macro and halo.
- A clock mux of the clock unit that drives more than four pins gets a
  ``sg13g2_buf_16`` beside it.
- clk_cap leaves that land more than 0.2 ns before the mean move to a later
  tap. A buffer that drives clock gates is no leaf for this step.
- ``hang`` never picks a net driven by the pin's own cell.

Trials
------

At slow, func mode, one corner; tree figures from the stage report on the
tree's estimates, global-route figures on the global-route stage's own
estimates (kit cuts, corner capacitance, wires x1.2). Skew here counts the
macro pins with the registers.

==========  ======================================  ===========  ===========  ============  ============  ===========  ===========
Trial       Change                                  Tree skew    GR setup     GR clk_cap    GR clk_drn    GR hold      Hold cells
                                                    clk_cap      WNS / TNS    skew          skew          fast
==========  ======================================  ===========  ===========  ============  ============  ===========  ===========
release     release 1.1 candidate, 1879c2b          0.547        -1.029/-42.9 0.916         0.631         +0.100       2,569
clk-1       pin buffers on macros and divider,      0.681        -0.607/-31.2 0.927         0.611         +0.078       2,286
            centring, early leaves (7 threads)
clk-2       clk-1 without the divider's pin buffer  0.681        -0.854/-51.9 0.983         0.613         +0.072       2,341
            (4 threads)
clk-3       macro pin buffers on local taps         0.514        -0.532/-33.5 0.871         0.556         +0.081       2,344
            (4 threads)
clk-5       clk-3 aiming at 0.2 ns of lead,         0.524        -1.048/-41.5 1.133         0.556         \-           2,504
            centres off the macros (6 threads)
clk-7       clk-3, centres off the macros, mux      0.514        -0.505/-10.1 0.677         0.560         +0.032       2,270
            buffer (6 threads)
==========  ======================================  ===========  ===========  ============  ============  ===========  ===========

Global route ended with 0 overflow in every trial.

- clk-1. The first version took buffers that drive clock gates for leaves,
  measured at the gates' clock pins, and moved 63 of them; a second bug let
  a leaf buffer hang on its own output net. Both were fixed before the run
  in the table. The macro pins' first hang searched up to 1,200 um for a tap
  near the target, so the path from tap to macro pin took up to 0.34 ns; the
  correction, which took that delay for the buffer's own, then put the
  north banks 0.48 ns ahead at the tree. The
  divider's second buffer, beside the divider, made the divider 0.58 ns late
  against its target, as no earlier tap was in reach; it was dropped. The
  mux step ran before the clk_drn gates were hung on the mux and found four
  loads or fewer.
- clk-3. With local taps the macro leads after the tree were 0.288 to
  0.344 ns. ``clkbuf_6_60`` was centred over bank 2, and legalising put it in
  the channel beside its far group, so the near group (leaves 178 and 180)
  became the late end at global route, 2.155 ns.
- clk-4 split each far tree buffer at the widest gap between its loads,
  with a clone for the far group. It split 46 buffers, the top levels too,
  raised the clk_cap mean after the tree from 1.828 to 1.935 ns, and the
  stage report counted 93 fewer clk_cap sinks. It was stopped after the
  tree and dropped.
- clk-5 aimed at 0.2 ns of lead, against the lead's growth after the tree.
  The tap search then hung the bank 0 to 3 buffers on ``clknet_4_15_0``
  again, whose eight loads read 0.936 ns of slew at global route, and those
  banks arrived 0.43 ns after the register mean. Stopped after global route.
- clk-6 (clk-5 with the mux buffer after the clk_drn leaves) was stopped
  after the tree: the clk_drn register mean there went from 2.444 ns (clk-2)
  to 2.292 ns, the sharper edge at the gates being worth more than the
  buffer.
- clk-7 is the committed tap stage (b597ef1). After the tree the macro
  leads are 0.267 to 0.343 ns. At global route the clk_cap registers span
  1.531 to 1.991 ns and the macro pins 1.313 to 1.518 ns, so the north
  banks 6 and 7 lead by 0.40 ns; the latest leaves are the crossbar's
  record clocks and leaf 160 (1.955 to 1.979 ns). The worst clock nets at
  global route are the divider's tap net (0.438 ns, 1,148 um; the routed
  ECO's tap step moves that buffer), ``clknet_6_60`` (0.416 ns),
  ``clk_reg_root`` (0.319 ns) and ``clknet_4_15_0`` (0.316 ns).

clk-7 routed
------------

Detailed routing took 1 h 11 min on 6 threads and ended with 0 violations
(release 1.1: 1 h 38 min on 7). The routed ECO's extraction of the detailed
route (``make eco``'s first line, eco.tcl of this commit)::

   extracted 5_2_1_drt.odb, hornshark_fca.sdc: setup -0.238 ns (TNS -0.3), hold 0.036 ns (TNS 0.00), 12 slew and capacitance violations

against the release's ``setup -0.782 ns (TNS -13.3), hold 0.071 ns, 27
slew and capacitance violations`` at the same point. The own timing checks
(``scripts/signoff_own.sh --only timing``) on each detailed route, with the
ECO's extraction:

=========================================  ============  ============
Own check, func                            release 1.1   clk-7
=========================================  ============  ============
clk_cap skew, slow (limit 0.6 ns)          0.765         0.792
clk_drn skew, slow                         0.613         0.569
clk_cap to clk_drn crossing skew, slow     0.566         0.479
clk_cap skew, typical / fast               0.495 / 0.348 0.519 / 0.372
clock-path slew, slow (limit 0.23 ns)      0.347         0.343
clock-path slew, typical / fast            0.293 / 0.256 0.294 / 0.261
clk_cap insertion, slow                    1.988         2.016
clk_drn insertion, slow                    2.589         2.451
=========================================  ============  ============

The probe on the same database (sign-off-style SPEF of the ECO's
extraction) puts the clk_cap registers between 1.465 and 1.918 ns, 0.45 ns
apart, and the macro pins between 1.165 and 1.6 ns against a register mean
of 1.637 ns: the north banks 6 and 7 lead by 0.47 ns, banks 4 and 5 by
0.39 ns, the drain port A pins by 0.23 and 0.32 ns, banks 0 and 1 by
0.24 ns and banks 2 and 3 by 0.15 ns. After the tree all of them led by
0.27 to 0.34 ns. The slowest clock nets are still
``clknet_6_60__leaf_clk_cap_regs`` (0.349 ns at leaves 152, 155 and 156:
the centring asked for (1508.7, 625.7) um, in the channel between banks 1
and 2, and legalising put the buffer back at (1512.6, 489.5), beside its
near group) and the divider's tap net (0.316 ns, 1,148 um, which the ECO's
tap step halves).

The east banks lie flat, 784 um wide and 119 um tall, in two pairs: banks
0 and 1 face the channel at y 400 to 501 um, banks 2 and 3 the one at 760
to 861 um, and banks 1 and 2 stand 20 um apart. Metal4 runs upright and is
blocked over the banks, and Metal5 runs across, so a clock wire from one
channel to the other goes round the pair, past x 1,135 or 1,920 um. The
tree builder gave ``clkbuf_6_60`` two leaf buffers in the lower channel and
three in the upper one, which the estimates take for 340 um of wire and the
router builds round the banks. Centring the driver cannot help, since the
only place between the groups is the 20 um gap. The cure is a clone of the
driver in the far channel, fed from ``clknet_4_15_0``, which already runs
round the banks to ``clkbuf_6_61`` in that channel. The general split of
trial clk-4 cloned 46 buffers, the top levels too, and lost 93 sinks from
the stage report, so a split needs a narrower rule: loads on both sides of
a macro. A version of the centring that kept 20 um clear of every halo
(clk-9) left ``clkbuf_6_60`` in place and moved 12 buffers; it was stopped
after the tree and not adopted.

clk-8: the routed ECO's leads step
----------------------------------

``flow/eco.tcl`` gained a step, ``leads``: on the extracted parasitics, a
macro clock pin whose lead at slow lies more than 0.05 ns from 0.3 ns has
its pin buffer's input moved to the clock tree net within 300 um whose
driver arrives nearest to its present tap's arrival plus the error, if that
takes at least 0.03 ns off. Trial clk-8 ran it alone (``make eco-leads``'s
session, 6 threads) on clk-7's detailed route; the session's own lines::

   eco leads: g_bank\[0\].u_bank.u_sram.u_macro/A_CLK lead 0.239 ns, clock_pin_buffer_g_bank_0__u_bank_u_sram_u_macro_A_CLK from clknet_leaf_40_clk_cap to clknet_4_4__leaf_clk_cap (driver at 1.246 ns for 1.222)
   eco leads: g_bank\[2\].u_bank.u_sram.u_macro/A_CLK lead 0.154 ns, clock_pin_buffer_g_bank_2__u_bank_u_sram_u_macro_A_CLK from clknet_leaf_33_clk_cap to clknet_leaf_36_clk_cap (driver at 1.227 ns for 1.220)
   eco leads: g_bank\[4\].u_bank.u_sram.u_macro/A_CLK lead 0.388 ns, no better tap within 300 um
   eco leads: g_bank\[6\].u_bank.u_sram.u_macro/A_CLK lead 0.474 ns, clock_pin_buffer_g_bank_6__u_bank_u_sram_u_macro_A_CLK from delaynet_2_clk_cap to delaynet_1_clk_cap (driver at 1.168 ns for 1.220)
   eco leads: u_drain.u_sram_hi.u_macro/A_CLK lead 0.229 ns, clock_pin_buffer_u_drain_u_sram_hi_u_macro_A_CLK from clknet_4_4__leaf_clk_cap to delaynet_22_clk_cap (driver at 1.184 ns for 1.175)
   eco leads: 7 macro clock buffers moved to other taps
   eco: 0 cells added or resized, 0 removed, 0 cells moved or changed, 7 nets to route
   extracted 5_2_2_eco_leads.odb, hornshark_fca.sdc: setup -0.206 ns (TNS -0.3), hold 0.036 ns (TNS 0.00), 21 slew and capacitance violations

(banks 1, 3, 5 and 7 moved as their pairs did.) The session took 1 h 50 min,
most of it in detailed routing: two antenna rounds on the 81 nets that the
detailed-route stage leaves to the ECO. Own timing checks on its
extraction, against clk-7's detailed route:

=========================================  ============  ============
Own check, func, slow                      clk-7         clk-8
=========================================  ============  ============
clk_cap skew (limit 0.6 ns)                0.792         0.738
clk_drn skew                               0.569         0.571
clk_cap to clk_drn crossing skew           0.479         0.477
clk_cap skew, typical / fast               0.519 / 0.372 0.469 / 0.334
clock-path slew (limit 0.23 ns)            0.343         0.340
=========================================  ============  ============

The leads after the step (probe, slow): banks 6 and 7 0.37 ns, banks 4 and
5 0.39 ns (no tap within reach), the drain port A pins 0.30 and 0.32 ns,
banks 2 and 3 0.26 ns and banks 0 and 1 0.22 ns, with the register mean at
1.638 ns. The registers span 1.463 to 1.950 ns. The step closes part of
the gap only, because the north banks' pin buffers have no tap near them
that is late enough; ``make eco`` leaves it out, and ``make eco-leads``
runs it. The slew and capacitance misses (21) are for the following
design round of ``make eco`` to repair.

What is left for the clk_cap skew and the clock-path slew
---------------------------------------------------------

- The north banks' pins: their pin buffers need a later tap within reach,
  or a second buffer in series where none is, at the tree stage or in the
  ECO.
- ``clkbuf_6_60``'s far group: a clone in the upper channel (above).
- The clock nets of 0.25 to 0.35 ns at slow that remain (the divider's tap
  net, ``clknet_4_7__leaf_clk_cap``, ``clknet_2_1_0_clk_cap``,
  ``clknet_6_63``, ``clknet_4_15_0``): each runs between the east bank
  pairs or over 500 um of trunk.

clk-10: clock nets on TopMetal1 over the east banks (not adopted)
-----------------------------------------------------------------

Not adopted: the specification keeps signals, clocks among them, on Metal1
to Metal5, and sign-off's ``routing/top_layer`` check counts nets above
Metal5. The trial and signoff-10 measured the cause; b824a37 takes the
clock nets back to Metal4 and Metal5.

The six slow clock nets of clk-7 have one cause: each joins the two
channels of an east bank pair (y 400 to 501 um and 760 to 861 um), and
with Metal4 blocked over the banks and Metal5 running across them, the
router takes its wire round the pair, past x 1,135 or 1,920 um. From the
database (clk-7's detailed route)::

   clknet_4_15_0_clk_cap_regs     driver (1537, 488)  loads 6_60 (1508, 488), 6_62 (1752, 476), 6_61 (1499, 775), 6_63 (1756, 782)
   clknet_6_60__leaf_clk_cap_regs driver (1508, 488)  leaves 178, 180 below; 152, 155, 156 above (y 786 to 828)
   clknet_2_1_0_clk_cap           driver (1352, 476)  clkbuf_4_7 (1603, 794)
   clknet_4_7__leaf_clk_cap       driver (1603, 794)  clkload3 (1588, 469)
   clknet_6_63__leaf_clk_cap_regs driver (1756, 782)  clkload50 (1539, 480)

TopMetal1 runs upright over the banks between the supply straps, so 441f786
let clock nets take it (``set_routing_layers -clock
Metal4-TopMetal1`` in ``flow/route_setup.tcl``); signal nets keep Metal2 to
Metal5. The estimates take TopMetal1's wire values from the technology
LEF (``flow/layer_rc.tcl``). Two global-route trials from the tree of
rel3 (the ``make signoff`` of 9238eda begun in this session, whose global
route is clk-7's to the figure), 4 threads:

- clk-10a set ``MAX_ROUTING_LAYER`` to TopMetal1 and held signals to
  Metal5 in ``flow/fastroute.tcl``, with no TopMetal1 estimates. The
  floorplan check holds ``MAX_ROUTING_LAYER`` to Metal5, so it was not
  kept.
- clk-10 is 441f786's form: ``MAX_ROUTING_LAYER`` stays Metal5 and only
  the clock range reaches TopMetal1.

Stage report at global route, func, slow, and the probe's worst clock
nets (global-route estimates):

=====================================  ==============  ==============  ==============
Figure                                 rel3 (clk-7)    clk-10a         clk-10
=====================================  ==============  ==============  ==============
setup (ns), TNS                        -0.505, -10.1   -0.842, -64.1   -0.709, -35.1
clk_cap registers (ns)                 1.531-1.991     1.540-1.947     1.530-1.936
clk_cap macro pins (ns)                1.313-1.518     1.312-1.417     1.322-1.413
clk_cap skew (ns)                      0.677           0.635           0.614
clk_drn skew (ns)                      0.560           0.557           0.557
hold cells                             2,270           2,281           2,250
TopMetal1 use (global route)           0               1.47%           1.47%
overflow                               0               0               0
=====================================  ==============  ==============  ==============

=====================================  ======  =======  ======
Worst slew at slow (ns)                rel3    clk-10a  clk-10
=====================================  ======  =======  ======
divider tap net (1,148 um)             0.438   0.362    0.225
``clknet_6_60__leaf_clk_cap_regs``     0.416   < 0.184  < 0.184
``clk_reg_root`` (mux2_2, 192 um)      0.319   0.317    0.317
``clknet_4_15_0_clk_cap_regs``         0.316   < 0.184  < 0.184
``clknet_2_1_0_clk_cap``               0.264   < 0.184  < 0.184
``clknet_4_7__leaf_clk_cap``           0.255   < 0.184  < 0.184
``clknet_6_63__leaf_clk_cap_regs``     0.235   < 0.184  < 0.184
=====================================  ======  =======  ======

Every net between the east channels comes under 0.19 ns. ``clk_reg_root``
is left at global route as in rel3; routed, it was under the limit in
clk-7. Setup at global route is worse: in clk-10a the worst paths were the
scan enable chains to the clk_drn output gate (-0.842 ns, 16 levels of
sg13g2_buf_1 and buf_2 that the repair at global route built differently),
and in clk-10 the allocator grant paths into the crossbar records
(-0.709 ns against -0.286 in rel3), since the crossbar's record clocks,
the late end that gave those paths 0.04 ns of skew in their favour, now
arrive earlier. The routed ECO repaired the same paths from -0.782 ns in
release 1.1. 441f786 went into a full ``make signoff`` (signoff-10,
runs/signoff-10.rst), which was stopped once the layer target had been
read.

clk-11: the routed ECO's macro delays, estimated
------------------------------------------------

The leads step of ``flow/eco.tcl`` (4075f93) now delays macro clock pins
that lead the register mean by more than 0.25 ns at slow: buffers in
series before the pin buffer, each of the strength that brings the lead
nearest 0.22 ns. Late pins are left (the plan's skew split). Trial clk-11
ran the first round's ports and leads steps on clk-7's detailed route with
its extraction and stopped before legalizing (4 threads). The session's
lines::

   eco clock: output6922 (sg13g2_buf_1) drives a port at 0.299 ns, now sg13g2_buf_8
   eco leads: g_bank\[4\].u_bank.u_sram.u_macro/A_CLK lead 0.388 ns, clock_pin_delay_0_... (sg13g2_buf_1) before clock_pin_buffer_g_bank_4_..., lead 0.259 ns estimated
   eco leads: g_bank\[5\].u_bank.u_sram.u_macro/A_CLK lead 0.393 ns, clock_pin_delay_1_... (sg13g2_buf_2) before clock_pin_buffer_g_bank_5_..., lead 0.192 ns estimated
   eco leads: g_bank\[6\].u_bank.u_sram.u_macro/A_CLK lead 0.474 ns, clock_pin_delay_1_... (sg13g2_buf_4) before clock_pin_buffer_g_bank_6_..., lead 0.248 ns estimated
   eco leads: g_bank\[7\].u_bank.u_sram.u_macro/A_CLK lead 0.475 ns, clock_pin_delay_1_... (sg13g2_buf_16) before clock_pin_buffer_g_bank_7_..., lead 0.192 ns estimated
   eco leads: u_drain.u_sram_lo.u_macro/A_CLK lead 0.316 ns, clock_pin_delay_0_... (sg13g2_buf_8) before clock_pin_buffer_u_drain_u_sram_lo_..., lead 0.229 ns estimated
   eco leads: 8 macro clock buffers moved to other taps or delay buffers added

(one buffer for banks 4 and the drain's low half, two for banks 5 to 7;
the first buffer's estimate adds back the 0.009 to 0.017 ns of tap wire
that its new pin has no extracted share of.) The clk_drn port's slew went
from 0.299 to 0.057 ns. The earliest macro pin moved from 1.165 to about
1.377 ns against a register mean of 1.639 ns; with clk-7's latest register
at 1.918 ns that puts the estimated clk_cap skew near 0.54 ns. Hold read
-0.007 ns after the step, for the round's hold repair.

In a full session the round then stopped at its first repair (EST-0104,
inconsistent parasitics state): the buffers that the step adds through the
database leave the estimator's list of changed nets filled. Estimating
from global routes again kept the list; estimating from placement empties
it (9c5e1e0, e8118c0). With that, the round's repair_design ran on clk-7's
route and read setup -0.555 ns and one electrical miss, as release 1.1's
first round read -1.517 ns at the same point before its setup repair.

clk-12: the macro delays through the routed ECO and sign-off
------------------------------------------------------------

Trial clk-12 took the detailed route of rel3 (the ``make signoff`` of
9238eda, stopped after its detailed route; its extraction reads -0.238 ns,
TNS -0.3, as clk-7's did) through ``make eco`` and ``make signoff`` in a
clone of 4075f93 whose ``flow/eco.tcl`` was e8118c0's (the re-estimate
after the clock steps), 7 threads, with Metal4 and Metal5 as the clock
layers. The ECO's lines (extracted after each round)::

   extracted 5_2_1_drt.odb: setup -0.238 ns (TNS -0.3), hold 0.036 ns, 12 slew and capacitance violations
   eco clock: output6922 (sg13g2_buf_1) drives a port at 0.299 ns, now sg13g2_buf_8
   eco leads: 8 macro clock buffers moved to other taps or delay buffers added
   eco clock steps: setup -0.238 ns (TNS -0.3), hold -0.008 ns (TNS -0.01)
   extracted 5_2_2_eco_func.odb: setup -0.297 ns (TNS -1.7), hold 0.051 ns, 13 slew and capacitance violations
   eco taps: 0 clock buffers moved
   extracted 5_2_3_eco_func2.odb: setup 0.091 ns (TNS 0.0), hold 0.050 ns, 1 slew and capacitance violations
   extracted 5_2_4_eco_func3.odb: setup 0.120 ns (TNS 0.0), hold 0.050 ns, 1 slew and capacitance violations
   extracted 5_2_6_eco_shift.odb: setup 0.120 ns (TNS 0.0), hold 0.050 ns, 1 slew and capacitance violations

``make signoff`` on the result (own checks on sign-off's extraction of the
final database)::

   CHECK func.slow.clk_cap.skew_ns PASS 0.552 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.568 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.482 0.6
   CHECK func.slow.clock_slew_ns FAIL 0.340 0.23
   CHECK layout.utilization_pct PASS 50.98 52
   SIGNOFF FAIL hornshark_fca (not signed off): 27 passed; failed: clocks, electrical, rebuilt

The macro delays take the own clk_cap skew from 0.792 ns (clk-7) to
0.552 ns at slow; clk_drn stays 0.568 ns. Setup (+0.120 ns), hold, DRC,
LVS, antennas and IR drop pass. Sign-off's three misses:

- clocks: the clk_drn divider's clock pin at 235.85 ps at typical, against
  150 ps. The first round's antenna repair had put ANTENNA_222 on the
  divider's tap net, so the second round's taps step counted two sinks and
  passed the net by. f168c69 no longer counts antenna diodes as sinks.
- electrical: ``g_bank[6]``'s A_REN at 0.617 ns of slew at slow against
  0.5952 ns. Its driver, a sg13g2_a21oi_1, has three more loads 400 um
  away, and four rounds of repair_design left it. f168c69 adds a last
  session, ``make eco-pins``, that puts a sg13g2_buf_4 beside such a pin.
  On this trial's output (trial clk-13, 2 threads) the session's lines
  were::

     eco pins: macro_pin_buffer_1 (sg13g2_buf_4) beside g_bank[6].u_bank.u_sram.u_macro/A_REN at (660.6, 1583.9)
     eco: 1 cells added or resized, 0 removed, 1 cells moved or changed, 2 nets to route
     extracted 5_2_7_eco_pins.odb, hornshark_fca.sdc: setup 0.120 ns (TNS 0.0), hold 0.050 ns (TNS 0.00), 0 slew and capacitance violations
- rebuilt: the committed models are release 1.1's.

The own clock-path slew (0.340 ns at leaves 152, 155 and 156, and the
divider) stays as clk-7 had it: that is for the TopMetal1 clock layers of
clk-10, which this trial did not have.

clk-14: clock repeaters halfway along the detour
------------------------------------------------

The clock-path slew left in release 1.2 (0.340 ns at slow, leaves 152, 155
and 156) comes from trunks between the two east channels. The vertical
layers under Metal5 are blocked over the SRAMs and Metal5 runs across, so
a trunk from the lower channel (y 400 to 501 um) to the upper one (y 760
to 861 um) goes round the end of a bank pair: the global route of
``clknet_6_60__leaf_clk_cap_regs`` runs from its driver at (1,508, 488 um)
east on Metal5 to x 1,940 um, up on Metal4 and back west to y 790 um. The
loads there are sg13g2_buf_16 inputs, and every driver is a
sg13g2_buf_16 already; the slew comes from about 1,200 um of wire.

0948196 rewrote the routed ECO's clock step (``flow/eco.tcl``, step
"clock"): a far sink that is a dummy load of the tree builder (a cell whose
output drives nothing) moves beside its driver, and the other far sinks of
a net are driven through a repeater of the driver's cell, placed halfway
along the net's global route (its guides, joined where they touch) to the
farthest of them. Trial clk-14 ran the step alone in one ECO session on
release 1.2's last routed ECO database (``5_2_7_eco_pins.odb`` of
signoff-11, 4 threads), then extraction and the own timing checks on the
flow's per-corner SPEF::

   eco clock: clock_repeater_1 (sg13g2_buf_16) repeats clknet_2_1_0_clk_cap at (1940.4, 520.2), halfway along 1192 um of route, for clkbuf_4_7__f_clk_cap 0.270
   eco clock: dummy load clkload3 (slew 0.259 ns) from (1588.3, 468.7) beside its driver clkbuf_4_7__f_clk_cap
   eco clock: clock_repeater_2 (sg13g2_buf_16) repeats clknet_4_15_0_clk_cap_regs at (1926.0, 630.0), halfway along 1181 um of route, for clkbuf_6_63__f_clk_cap_regs 0.228, clkbuf_6_61__f_clk_cap_regs 0.240
   eco clock: clock_repeater_3 (sg13g2_buf_16) repeats clknet_6_60__leaf_clk_cap_regs at (1926.0, 640.8), halfway along 1274 um of route, for clkbuf_leaf_156_clk_cap_regs 0.339, clkbuf_leaf_155_clk_cap_regs 0.337, clkbuf_leaf_152_clk_cap_regs 0.340
   eco clock: dummy load clkload50 (slew 0.252 ns) from (1539.4, 480.1) beside its driver clkbuf_6_63__f_clk_cap_regs
   eco clock: clock_repeater_4 (sg13g2_buf_16) repeats delaynet_16_clk_cap at (1134.0, 529.2), halfway along 835 um of route, for clkbuf_4_6__f_clk_cap 0.221
   eco: 4 cells added or resized, 0 removed, 6 cells moved or changed, 10 nets to route
   CHECK func.slow.clock_slew_ns PASS 0.201 0.23
   CHECK func.slow.clk_cap.skew_ns FAIL 0.667 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.419 0.6

The slew passes at every corner (0.201 ns at slow, at the root buffer
``clkbuf_0_clk_cap``), but the clk_cap skew went from 0.552 to 0.667 ns.
The probe on both databases (slow SPEF) shows why: a repeater makes its far
sinks later and its driver's other loads earlier, by about 0.1 ns each way.

============================================  ==========  ============
Inputs (tree buffers)                         Change      Cause
============================================  ==========  ============
``clkbuf_4_7__f_clk_cap``                     +0.128 ns   repeater 1
``clkbuf_6_61``, ``clkbuf_6_63``              +0.12 ns    repeater 2
leaves 152, 155, 156; ``clkbuf_4_6``          +0.09 ns    repeaters 3, 4
subtrees under ``delaybuf_16_clk_cap``        -0.09 ns    its driver lost the 1,192 um detour
============================================  ==========  ============

The earliest sinks, the A_CLK pins of the drain FIFO and banks 0 and 1,
lie under ``delaybuf_16`` and moved from 1.397 to 1.316 ns, while the
macro lead step, which had set them about 0.22 ns ahead of the register
mean, had already run in the first round. The late end moved from 1.916 to
1.951 ns. With the pins re-aimed at 0.22 ns the span would be about 1.43
to 1.95 ns, 0.52 ns.

da5215b therefore runs the step in a session of its own on the detailed
route, before the first round, whose leads step then reads the moved
arrivals extracted; the step leaves nets with a single sink to the
second round's tap moves. Trial setup and hold on the clk-14 database
(flow's SPEF): func slow setup +0.073 ns, fast hold +0.048 ns.
