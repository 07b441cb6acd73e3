signoff-12: the clock session at 0.20 ns, from the detailed route
==================================================================

signoff-12 is the routed ECO and ``make signoff`` of 2d443f5, 7 threads,
empty ``HOME``, in a clean clone, resumed from the detailed route. That
commit runs the new clock session (``flow/eco.tcl``, step "clock", in
``make eco`` before the first round) with the threshold of the tap moves,
0.20 ns. The clone took release 1.2's build (signoff-11) without anything
after the detailed route and ran ``make eco`` on ``5_2_1_drt.odb``, which
has the same checksum (6c4b0f90...) as the detailed route of the clean
``make signoff`` of 2d443f5 in signoff-13 and of rel3 (9238eda): the flow
up to there did not change.

The clock session and the first round::

   extracted 5_2_1_drt.odb, hornshark_fca.sdc: setup -0.238 ns (TNS -0.3), hold 0.036 ns (TNS 0.00), 12 slew and capacitance violations
   eco clock: clock_repeater_1 (sg13g2_buf_16) repeats clknet_2_1_0_clk_cap at (1940.4, 520.2), halfway along 1192 um of route, for clkbuf_4_7__f_clk_cap 0.264
   eco clock: dummy load clkload3 (slew 0.274 ns) from (1588.3, 468.7) beside its driver clkbuf_4_7__f_clk_cap
   eco clock: clock_repeater_2 (sg13g2_buf_16) repeats clknet_4_15_0_clk_cap_regs at (1926.0, 630.0), halfway along 1181 um of route, for clkbuf_6_63__f_clk_cap_regs 0.232, clkbuf_6_61__f_clk_cap_regs 0.244
   eco clock: clock_repeater_3 (sg13g2_buf_16) repeats clknet_6_60__leaf_clk_cap_regs at (1926.0, 640.8), halfway along 1274 um of route, for clkbuf_leaf_156_clk_cap_regs 0.342, clkbuf_leaf_155_clk_cap_regs 0.340, clkbuf_leaf_152_clk_cap_regs 0.343
   eco clock: dummy load clkload50 (slew 0.255 ns) from (1539.4, 480.1) beside its driver clkbuf_6_63__f_clk_cap_regs
   eco clock: clock_repeater_4 (sg13g2_buf_16) repeats delaynet_16_clk_cap at (1134.0, 529.2), halfway along 835 um of route, for clkbuf_4_6__f_clk_cap 0.221
   eco: 4 cells added or resized, 0 removed, 6 cells moved or changed, 10 nets to route
   extracted 5_2_1_eco_clock.odb, hornshark_fca.sdc: setup -0.310 ns (TNS -0.6), hold 0.037 ns (TNS 0.00), 20 slew and capacitance violations
   eco clock: output6922 (sg13g2_buf_1) drives a port at 0.299 ns, now sg13g2_buf_8
   eco leads: g_bank\[0\]... lead 0.305 ns, one sg13g2_buf_16, 0.218 ns estimated
   eco leads: g_bank\[1\]... lead 0.311 ns, one sg13g2_buf_8, 0.219 ns estimated
   eco leads: g_bank\[4\]... lead 0.389 ns, one sg13g2_buf_1, 0.260 ns estimated
   eco leads: g_bank\[5\]... lead 0.394 ns, sg13g2_buf_1 and sg13g2_buf_2, 0.194 ns estimated
   eco leads: g_bank\[6\]... lead 0.472 ns, sg13g2_buf_1 and sg13g2_buf_4, 0.247 ns estimated
   eco leads: g_bank\[7\]... lead 0.474 ns, sg13g2_buf_1 and sg13g2_buf_4, 0.249 ns estimated
   eco leads: u_drain.u_sram_hi... lead 0.313 ns, one sg13g2_buf_8, 0.229 ns estimated
   eco leads: u_drain.u_sram_lo... lead 0.313 ns, one sg13g2_buf_8, 0.226 ns estimated
   eco setup: setup 0.111 ns (TNS 0.0), hold -0.005 ns (TNS -0.01)
   eco: 90 cells added or resized, 0 removed, 90 cells moved or changed, 169 nets to route
   extracted 5_2_2_eco_func.odb, hornshark_fca.sdc: setup -0.241 ns (TNS -0.8), hold 0.049 ns (TNS 0.00), 23 slew and capacitance violations

The clock session's detailed route and its two antenna rounds took the
hour that the first round took before (81 antenna nets after the first
pass, 5 after the second).

