eco-3: further ECO rounds, estimates at global route and the scan enable tree
==============================================================================

signoff-5 left setup at -0.619 ns after one func session of the routed ECO,
where the session itself had estimated +0.005 ns. These runs took the ECO
through more rounds on that database, gave the global route the
parasitics that the ECO already used, and rebuilt the scan enable
distribution. They ran in scratch folders from copies of the tree, on the
databases of signoff-5 and release 1.0, with the thread counts given.

Second func round (signoff-6)
-----------------------------

The second round ran on signoff-5's func session (``5_2_2_eco_func.odb``)
with the scripts of c43a40a, less the macro-output step, on 8 threads: nets that the session changes are
estimated with wire resistance and capacitance scaled by 1.2, the median
ratio of extracted to estimated capacitance on the nets over 50 fF in eco-2,
and the clock tap step moves a buffer that drives a single far sink
halfway to that sink. Its own lines::

   eco before: setup -0.619 ns (TNS -14.2), hold 0.046 ns (TNS 0.00)
   eco taps: clock_tap_buffer_divider (sg13g2_buf_8) from (517.0, 971.5) to (565.4, 589.7), between delaybuf_26_clk_cap and u_clocks.drn_divider$_DFF_P_, sink slew 0.232 ns
   eco design: setup -0.704 ns (TNS -26.4), hold 0.046 ns (TNS 0.00)
   eco setup: setup -0.065 ns (TNS -0.1), hold 0.046 ns (TNS 0.00)
   eco: 45 cells added or resized, 0 removed, 46 cells moved or changed, 104 nets to route
   extracted 5_2_3_eco_func2.odb, hornshark_fca.sdc: setup -0.323 ns (TNS -1.1), hold 0.058 ns (TNS 0.00), 2 slew and capacitance violations

