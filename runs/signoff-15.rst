signoff-15: release 1.3.1 laid out from synthesis
=================================================

Release 1.3.1 is release 1.3 with the register port mended (design review
P1 to P3). The RTL changed, so the block is laid out again from synthesis
with release 1.3's flow, now on 12 threads. signoff-15 is that run, in a
clean clone with ``build/`` a link to an empty folder and an empty
``HOME``.

Register port checks
--------------------

The bench (``make bench``) passes on the mended RTL, 16 of 16 items. On
release 1.3's port it fails 14 of 16, for example::

   BENCH FAIL: rst_cap_n pulse in clk_cap cycle 11 of a write: address 1a reads 00000000, expected 0000002b (test reset_alone, ...)
   BENCH FAIL: rst_reg_n in clk_cap cycle 3 of a write, reg_req dropped: write to QUOTA[12] returned 00000123 (test reset_transfer, ...)

The bench may not reach inside the design, so the split of P1 and the
power-up state of P2 are forced in ``tests/reg_port_force.sh``. It passes on
the mended RTL and fails on release 1.3's port
(``tests/reg_port_force_fault.sh``, in CI)::

   FAIL split_write: reg_ack rose for the write of address 0x16 before its own access at 1385.300 ns
   FAIL split_write: QUOTA[6] reads 0, expected 4 at 1706.300 ns
   FAIL split_write: QUOTA[5] (acknowledged before the reset) reads 9, expected 0 at 1986.300 ns
   FAIL power_up edge 1: QUOTA[3] reads 5, expected 0 at 446.815 ns
   REG PORT FORCE FAULT TEST PASS

Mutants of the mended RTL: 27 of 30 caught (26 needed), 20 of 20 in
control logic. Every mutant drawn in ``fca_reg_port.sv`` and
``fca_sync_reset.sv`` was caught. The three survivors lie in
``fca_allocator.sv`` (lines 121 and 223), outside this change.

The crossing check was run on the mended design's floorplan database
without the clk_cap reset entry, then with it
(``signoff run ... --only crossings`` on a copy of the configuration)::

   FAIL  crossings    10 of 11 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry: u_clocks.u_cap_reset.stage2 (clk_cap) to u_reg_port.u_cap_ready.stage2 (clk_reg)
             scheme = "reset"; from = ["u_clocks.u_cap_reset.stage2"]
   PASS  crossings    12 of 12 items passed

The command's own draft classifies the crossing as a reset crossing, which
is what the entry says. The check looks at the structure up to the
synchronizer only, so it cannot tell the old port's fan-out of the
synchronizer from the new one's. The reason now states that the request
register alone samples it, and the forced runs above test that.

Flow
----

The first attempt stopped in CTS::

   Error: cts.tcl, 90 no clock tap for clock_pin_buffer_u_drain_u_sram_lo_u_macro_B_CLK/A

In the new placement every clk_drn tap lay 487 to 539 um from the drain lo
macro's B_CLK, while macro pins looked for taps within 150 and then 300 um.
The clk_drn sinks other than the two drain macros are the output stage and
the read pointers, placed near x = 820 and x = 1,060 um. A macro pin with no
tap within 300 um now takes the nearest one farther out (3ea98a6). In the
second attempt CTS was run again and ``make finish`` went on from there.
Its databases, for the record::

   3_place.odb      a86a234fc061  setup -0.095 ns (TNS -0.3), utilization 46.3%
   4_cts.odb        60aaf72eb0fc  setup -0.271 ns (TNS -4.7), clk_cap skew 0.504 ns
   5_1_grt.odb      c79c7941913d  setup -0.654 ns (TNS -20.3), 0 overflow on every layer
   5_2_1_drt.odb    c6817d1395d4  setup -0.429 ns (TNS -4.1), hold +0.032 ns, 0 violations

The detailed route took 1 h 41 min and went from 32,951 violations after
its first iteration to 0 after its thirteenth. The clock session then put
seven repeaters on clock nets whose far sinks saw more than 0.225 ns of
slew, two of them on the gated clocks of ingress FIFO entries
(``g_ingress[12]`` and ``[11]``, 0.63 and 0.43 ns before). Its own detailed
route then held 91 violations in one tile on one thread for over 50
minutes.