The macro lead step now delays banks 0 and 1 and both drain FIFO halves
as well, whose pins the repeaters had made earlier. The own timing checks
on the first round's result, on the flow's per-corner SPEF::

   CHECK func.slow.clk_cap.skew_ns FAIL 0.607 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.567 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.483 0.6
   CHECK func.slow.clock_slew_ns FAIL 0.315 0.23     (the clk_drn divider, which the second round's tap move takes)

The probe (slow SPEF) puts the latest clk_cap registers at 1.968 ns, under
``u_crossbar.g_port[3].record_clk_clone2``, against 1.903 ns in release
1.2. Their path runs through ``clkbuf_4_6__f_clk_cap``, whose input moved
from 1.001 to 1.106 ns behind repeater 4, on ``delaynet_16_clk_cap``: a net
at 0.221 ns of slew, under the clock-path limit. c0b83d8 therefore gives
the clock session a threshold of its own, 0.225 ns (``ECO_REPEAT_SLEW``),
within 5 ps of the limit; the tap moves keep 0.20 ns. signoff-13 runs it.

The run went on to the end, as a comparison for signoff-13. From the
second round on::

   eco taps: clock_tap_buffer_divider (sg13g2_buf_8) from (517.0, 971.5) to (571.2, 590.5), between delaybuf_26_clk_cap and u_clocks.drn_divider$_DFF_P_, sink slew 0.315 ns
   eco: 16 cells added or resized, 0 removed, 17 cells moved or changed, 34 nets to route
   extracted 5_2_3_eco_func2.odb, hornshark_fca.sdc: setup 0.009 ns (TNS 0.0), hold 0.049 ns (TNS 0.00), 1 slew and capacitance violations
   eco: 7 cells added or resized, 0 removed, 7 cells moved or changed, 17 nets to route
   extracted 5_2_4_eco_func3.odb, hornshark_fca.sdc: setup 0.106 ns (TNS 0.0), hold 0.060 ns (TNS 0.00), 1 slew and capacitance violations
   eco: nothing changed                              (fourth func round and shift session)
   eco pins: macro_pin_buffer_1 (sg13g2_buf_4) beside g_bank[6].u_bank.u_sram.u_macro/A_REN at (660.6, 1583.9)
   extracted 5_2_7_eco_pins.odb, hornshark_fca.sdc: setup 0.106 ns (TNS 0.0), hold 0.060 ns (TNS 0.00), 0 slew and capacitance violations
   extracted 5_2_7_eco_pins.odb, hornshark_fca_shift.sdc: setup 16.792 ns (TNS 0.0), hold 0.074 ns (TNS 0.00), 0 slew and capacitance violations

``make eco`` ran from 06:15 to 09:06 UTC. ``make signoff``::

   SIGNOFF FAIL hornshark_fca (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, record
   CHECK func.slow.clk_cap.skew_ns FAIL 0.607 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.568 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.417 0.6
   CHECK func.slow.clock_slew_ns PASS 0.202 0.23
   CHECK func.typ.clock_slew_ns PASS 0.147 0.23
   CHECK capture.fast.hold_ns PASS 0.074 0        (typical 0.156, slow 0.269)
   CHECK hold_buffers.union_pct PASS 1.16 8
   CHECK layout.utilization_pct PASS 50.99 52
   signoff_own: 2 failed

``rebuilt`` failed against release 1.2's models, as expected. With the
models that the run built copied into the clone's ``handoff/``, the
release run on the same build (09:47 to 09:57 UTC)::

   SIGNOFF PASS hornshark_fca: 31 passed; not applicable: lock, frozen, levels

Sign-off's figures: setup at slow +0.106 ns (``u_allocator.grant_base_q[1]``
to ``u_crossbar.g_port[5].record_q[15]``), hold at fast +0.059 ns
(``fail_mask[53]`` to ``u_port_west.mask_q[53]``), 0 slew, capacitance and
fanout misses (worst slew 0.5546 ns against 0.5952 at ``g_bank[7]``'s
A_REN), clock-pin slew 101.07 ps at typical, IR drop 0.198% (VDD) and
0.237% (VSS), 0 nets above Metal5, DRC, LVS and antennas clean, cell area
901,722 um2, power 43.42 mW. The clock-path slew passes (0.202 ns at slow,
at the tree root's input); the clk_cap skew misses by 7 ps, which
signoff-13 takes up.
