signoff-11: make signoff of b824a37, resumed from trial clk-12's first ECO round
================================================================================

signoff-11 is the ``make signoff`` of b824a37 (Metal4 and Metal5 clock
layers, the ECO's macro delays, the taps step that skips antenna diodes
and the last ``eco-pins`` session), 7 threads, empty ``HOME``, in a clean
clone. It does not start from synthesis. It resumes from the first routed
ECO round of trial clk-12 (runs/clk-1.rst), because b824a37's flow up to
the end of that round is the flow that made it:

- synthesis to the detailed route: rel3, the ``make signoff`` of 9238eda
  at 7 threads. From 9238eda to b824a37 only ``flow/eco.tcl`` and the ECO
  targets of ``flow/flow.mk`` changed (``git diff 9238eda b824a37 --stat
  -- flow tests scripts``).
- the first ECO round: clk-12 ran 4075f93's ``flow/flow.mk`` with
  e8118c0's ``flow/eco.tcl``; b824a37's first round runs the same steps
  (``ports leads design setup hold``), and its ``flow/eco.tcl`` differs from
  e8118c0's only in the taps step (second round) and the pins step (last
  session).

The clone copied clk-12's build without its later rounds, final database,
views and sign-off, and ran ``make eco-rounds`` (the second to fourth
func rounds, the shift session and ``make eco-pins``), ``make signoff``,
the copy of the built LEF and models into ``handoff/`` (what ``make
handoff-views`` copies), and ``signoff run --release``.

Routed ECO
----------

The first round (clk-12, for the record)::

   extracted 5_2_1_drt.odb, hornshark_fca.sdc: setup -0.238 ns (TNS -0.3), hold 0.036 ns (TNS 0.00), 12 slew and capacitance violations
   eco clock: output6922 (sg13g2_buf_1) drives a port at 0.299 ns, now sg13g2_buf_8
   eco leads: g_bank\[4\]... lead 0.388 ns, one sg13g2_buf_1, 0.259 ns estimated
   eco leads: g_bank\[5\]... lead 0.393 ns, sg13g2_buf_1 and sg13g2_buf_2, 0.192 ns estimated
   eco leads: g_bank\[6\]... lead 0.474 ns, sg13g2_buf_1 and sg13g2_buf_4, 0.248 ns estimated
   eco leads: g_bank\[7\]... lead 0.475 ns, sg13g2_buf_1 and sg13g2_buf_16, 0.192 ns estimated
   eco leads: u_drain.u_sram_lo... lead 0.316 ns, one sg13g2_buf_8, 0.229 ns estimated
   eco clock steps: setup -0.238 ns (TNS -0.3), hold -0.008 ns (TNS -0.01)

This run, from the second round on::

   extracted 5_2_2_eco_func.odb, hornshark_fca.sdc: setup -0.297 ns (TNS -1.7), hold 0.051 ns (TNS 0.00), 13 slew and capacitance violations
   eco taps: clock_tap_buffer_divider (sg13g2_buf_8) from (517.0, 971.5) to (571.2, 590.5), between delaybuf_26_clk_cap and u_clocks.drn_divider$_DFF_P_, sink slew 0.319 ns
   eco: 22 cells added or resized, 0 removed, 23 cells moved or changed, 43 nets to route
   extracted 5_2_3_eco_func2.odb, hornshark_fca.sdc: setup 0.028 ns (TNS 0.0), hold 0.049 ns (TNS 0.00), 2 slew and capacitance violations
   eco: 8 cells added or resized, 0 removed, 8 cells moved or changed, 17 nets to route
   extracted 5_2_4_eco_func3.odb, hornshark_fca.sdc: setup 0.107 ns (TNS 0.0), hold 0.053 ns (TNS 0.00), 1 slew and capacitance violations
   eco: nothing changed                              (fourth func round: repair_design left A_REN)
   extracted 5_2_5_eco_func4.odb, hornshark_fca_shift.sdc: setup 16.852 ns (TNS 0.0), hold 0.078 ns (TNS 0.00), 1 slew and capacitance violations
   eco: nothing changed                              (shift session)
   extracted 5_2_6_eco_shift.odb, hornshark_fca.sdc: setup 0.107 ns (TNS 0.0), hold 0.053 ns (TNS 0.00), 1 slew and capacitance violations
   eco pins: macro_pin_buffer_1 (sg13g2_buf_4) beside g_bank[6].u_bank.u_sram.u_macro/A_REN at (660.6, 1583.9)
   eco: 1 cells added or resized, 0 removed, 1 cells moved or changed, 2 nets to route
   extracted 5_2_7_eco_pins.odb, hornshark_fca.sdc: setup 0.106 ns (TNS 0.0), hold 0.053 ns (TNS 0.00), 0 slew and capacitance violations
   extracted 5_2_7_eco_pins.odb, hornshark_fca_shift.sdc: setup 16.852 ns (TNS 0.0), hold 0.078 ns (TNS 0.00), 0 slew and capacitance violations