While it ran, the sign-off's logic checks were run on the detailed route
(a copy of the configuration naming ``5_2_1_drt.odb``)::

   FAIL  structure    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (clkbuf_6_50__f_clk_cap_regs, clkbuf_leaf_189_clk_cap_regs)
   FAIL  equiv        fail clocks: 24 of 5974 registers' clocks and edges differ from the synthesised netlist: u_allocator.backlog[288], ...
   FAIL  crossings    fail clocked/func: 24 registers whose clock pin can switch and takes no clock of the SDC
   ERROR gatesim      the bench does not build: ... Wire inputs its own output, creating circular logic

The clk_cap tree had a loop. ``clkbuf_6_50__f_clk_cap_regs``, a level-6
buffer, drives leaf buffers and also one register
(``u_drain.write_pointer[5]``), so the tap script's late-leaf step took it
for a leaf. It hung it on ``clknet_leaf_189_clk_cap_regs``, a leaf net below
itself, and 24 registers of ``u_allocator.backlog`` lost their clock. The tap
script only kept a cell off its own output net. It now keeps a cell off
every clock net at or below its output, and the session stops on any clock
cell whose input lies below its own output (ca91830). On the saved CTS
database of that run the new check stops in 1.4 s::

   Error: loopcheck.tcl, 43 clock loop through clkbuf_leaf_189_clk_cap_regs on clknet_6_50__leaf_clk_cap_regs

The second attempt was stopped at 02:56 UTC, its databases from 4_cts.odb
on were set aside, and the third attempt ran ``make finish`` from CTS.

Third attempt
-------------

CTS gave ``4_cts.odb`` with the same figures at slow (setup -0.271 ns,
TNS -4.7, clk_cap skew 0.504 ns), now with 5,668 clk_cap sinks where the
looped tree reached 5,644. The sign-off's logic checks on it (a copy of
the configuration naming ``4_cts.odb``)::

   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 46 s
   PASS  crossings    10 of 10 items passed, 55 s
   PASS  rtl          6 of 6 items passed, 75 s
   PASS  gatesim      22 of 22 items passed, 221 s

Global route then stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route had 0 overflow. The repair after it started from
setup -2.434 ns (TNS -528.6), inserted 348 buffers and left -0.447 ns, and
the incremental route after the repair overflowed. The late-leaf step had
again moved ``clkbuf_6_50__f_clk_cap_regs``, now below
``clkbuf_6_51__f_clk_cap_regs``: the step takes any buffer with a register
on its output net for a leaf, and this level-6 buffer drives four leaf
buffers besides its one register. A buffer that drives more of the tree is
no longer taken for a leaf (206e219), and CTS was run once more.

Fourth attempt
--------------

CTS moved none of the 515 clk_cap leaves that the step now finds, and the
drain lo macro's B_CLK hung on ``clknet_0_net6920`` beyond 300 um. The same
five logic checks pass on this CTS database (structure 7 of 7, equiv 6 of 6,
crossings 10 of 10, rtl 6 of 6, gatesim 22 of 22). Global route passed with
0 overflow on every layer::

   4_cts      setup -0.271 ns (TNS -4.7), hold +0.232 ns, clk_cap skew 0.504 ns
   5_1_grt    setup -1.022 ns (TNS -55.4), hold +0.261 ns (fast +0.023 ns), clk_cap skew 0.830 ns (estimated)

The repair at global route started from setup -2.447 ns (TNS -487.7), as
the second attempt's did (-2.414 ns). The worst paths left run from
``u_allocator.grant_base_q[0]`` to crossbar records (-1.022 ns into
``u_crossbar.g_port[6].record_q[62]``), the family that also ended release
1.3's worst path, and from ``u_drain.drain_count`` to ``u_drain.copy_record``
(-0.968 ns), where one ``sg13g2_nand4_1`` (``u_drain._1667_``) takes
2.762 ns to drive its wire. Both are of the kind that the routed ECO's
rounds repair by sizing and buffering. Release 1.3's global route ended at
-0.505 ns, so this layout starts the routed ECO further from closure. The
detailed route begun at 03:43 UTC was stopped when that session ended.

Detailed route and the first ECO sessions
-----------------------------------------

