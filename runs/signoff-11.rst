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

The taps step now moves the divider's tap buffer, which the second round of
clk-12 passed by. The miss left after the third round is ``g_bank[6]``'s
A_REN slew, for the pins session.