``make eco-rounds`` ran from 03:05 to 04:28 UTC.

The taps step now moves the divider's tap buffer, which the second round of
clk-12 passed by. The miss left after the third round, ``g_bank[6]``'s
A_REN slew, went to the pins session, after which none is left.

Verdict of make signoff
-----------------------

``make signoff`` (05:04 UTC; from ``make eco-rounds`` on, 2 h)::

   FAIL  rebuilt      1 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL hornshark_fca (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, record

``rebuilt`` failed because the committed models were release 1.1's (955
to about 1,100 entries differ per model). Every other check passed:

- setup at slow, func: +0.106 ns, ``u_allocator.grant_base_q[1]`` to
  ``u_crossbar.g_port[7].record_q[60]``; shift +16.852 ns
- hold: +0.070 ns (func, fast, ``fail_valid[8]`` to
  ``u_port_west.valid_q[8]``); shift fast +0.075 ns
- slew and capacitance: 0 pins over at every corner; worst slew at slow
  0.556 ns against 0.5952 at ``g_bank[7]``'s A_REN
- clock-pin slew at typical: 100.21 ps against 150 (the divider's pin is
  no longer the worst)
- routing (0 nets above Metal5), DRC, LVS, antennas, IR drop (0.248% VDD,
  0.237% VSS) and the function checks pass
- standard-cell area 901,594 um2, power 43.35 mW

Own checks (``scripts/signoff_own.sh`` on the final database with
sign-off's SPEF)::

   CHECK func.slow.clk_cap.skew_ns PASS 0.552 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.568 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.344 0.6
   CHECK func.slow.clk_cap.insertion_ns PASS 2.013 3.0
   CHECK func.slow.clk_drn.insertion_ns PASS 2.334 3.0
   CHECK func.typ.clk_cap.skew_ns PASS 0.385 0.6
   CHECK func.slow.clock_slew_ns FAIL 0.340 0.23
   CHECK func.typ.clock_slew_ns FAIL 0.292 0.23
   CHECK func.fast.clock_slew_ns FAIL 0.259 0.23
   CHECK hold_buffers.union_pct PASS 1.00 8
   CHECK layout.utilization_pct PASS 50.98 52
   signoff_own: 6 failed, 75 s

The six failures are the clock-path slew in both modes at the three
corners, worst at ``clkbuf_leaf_152_clk_cap_regs/A`` under
``clknet_6_60__leaf_clk_cap_regs``, one of the trunks that go round an east
bank pair (runs/clk-1.rst). The scan flush, both four-state runs, the LEF
and model checks and the hand-off fault tests passed. ``make signoff``
exited with status 2 for ``rebuilt`` and the own slew check.

Release verdict (release 1.2)
-----------------------------

The LEF and the six models that ``make signoff`` had built were copied
into the clone's ``handoff/`` (the copy that ``make handoff-views`` makes),
and the release run was made on the same build
(``signoff run signoff/hornshark_fca.toml --release --out
build/signoff/release``, 05:04 to 05:13 UTC)::

   SIGNOFF PASS hornshark_fca: 31 passed; not applicable: lock, frozen, levels

That makes signoff-11 release 1.2: b824a37's flow, with the models and
``runs/signoff.csv`` committed in 74b3285. The block is still not signed
off, because the own clock-path slew check fails (0.340 ns at slow against
0.23), and the run was resumed, as above, not started from synthesis.