The detailed route was run again from the same global route database in
the same clone, on 12 threads and with an empty ``HOME``, from 04:13 UTC,
and ``make eco`` after it. The route took 1 h 06 min, with 0 violations
after its last iteration. The flow's extraction of each session (func
mode)::

   5_2_1_drt.odb         setup -0.525 ns (TNS -10.0), hold +0.037 ns, 29 slew and capacitance violations
   5_2_1_eco_clock.odb   setup -0.570 ns (TNS -11.3), hold -0.078 ns, 30 slew and capacitance violations
   5_2_2_eco_func.odb    setup +0.051 ns (TNS 0.0),   hold +0.050 ns, 1 slew and capacitance violation

The clock session (05:20 to 06:22 UTC) put six repeaters on clock nets.
The first round (06:23 to 08:09 UTC) delayed the clk_cap pins of banks 2
to 7, which led the register mean by 0.283 to 0.496 ns, to 0.197 to
0.219 ns on its estimate, and repaired 136 cells. Its own detailed route
spent most of the two hours in three antenna repair passes.

The own timing checks (``scripts/signoff_own.sh --only timing``) were run
on the first round's database with the flow's per-corner SPEF. Two fail::

   CHECK func.slow.clk_cap.skew_ns FAIL 0.681 0.6
   CHECK func.slow.clock_slew_ns FAIL 0.234 0.23
   CHECK func.typ.clk_cap.skew_ns PASS 0.470 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.383 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.378 0.6
   CHECK func.slow.clk_cap.insertion_ns PASS 2.190 3.0

The run was stopped at 08:22 UTC, in the second round, so that the clock
session could be run again with a fix. The rounds after the first repair
setup, hold and the electrical limits and move single-sink clock taps; no
step in them moves the subtrees or the route named below.

**clk_cap skew.** The clock probe (``scripts/clock_probe.tcl`` and
``clock_probe.py``, slow, on the same SPEF) puts the 5,678 clk_cap sinks
between 1.437 and 2.085 ns, with the register mean at 1.685 ns. The
earliest are the drain lo macro's A_CLK (1.437 ns) and banks 0 and 1
(1.461 ns), which lead the mean by less than the leads step's 0.25 ns
and were left. The latest are the registers of 24 gated subtrees at 1.98
to 2.085 ns: the clones ``_clone1`` and ``_clone3`` of the ingress entry
clocks of sites 1, 9, 10 and 12 to 15. All of them hang below
``clkbuf_4_11__f_clk_cap``. The clock session had moved that buffer onto
``clock_repeater_2``, the repeater of ``clknet_2_2_0_clk_cap``, which it
placed 215 um south of the net's driver, halfway to the far sinks there
(``clock_tap_buffer_u_drn_mux``, ``clkbuf_4_9__f_clk_cap``). But
``clkbuf_4_11__f_clk_cap`` lies 290 um north of the driver, so its route
ran back past the driver: its input arrived at 1.034 ns with 0.232 ns of
slew, where ``clkbuf_4_10__f_clk_cap``, left on the driver, saw 0.753 ns.
The clock session now leaves a far sink on the driver when the repeater's
point is no nearer it by route than the driver.

**Clock-path slew.** The worst pins are the leaf buffers south of
``clkbuf_6_47__f_clk_cap_regs`` (0.231 to 0.242 ns at slow in the probe).
They saw 0.168 to 0.181 ns on the detailed route. The clock session put
``clock_repeater_4`` (``sg13g2_buf_16``) on the same net for one far
register to the north (``u_timebase.time_q[18]``, 0.232 ns). The net's
extracted capacitance fell from 0.236 to 0.155 pF, yet the south sinks'
slew rose by 0.06 ns. The session destroys and routes again every net
whose pins changed, and the new route reaches the south sinks by a longer
path: in the slow SPEF the resistance from the driver to
``clkbuf_leaf_246_clk_cap_regs/A`` went from 485 to 898 ohm, with the same
total resistance on the net. The fix above does not change this.


Clock session again
-------------------

