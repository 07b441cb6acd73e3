signoff-13: make signoff of c0b83d8, from a clean make signoff's detailed route
=================================================================================

signoff-13 has two parts, each in a clean clone, 7 threads, empty
``HOME``:

- the ``make signoff`` of 2d443f5 from synthesis (05:59 UTC), stopped by
  hand in its clock session at 08:05, once c0b83d8 had changed that
  session. Its detailed route ``5_2_1_drt.odb`` has the same checksum
  (6c4b0f90...) as rel3's (9238eda) and signoff-12's, and so has its
  ``4_cts.odb`` (bf049ab5...) as rel3's.
- the ``make eco`` and ``make signoff`` of c0b83d8 on a copy of that build
  without anything after the detailed route, from 08:09 UTC, then the copy
  of the built LEF and models into ``handoff/`` (what ``make
  handoff-views`` copies) and ``signoff run --release``.

From 2d443f5 to c0b83d8 only the clock session's threshold
(``ECO_REPEAT_SLEW`` in ``flow/flow.mk`` and ``flow/eco.tcl``) and
documents changed, so the first part is c0b83d8's flow up to the detailed
route.

Routed ECO
----------

The clock session and the first round::

   extracted 5_2_1_drt.odb, hornshark_fca.sdc: setup -0.238 ns (TNS -0.3), hold 0.036 ns (TNS 0.00), 12 slew and capacitance violations
   eco clock: clock_repeater_1 (sg13g2_buf_16) repeats clknet_2_1_0_clk_cap at (1940.4, 520.2), halfway along 1192 um of route, for clkbuf_4_7__f_clk_cap 0.264
   eco clock: dummy load clkload3 (slew 0.274 ns) from (1588.3, 468.7) beside its driver clkbuf_4_7__f_clk_cap
   eco clock: clock_repeater_2 (sg13g2_buf_16) repeats clknet_4_15_0_clk_cap_regs at (1926.0, 630.0), halfway along 1181 um of route, for clkbuf_6_63__f_clk_cap_regs 0.232, clkbuf_6_61__f_clk_cap_regs 0.244
   eco clock: clock_repeater_3 (sg13g2_buf_16) repeats clknet_6_60__leaf_clk_cap_regs at (1926.0, 640.8), halfway along 1274 um of route, for clkbuf_leaf_156_clk_cap_regs 0.342, clkbuf_leaf_155_clk_cap_regs 0.340, clkbuf_leaf_152_clk_cap_regs 0.343
   eco clock: dummy load clkload50 (slew 0.255 ns) from (1539.4, 480.1) beside its driver clkbuf_6_63__f_clk_cap_regs
   eco: 3 cells added or resized, 0 removed, 5 cells moved or changed, 8 nets to route
   extracted 5_2_1_eco_clock.odb, hornshark_fca.sdc: setup -0.263 ns (TNS -0.5), hold 0.049 ns (TNS 0.00), 20 slew and capacitance violations
   eco clock: output6922 (sg13g2_buf_1) drives a port at 0.299 ns, now sg13g2_buf_8
   eco leads: g_bank\[0\]... lead 0.274 ns, one sg13g2_buf_16, 0.188 ns estimated
   eco leads: g_bank\[1\]... lead 0.280 ns, one sg13g2_buf_16, 0.193 ns estimated
   eco leads: g_bank\[4\]... lead 0.389 ns, one sg13g2_buf_1, 0.260 ns estimated
   eco leads: g_bank\[5\]... lead 0.395 ns, sg13g2_buf_1 and sg13g2_buf_2, 0.194 ns estimated
   eco leads: g_bank\[6\]... lead 0.473 ns, sg13g2_buf_1 and sg13g2_buf_4, 0.248 ns estimated
   eco leads: g_bank\[7\]... lead 0.475 ns, sg13g2_buf_1 and sg13g2_buf_16, 0.191 ns estimated
   eco leads: u_drain.u_sram_hi.u_macro/A_CLK lead 0.262 ns, no buffer brings it nearer 0.22 ns
   eco leads: u_drain.u_sram_lo... lead 0.313 ns, one sg13g2_buf_8, 0.226 ns estimated
   eco setup: setup 0.059 ns (TNS 0.0), hold -0.005 ns (TNS -0.01)
   eco: 92 cells added or resized, 0 removed, 92 cells moved or changed, 173 nets to route
   extracted 5_2_2_eco_func.odb, hornshark_fca.sdc: setup -0.623 ns (TNS -5.7), hold 0.049 ns (TNS 0.00), 23 slew and capacitance violations