The shift session that followed changed nothing. The session took 61 min
with two antenna rounds. Sign-off (``--only slack,electrical,clocks,parasitics``
after ``make finish``)::

   setup/func/slow_1p08V_125C: -0.32302 ns (at least 0), u_allocator.grant_base_q[0]$_DFF_PN0_/Q to u_crossbar.g_port[6].record_q[47]$_DFF_P_/D; 17 of 19141 endpoints miss, by 1.127 ns in all
   capacitance/func/slow_1p08V_125C: 2 pins over; worst u_drain.u_sram_hi.u_macro/B_DOUT[19] 83.32 fF (at most 64), u_drain.u_sram_hi.u_macro/B_DOUT[18] 76.66 fF (at most 64)
   FAIL  clocks       19 of 20 items passed
           fail pending/*: nothing fails under the pending row hornshark_fca:clocks: remove the row

Every clock check of sign-off passes on this database, the divider's clock
pin included. The scan enable paths are gone from the misses; all 17 are
allocator-to-crossbar paths, and the worst runs through
``fanout31189`` (sg13g2_buf_2) into 211 fF. The two capacitance misses are
the drain FIFO outputs whose single load, a buffer, stands 302 um from the
pin. The own checks on the same database:

=========================================  ============  ============
Own check, func, slow                      signoff-5     signoff-6
=========================================  ============  ============
clk_cap skew (limit 0.6 ns)                0.786         0.834
clk_drn skew                               0.621         0.620
clk_cap to clk_drn crossing skew           0.565         0.477
clk_cap insertion                          2.015         2.064
clock-path slew (limit 0.23 ns)            0.407         0.407
utilization (limit 52%)                    50.81         50.84
=========================================  ============  ============

The tap move costs clk_cap skew 0.048 ns: the moved buffer's input wire now
runs 710 um from ``delaybuf_26_clk_cap``, whose other load feeds the whole
register tree, so every register clock arrives later while the SRAM clock
pins, tapped ahead of it, do not. The sign-off clock check is worth more
than the own skew figure, which failed before, so the step stays. Placing
the divider beside its tap before the trees are built would avoid both
(integration notes, Open items).

Third func round (signoff-7)
----------------------------

The third round first stopped in ``repair_design`` on a net whose stored
guides did not reach all of its pins::

   [WARNING EST-0026] Missing route to pin place18789/A in net net18789.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18790/X' and net 'net18789' at grid (478800, 730800): found route to 3 pins, expected 4

A fresh global route does not help, because the router leaves routed nets
alone (0 um of wire on the whole routed database). Routing the five nets
whose guides missed a pin again moved the stop to another net
(``u_allocator._6699_``). The sessions after the first therefore estimate
the nets that they change from placement, with the same wire scale; the
first keeps the global-route estimates, since its guides come straight from
the global route stage. With d017444's scripts on 6 threads::

   eco before: setup -0.323 ns (TNS -1.1), hold 0.046 ns (TNS 0.00)
   eco design: setup -0.323 ns (TNS -1.1), hold 0.046 ns (TNS 0.00)
   eco design: 0 slew and capacitance violations
   eco setup: setup -0.009 ns (TNS -0.0), hold 0.046 ns (TNS 0.00)
   eco: 24 cells added or resized, 0 removed, 24 cells moved or changed, 54 nets to route
   extracted 5_2_5_eco_func3.odb, hornshark_fca.sdc: setup -0.036 ns (TNS -0.1), hold 0.056 ns (TNS 0.00), 0 slew and capacitance violations
   extracted 5_2_5_eco_func3.odb, hornshark_fca_shift.sdc: setup 16.402 ns (TNS 0.0), hold 0.056 ns (TNS 0.00), 0 slew and capacitance violations

``repair_design`` cleared the two drain FIFO outputs itself, so the step
that moves a macro output's buffer to its pin found nothing to move; that
step has not moved a cell in any run. The estimate and the extraction
differ by 0.027 ns here, against 0.26 ns in the second round and 0.62 ns
in signoff-5's first. The session took 78 min, 58 of them in detailed
routing, where one iteration on a few stubborn violations took 27 min.
The scripts were d017444's without its antenna guard, which added nothing
to this session. Sign-off on the database::

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row hornshark_fca:electrical: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.036319 ns (at least 0), u_allocator.grant_base_q[0]$_DFF_PN0_/Q to u_crossbar.g_port[6].record_q[47]$_DFF_P_/D; 6 of 19141 endpoints miss, by 0.08027 ns in all
   FAIL  clocks       19 of 20 items passed
           fail pending/*: nothing fails under the pending row hornshark_fca:clocks: remove the row

Fourth and fifth rounds (signoff-8, signoff-9)
----------------------------------------------

.. image:: signoff-9-route.png
   :alt: Routed layout after the fifth round (signoff-9)

Two more rounds ran on 6 threads with the setup repair given a margin,
0.05 ns in the fourth and 0.1 ns in the fifth:

=========================  ===============  ===============  ==============  ===========
Round                      Own estimate     Extracted        Endpoints       Cells, nets
=========================  ===============  ===============  ==============  ===========
1 (signoff-5)              +0.005           -0.619           64              122, 267
2 (signoff-6)              -0.065           -0.323           17              45, 104
3 (signoff-7)              -0.009           -0.036           6               24, 54
4 (signoff-8), 0.05 ns     +0.055           -0.037           1               17, 47
5 (signoff-9), 0.1 ns      +0.087           +0.030           0               12, 42
=========================  ===============  ===============  ==============  ===========

Setup, extracted and read by sign-off, is in ns at the slow corner in func;
the endpoints are those that miss. The fourth round fixed the path of the
third and left another (``grant_base_q[1]`` to
``u_crossbar.g_port[3].record_q[53]``, where ``place18859``, a
``sg13g2_buf_1``, drives 151 fF), so its 0.05 ns of margin was short by
0.09 ns. Sign-off on signoff-9's database::

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row hornshark_fca:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row hornshark_fca:slack: remove the row
   FAIL  clocks       19 of 20 items passed
           fail pending/*: nothing fails under the pending row hornshark_fca:clocks: remove the row
   figures: period_ns=8.333 setup_slack_ns=0.030326 hold_slack_ns=0.046897

Setup, hold, slew, capacitance, fanout, the clock checks and antennas all
pass on this database; the pending list has lost those three rows. The own
checks still fail clk_cap skew (0.835 ns), clk_drn skew (0.618 ns) and
clock-path slew (0.409 ns); utilization is 50.86%. The five rounds are
trials on copies of one build, so none of this is a release; the flow now
runs up to four func rounds with 0.1 ns of margin in every round and keeps
an input that already meets setup, hold, slew and capacitance (4cea97d).
A shift session on signoff-8's database took that exit (``eco: setup,
hold, slew and capacitance met``). The guard that stops a session from
keeping an input with antenna violations has not met such an input.

``make signoff`` then ran on signoff-9's build (6 threads), with the three
rows taken out of the copy's pending list::

   FAIL  rebuilt      1 of 7 items passed
           fail handoff/hornshark_fca_func_fast.lib: 203 entries differ from build/handoff/hornshark_fca_func_fast.lib: hornshark_fca/clk_cap/timing/cell_rise/values (0.22835 against 0.23415), ...
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1231 s
   SIGNOFF FAIL hornshark_fca (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, record

Every group but ``rebuilt`` passes. ``rebuilt`` compares the committed
views, which are release 1.0's, with this build's; they are not replaced,
because this database does not come from one run of one commit. The own
checks failed the skew and clock-path slew items as above; both four-state
runs and the hand-off fault tests passed. The scan flush failed at first
because the trial's copy of the build lacked the placement stage's chain
report; run again with that report (equal to release 1.0's) it passed::

   chain 7 length 303 checked 572 errors 0
   SCAN FLUSH PASS

Estimates at global route (trials A2 and G3)
--------------------------------------------

Release 1.0's repair at global route timed its worst path at -0.232 ns on
the platform's estimates; the extraction after detailed routing read
-1.780 ns. Read with the kit's 20 ohm cuts, the sign-off's corner
capacitance and wires scaled by 1.2, the same global-route database gives
-1.563 ns (TNS -299.7). Trial A2 ran the global route stage again from
release 1.0's tree database with those estimates (3 threads); trial G3 took
them into every stage from global placement on (trial G of eco-2 without
its clock tap change, 3 threads). Both stage reports use the same
estimates:

=======================================  ===============  ===============  ===============
Global route, func, slow                 release 1.0      A2               G3
=======================================  ===============  ===============  ===============
Setup WNS / TNS as repair starts (ns)    \-               -2.135 / -488    -2.390 / -428
Setup WNS / TNS at the end (ns)          -1.563 / -299.7  -1.029 / -42.9   -0.899 / -16.0
Hold WNS, worst mode and corner (ns)     +0.043           +0.018           -0.435
clk_cap skew, estimated (ns)             0.940            0.916            1.202
Standard-cell area (um2)                 896,557          903,386          910,691
Overflow                                 0                0                0
=======================================  ===============  ===============  ===============

The release column is its final global route read with the new estimates;
its own repair had seen -0.232 ns. G3 leaves hold
misses in both modes and a wider clock spread, so it was stopped there. A2
repaired 408 buffers and 358 resizes into the worst fifth of the paths and
ended with its worst paths in the drain's copy logic, the scan enable tree
and the register port. Its detailed route (7 threads, with the stage's two
antenna rounds of that time), extracted with the kit's vias::

   extracted 5_2_1_drt.odb, hornshark_fca.sdc: setup -0.734 ns (TNS -12.5), hold 0.061 ns (TNS 0.00), 38 slew and capacitance violations

against -1.780 ns (TNS -72.7) and 55 violations on release 1.0's detailed
route, so the routed ECO starts 1.05 ns closer. The estimates are in the
flow from 4cea97d. The routing took 3 h 39 min: 1 h 56 min to the first
clean pass, then 1 h 9 min and 26 min in the two antenna rounds, which left
two nets over the ratio all the same. The stage no longer runs those
rounds (d017444); the ECO sessions repair antennas after their own routing.

The first func round of 1879c2b's ECO (global-route estimates, 0.1 ns of
margin, 7 threads) then ran on that detailed route::

   eco before: setup -0.734 ns (TNS -12.5), hold 0.044 ns (TNS 0.00)
   eco design: setup -1.469 ns (TNS -43.5), hold 0.044 ns (TNS 0.00)
   eco pins: wire27484 from (1074.7, 253.3) to u_drain.u_sram_hi.u_macro/B_DOUT[19]
   eco pins: wire27485 from (1086.2, 253.3) to u_drain.u_sram_hi.u_macro/B_DOUT[18]
   eco setup: setup 0.111 ns (TNS 0.0), hold 0.044 ns (TNS 0.00)
   eco: 104 cells added or resized, 0 removed, 106 cells moved or changed, 214 nets to route
   extracted 5_2_2_eco_func.odb, hornshark_fca.sdc: setup -0.106 ns (TNS -0.4), hold 0.063 ns (TNS 0.00), 2 slew and capacitance violations

One round took setup from -0.734 to -0.106 ns, where signoff-5's first
round went from -1.780 to -0.619 ns. The two capacitance misses are new
buffers of the round (``fanout31676`` at 0.34 pF and ``fanout31675`` at
0.32 pF against 0.30 pF), which a second round repairs. The macro-output
step moved its first two buffers here. The session took 63 min, with one
antenna round (9 nets). No later round ran on this database.

Scan enable tree (trial, not adopted)
-------------------------------------

The placer's and ``repair_design``'s fanout repair build the ``scan_en``
distribution as chains of up to 16 single buffers, 7.7 ns from the port to
a clock gate's SCE pin at global route against the 8.333 ns bound, and
those paths were 35 of signoff-5's 64 misses. A trial script traced the
tree from the port's input buffer, removed its 1,064 buffers, and built a
geometric tree by bisection (at most eight loads on a leaf, about 1,000 um
of estimated wire on a net, detours around the SRAMs counted), once after
the placement resize and again after the clock gates are cloned. From
release 1.0's global placement on 4 threads, on the platform's estimates:

=========================================  ===============  ===============
Global route, func, slow                   release 1.0      scan tree
=========================================  ===============  ===============
scan_en worst slack (levels from port)     +0.300 (16)      +4.889 (9)
Setup WNS / TNS (ns)                       -0.232 / -2.2    -0.110 / -1.2
Hold, worst (ns)                           +0.043           +0.088
Standard-cell area (um2)                   896,557          893,998
Antenna nets left after repair             0                3
Overflow                                   0                0
=========================================  ===============  ===============

With the new global-route estimates as well (trial C1), the stage stopped:
its hold repair spent its last 87 buffers on one endpoint
(``g_ingress[8].u_ingress.g_entry[0].record[47]/SCD``, -0.040 ns against
the margin) and the incremental route after it overflowed one gcell by one
track at (1166, 792) um, so ``global_route`` ended with GRT-0232. The cause
was not traced, and the estimates were kept as the larger gain, so the
scan enable tree is not in the flow. The routed ECO repaired the scan
enable paths by sizing in its second round (signoff-6).