The clock session was run again from the same detailed route database
(08:24 UTC), with the fix. It makes the same six repeaters, and leaves
``clkbuf_4_11__f_clk_cap`` on ``clknet_2_2_0_clk_cap``::

   eco clock: clkbuf_4_11__f_clk_cap (slew 0.233 ns) stays on clknet_2_2_0_clk_cap: 594 um of route from the driver, 936 um from the repeater's point
   eco clock: clock_repeater_2 (sg13g2_buf_16) repeats clknet_2_2_0_clk_cap at (464.4, 608.4), halfway along 900 um of route, for clock_tap_buffer_u_drn_mux 0.278, clkbuf_4_9__f_clk_cap 0.271

The session ended at 09:56 UTC. Its extraction reads setup -0.550 ns
(TNS -9.9), hold +0.009 ns, 30 slew and capacitance violations. The probe
on it (slow) puts ``clkbuf_4_11__f_clk_cap``'s output at 1.055 ns (1.246
before), and the latest clk_cap registers are now the drain copy clock's
``_clone3`` subtree at 2.026 ns, with the register mean at 1.680 ns; the
macro pins are before the first round's leads step here. But the buffer
left on the driver now sees 0.295 ns of slew on ``clknet_2_2_0_clk_cap``,
over the 0.23 ns clock-path limit, and the south sinks of
``clknet_6_47__leaf_clk_cap_regs`` still see 0.236 to 0.239 ns. The fix
therefore needs more work before the rounds are run on it.

First round with the late-branch step
-------------------------------------

The rounds were run from this clock session's database, with two changes
to the first round (``flow/eco.tcl``, ``flow/flow.mk``):

- A late-branch step. From each clk_cap register more than 0.2 ns after
  the register mean (``ECO_LATE_BRANCH``, slow, extracted) it walks up the
  tree to the nearest delay buffer of the tree builder, and takes that
  buffer out where every register below it arrives after the mean; the
  buffer's loads move to its input net.
- The clock step once more, on the clock session's routes.

The first round (from 15:32 UTC) logged::

   eco late: delaybuf_17_clk_cap (sg13g2_buf_16) taken out, registers below it at 1.864 to 1.889 ns against a mean of 1.682 ns; clkbuf_leaf_41_clk_cap/A, clkbuf_leaf_36_clk_cap/A, clkbuf_leaf_35_clk_cap/A on clknet_4_5__leaf_clk_cap
   eco late: delaybuf_9_clk_cap (sg13g2_buf_16) taken out, registers below it at 1.835 to 1.895 ns against a mean of 1.682 ns; clkbuf_leaf_18_clk_cap/A, clkbuf_leaf_16_clk_cap/A on clknet_4_11__leaf_clk_cap
   eco late: delaybuf_18_clk_cap (sg13g2_buf_16) taken out, registers below it at 1.938 to 2.028 ns against a mean of 1.682 ns; u_drain.u_copy_gate.u_cell_clone3/CLK, u_crossbar.g_port\[0\].u_gate.u_cell_clone2/CLK on delaynet_19_clk_cap
   eco late: delaybuf_15_clk_cap (sg13g2_buf_16) taken out, registers below it at 1.853 to 1.887 ns against a mean of 1.682 ns; u_crossbar.g_port\[0\].u_gate.u_cell_clone3/CLK on clknet_4_7__leaf_clk_cap
   eco late: delaybuf_12_clk_cap (sg13g2_buf_16) taken out, registers below it at 1.906 to 1.916 ns against a mean of 1.682 ns; u_drain.u_copy_gate.u_cell_clone1/CLK on delaynet_13_clk_cap
   eco clock: clock_repeater_7 (sg13g2_buf_16) repeats clknet_2_2_0_clk_cap at (381.6, 961.2), halfway along 569 um of route, for clkbuf_4_11__f_clk_cap 0.291, clkbuf_4_10__f_clk_cap 0.290
   eco clock: dummy load clkload45 (slew 0.225 ns) from (941.8, 517.9) beside its driver clkbuf_6_47__f_clk_cap_regs
   eco clock: clknet_6_47__leaf_clk_cap_regs far sinks lie 410 um of route from the driver, within 500 um