Without the repeater on ``delaynet_16_clk_cap`` the session adds three
repeaters and moves two dummy loads. The own timing checks on the first
round's result, on the flow's per-corner SPEF (the divider's pin is the
second round's tap move)::

   CHECK func.slow.clk_cap.skew_ns PASS 0.541 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.567 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.484 0.6
   CHECK func.slow.clock_slew_ns FAIL 0.315 0.23     (u_clocks.drn_divider$_DFF_P_/CLK)

From the second round on::

   eco taps: clock_tap_buffer_divider (sg13g2_buf_8) from (517.0, 971.5) to (571.2, 590.5), between delaybuf_26_clk_cap and u_clocks.drn_divider$_DFF_P_, sink slew 0.315 ns
   eco: 12 cells added or resized, 0 removed, 13 cells moved or changed, 29 nets to route
   extracted 5_2_3_eco_func2.odb, hornshark_fca.sdc: setup -0.002 ns (TNS -0.0), hold 0.049 ns (TNS 0.00), 1 slew and capacitance violations
   eco: 10 cells added or resized, 0 removed, 10 cells moved or changed, 21 nets to route
   extracted 5_2_4_eco_func3.odb, hornshark_fca.sdc: setup 0.102 ns (TNS 0.0), hold 0.062 ns (TNS 0.00), 1 slew and capacitance violations
   eco: nothing changed                              (fourth func round and shift session)
   extracted 5_2_6_eco_shift.odb, hornshark_fca.sdc: setup 0.102 ns (TNS 0.0), hold 0.062 ns (TNS 0.00), 1 slew and capacitance violations
   eco pins: macro_pin_buffer_1 (sg13g2_buf_4) beside g_bank[6].u_bank.u_sram.u_macro/A_REN at (660.6, 1583.9)
   eco: 1 cells added or resized, 0 removed, 1 cells moved or changed, 2 nets to route

The own timing checks on the shift session's result (flow's SPEF) all
passed, with clk_cap skew 0.594 ns at slow and clock-path slew 0.227 ns
at ``clkbuf_4_6__f_clk_cap/A`` (``delaynet_16_clk_cap``, the net that the
clock session now leaves alone). The skew grew from 0.541 ns after the
first round to 0.594 ns over the later rounds; which of their changes
moved it has not been traced.

The probe (slow SPEF) traces the growth to the second round's tap move.
The divider's tap buffer hangs on ``delaynet_26_clk_cap``, the trunk from
``delaybuf_26_clk_cap`` by the clk_cap port that feeds the whole register
tree; moving it 380 um south took that net's slew from 0.055 to 0.094 ns
and every register of ``clk_cap_regs`` 0.048 ns later (leaves 152, 155 and
156 from 1.894 to 1.942 ns), while the SRAM pins, on the other branch,
stayed (earliest 1.377 ns). Release 1.2 made the same move.

``make eco`` ran from 08:09 to 11:59 UTC.

Verdict of make signoff
-----------------------

``make signoff`` (11:59 to 12:38 UTC)::

   SIGNOFF FAIL hornshark_fca (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, record

``rebuilt`` failed because the committed models were release 1.2's. The
sign-off's figures:

- setup at slow, func: +0.102 ns, ``u_allocator.grant_base_q[1]`` to
  ``u_crossbar.g_port[7].record_q[60]``; shift +16.792 ns
- hold: +0.060 ns (func, fast, ``fail_mask[53]`` to
  ``u_port_west.mask_q[53]``); shift fast +0.065 ns
- slew and capacitance: 0 pins over at every corner; worst slew at slow
  0.556 ns against 0.5952 at ``g_bank[7]``'s A_REN
- clock-pin slew at typical: 100.68 ps against 150
- routing (0 nets above Metal5), DRC, LVS, antennas (0 nets), IR drop
  (0.198% VDD, 0.237% VSS) and the function checks pass
- standard-cell area 901,762 um2, power 43.41 mW

Own checks (``scripts/signoff_own.sh`` on the final database with
sign-off's SPEF)::

   CHECK func.slow.clk_cap.skew_ns PASS 0.594 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.568 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.418 0.6
   CHECK func.slow.clk_cap.insertion_ns PASS 2.041 3.0
   CHECK func.slow.clk_drn.insertion_ns PASS 2.312 3.0
   CHECK func.typ.clk_cap.skew_ns PASS 0.394 0.6
   CHECK func.slow.clock_slew_ns PASS 0.227 0.23
   CHECK func.typ.clock_slew_ns PASS 0.181 0.23
   CHECK func.fast.clock_slew_ns PASS 0.151 0.23
   CHECK capture.slow.hold_ns PASS 0.272 0
   CHECK capture.fast.hold_ns PASS 0.070 0
   CHECK capture.slow.setup_ns PASS 16.792 0
   CHECK hold_buffers.union_pct PASS 1.00 8
   CHECK layout.utilization_pct PASS 50.99 52
   CHECK layout.notch_objects PASS 0 0
   signoff_own: 0 failed, 102 s

The scan flush, both four-state runs, the LEF and model checks and the
hand-off fault tests passed. ``make signoff`` exited with status 2 for
``rebuilt`` alone.

Two margins are thin: the clk_cap skew has 6 ps (above) and the
clock-path slew 3 ps, at ``clkbuf_4_6__f_clk_cap/A`` on
``delaynet_16_clk_cap``, the net that the clock session leaves alone
(0.221 ns at the detailed route). The SRAM clk_cap pins lead the register
mean by 0.16 to 0.26 ns at slow (probe, flow's extraction of the shift
session).

Release verdict (release 1.3)
-----------------------------

The LEF and the six models that ``make signoff`` had built were copied
into the clone's ``handoff/`` (the copy that ``make handoff-views`` makes),
and the release run was made on the same build
(``signoff run signoff/hornshark_fca.toml --release --out
build/signoff/release``, 12:38 to 12:48 UTC)::

   SIGNOFF PASS hornshark_fca: 31 passed; not applicable: lock, frozen, levels

That makes signoff-13 release 1.3: c0b83d8's flow, with its models and
``runs/signoff.csv`` committed with this record. Every own check passes.
The run was not one ``make signoff`` from synthesis: its first part was
the clean ``make signoff`` of 2d443f5, whose flow up to the detailed route
is c0b83d8's, and the second part resumed from that detailed route, as
set out at the top. The routed layout is runs/release-1.3-route.png.