The register arrivals here are the sign-off helper's (midway between early
and late at slow), so they differ from the probe's by a few ps. In the
slow SPEF the session's new route of ``clknet_2_2_0_clk_cap`` has 995 and
1,022 ohm from the driver to ``clkbuf_4_11__f_clk_cap`` and
``clkbuf_4_10__f_clk_cap``, where the detailed route had 611 and 407 ohm;
its guides run west from the driver to x 353 um and north in short Metal4
steps joined on Metal5 before they turn east again.

The first round ended at 16:57 UTC (1 h 25 min, two antenna passes). Its
extraction reads setup -0.099 ns (TNS -0.1), hold +0.034 ns and 1 slew
or capacitance violation. The own timing checks on it
(``scripts/signoff_own.sh --only timing``) fail two items at slow in both
modes: clk_cap skew 0.607 ns against 0.6, and clock-path slew 0.235 ns
against 0.23 at ``clkbuf_leaf_246_clk_cap_regs/A``. The probe (slow, same
SPEF) shows:

- The late end is mended: the latest registers are the drain copy
  clock's ``_clone3`` subtree at 1.895 to 1.902 ns (2.026 before), with
  the register mean at 1.674 ns.
- The early end moved. The drain lo macro's A_CLK is at 1.325 ns (1.420
  after the clock session). Its tap lies below ``clock_repeater_2``, whose
  input slew fell from 0.216 to 0.110 ns once this round's clock step took
  the two north buffers off ``clknet_2_2_0_clk_cap``, and the subtree came
  0.09 ns earlier. The leads step in the same session read that pin on
  the net's old parasitics (lead 0.263 ns, under its 0.25 ns threshold
  plus aim) and left it.
- ``clknet_6_47__leaf_clk_cap_regs`` was routed again once ``clkload45``
  moved beside its driver, and its three south leaf buffers see 0.235 to
  0.240 ns; the clock step left them, as they lie 410 um of route from
  the driver, within its reach.

The second round, which had started, was stopped at 17:08 UTC. It now
runs two more steps before its repair: the leads step again, on the first
round's extraction, and a "near" clock step that puts a repeater on a net
whose sinks are over the repeat slew at any reach. A run of the second
round's steps alone on the first round's database (no route) logged::

   eco clock: clock_repeater_8 (sg13g2_buf_16) repeats clknet_6_47__leaf_clk_cap_regs at (1017.0, 630.0), halfway along 796 um of route, for clkbuf_leaf_249_clk_cap_regs 0.232, clkbuf_leaf_246_clk_cap_regs 0.235, clkbuf_leaf_238_clk_cap_regs 0.231
   eco leads: u_drain.u_sram_lo.u_macro/A_CLK lead 0.349 ns, clock_pin_delay_0_clock_pin_buffer_u_drain_u_sram_lo_u_macro_A_CLK (sg13g2_buf_1) before clock_pin_buffer_u_drain_u_sram_lo_u_macro_A_CLK, lead 0.223 ns estimated

The rounds were started again from the first round's database at 17:10
UTC.

The second round ended at 17:47 UTC. Its extraction reads setup
-0.150 ns (TNS -0.1), hold +0.020 ns and no slew or capacitance
violation, and every own timing check passes on it (slow unless named):
clk_cap skew 0.517 ns, clk_drn 0.386 ns, clk_cap to clk_drn 0.375 ns,
worst clock-path slew 0.192 ns at ``clkbuf_0_clk_cap/A``, insertion delay
1.999 ns (clk_cap) and 2.175 ns (clk_drn), scan capture hold +0.020 ns at
fast, and hold buffers needed for 1.19% of the standard-cell area. The
later rounds repair setup, hold and the electrical limits only.

The later rounds read, on the flow's extraction in func (slow): -0.068 ns
after the third round (18:18 UTC) and -0.167 ns (TNS -0.2), hold
+0.053 ns, after the fourth round and the shift session (18:48 UTC); the
fourth round had estimated +0.104 ns. The pins session changed nothing.
The one failing endpoint was ``u_drain.copy_record[16]``::

   5    0.278    1.753    1.330    6.098 ^ place19180/X (sg13g2_buf_1)
   1    0.126    1.446    2.018    8.116 v u_drain._2037_/Y (sg13g2_a22oi_1)
   ...
                                    -0.167   slack (VIOLATED)

A further func round (design, setup and hold) on that database was tried
at 18:52 UTC. Its design step left the gate enable of
``g_ingress[13].u_ingress.g_entry[1]`` at -0.496 ns in its own estimate,
the setup step estimated +0.108 ns, and the extraction read -0.569 ns
(TNS -2.2) at that gate, behind four ``sg13g2_buf_1`` fanout buffers at
0.9 to 1.1 ns of slew each. That round was stopped and replaced by named
sizes (``make eco-last``, step "sizes"): nine buffers on the failing path
and on the next three (+0.051, +0.071 and +0.100 ns), among them
``place19180`` to ``sg13g2_buf_4``. That session (19:05 to 19:16 UTC)
read setup +0.108 ns (TNS 0.0), hold +0.052 ns and no slew or capacitance
violation, and every own timing check passes on it: clk_cap skew
0.517 ns, clock-path slew 0.192 ns at slow, scan capture hold +0.052 ns
at fast.

Finish and sign-off
-------------------

``make finish`` (19:17 UTC), ``make handoff-views`` (19:19) and ``make -k
-j2 signoff-run side-checks`` (19:28 to 19:55) ran on the same build with
the flow of fed9b08:

- ``signoff run signoff/hornshark_fca.toml --record``: SIGNOFF PASS
  hornshark_fca, 30 passed; lock, frozen, levels and record apply to
  release runs only. Setup at func slow +0.108 ns, shift slow
  +16.409 ns; hold +0.052 ns at fast in both modes; clock-pin slew
  144.57 ps at typical (``u_port_west.mask_q[57]``); worst slew 0.534 ns
  against 0.5952 and worst capacitance 291 fF against 300 at slow; IR drop
  0.217% (VDD) and 0.340% (VSS); power 43.63 mW; DRC, LVS and antennas
  pass; mutants 27 of 30 (20 of 20 in control logic); coverage 100%.
- Own checks (``make signoff-own``): 0 failed. clk_cap skew 0.517 ns,
  clk_drn 0.386 ns, crossing 0.375 ns (0.381 in shift), clock-path slew
  0.192 ns at slow, insertion 1.999 ns (clk_cap) and 2.174 ns (clk_drn),
  scan capture hold +0.052 ns at fast and setup +16.409 ns at slow, hold
  buffers 1.18%, utilization 51.37%, no notch.
- Side checks: the scan flush (eight chains, 810, 809 and 305 flops), both
  four-state runs, the hand-off fault tests and the view comparison
  passed; the LEF's 319 pins are release 1.3's. The floorplan check on
  the final database failed::

     FAIL chain 1 ends at g_bank\[7\].u_bank.rd_record\[63\]$_DFF_P_ after 30 elements without reaching scan_out[1]
     FAIL 32 SCE pins not driven from scan_en: g_ingress\[0\].u_ingress.g_entry\[0\].u_gate.u_cell/SCE, ...

  The chain after ``rd_record[63]`` runs through ``hold30148``
  (``sg13g2_dlygate4sd3_1``), which the check did not pass on, and the
  SCE pin sits 17 buffers below ``scan_en``, where the check stopped at 16.
  Both are faults of the check (the scan flush shifts every chain at full
  length); ef01cc0 mends them, and the check then passed on the same
  database.

The clock probe on the last session's extraction puts the SRAM clk_cap
pins 0.179 to 0.264 ns ahead of the register mean (1.674 ns at slow).

The release run (``signoff run signoff/hornshark_fca.toml --release``,
from 19:55 UTC on the same build) gave SIGNOFF PASS hornshark_fca, 31 passed (lock, frozen and levels not applicable).

The release run was repeated on the same build with the checkout at
10c2735, which commits the views and ``runs/signoff.csv`` of this run
(20:08 UTC): SIGNOFF PASS hornshark_fca, 31 passed; lock, frozen and
levels not applicable. ``make ci`` on a clean clone of 10c2735 with an
empty HOME: 9 passed, 0 failed.

Not done: ``make signoff`` of the final commit from a clean checkout in
one run. The stages above ran one after another on one build, stopped and
started again at stage boundaries, each with the code that ef01cc0 holds
for it; the flow is fixed at 12 threads, so such a run is expected to make
the same databases, but that has not been shown.
