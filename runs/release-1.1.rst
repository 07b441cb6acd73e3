release-1.1: make signoff and the release verdict on 1879c2b
=============================================================

Release 1.1 is the flow of commit 1879c2b. ``make signoff`` ran in a clean
clone of it, outside the project's folder, on 7 threads, with an empty
``HOME``. The session that started it ended during the first routed ECO
round, before that round wrote its database. The next session resumed the
same clone and build: ``make eco`` from the detailed route, which the
build still held, then ``make signoff``, which took the repaired database
through fill, the final report, the views and the whole sign-off. Nothing
in the clone was changed before the release verdict below.

The sign-off tool passes the block; the project's own skew and clock-path
slew checks do not (below), so **the block is not signed off**.

Stage times (from the flow's logs): synthesis 53 s, global placement
126 s, tree 188 s, global route with repair and antenna repair 397 s,
detailed route 1 h 38 min without the antenna rounds (1879c2b leaves them
to the ECO), the routed ECO 2 h 4 min (resumed at 16:43, done at 18:47
UTC; rounds three and four and the shift session found setup, hold, slew
and capacitance met and copied their input), ``make signoff`` after the
ECO 33 min, and the release runs 8 and 9 min.

The databases through the tree carry the same checksums as release 1.0's;
the global route is trial A2's of eco-3 (-1.029 ns at slow on its own
estimates, 0 overflow).

Routed ECO
----------

The ECO's own lines (extraction with the sign-off's parasitics)::

   extracted 5_2_1_drt.odb, hornshark_fca.sdc: setup -0.782 ns (TNS -13.3), hold 0.071 ns (TNS 0.00), 27 slew and capacitance violations
   eco: 86 cells added or resized, 0 removed, 88 cells moved or changed, 182 nets to route
   extracted 5_2_2_eco_func.odb, hornshark_fca.sdc: setup 0.039 ns (TNS 0.0), hold 0.071 ns (TNS 0.00), 7 slew and capacitance violations
   eco taps: clock_tap_buffer_divider (sg13g2_buf_8) from (517.0, 971.5) to (565.4, 589.7), between delaybuf_26_clk_cap and u_clocks.drn_divider$_DFF_P_, sink slew 0.234 ns
   eco: 42 cells added or resized, 0 removed, 43 cells moved or changed, 82 nets to route
   extracted 5_2_3_eco_func2.odb, hornshark_fca.sdc: setup 0.046 ns (TNS 0.0), hold 0.071 ns (TNS 0.00), 0 slew and capacitance violations
   eco: setup, hold, slew and capacitance met
   extracted 5_2_6_eco_shift.odb, hornshark_fca_shift.sdc: setup 16.296 ns (TNS 0.0), hold 0.025 ns (TNS 0.00), 0 slew and capacitance violations

Verdict of make signoff
-----------------------

``signoff run --record`` inside ``make signoff``, with the pending list of
1879c2b::

   FAIL  rebuilt      1 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL hornshark_fca (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, record

``rebuilt`` failed because the committed Liberty models were release
1.0's: the six models differ from the new ones in 770 to 948 entries (for
example the clk_cap clock-to-output rise at slow, 0.54167 against
0.57506 ns). The LEF is the same. Every other check passed:

- setup at slow, func: +0.046 ns, ``u_allocator.grant_base_q[0]`` to
  ``u_crossbar.g_port[3].record_q[63]``; shift +16.296 ns
- hold: +0.025 ns (shift, fast, ``u_reg_port.read_data[26]`` to
  ``reg_rdata[26]``); func fast +0.045 ns
- slew, capacitance and fanout: 0 pins over at every corner; the worst slew
  at slow is 0.529 ns against 0.595 at ``u_drain.u_sram_hi.u_macro/A_ADDR[3]``
- clock-pin slew at typical: 116.97 ps against 150, at the clk_drn divider
- DRC, LVS, antennas, IR drop and the function checks pass

``make signoff`` exited non-zero (make's status 2): ``rebuilt`` as above,
and the own skew and clock-path slew checks (below). The scan flush, both
four-state runs, the LEF and model checks and the hand-off fault tests
passed. The ``lock`` check had nothing to compare in a clone outside the
project's folder; CI compares it.

Verdict of the release run
--------------------------

The release run of the same build, straight after ``make signoff``, failed
``rebuilt`` alone (SIGNOFF FAIL, 30 passed). The LEF and the six models that
``make signoff`` had built were then copied into the clone's ``handoff/``,
which is the copy that ``make handoff-views`` makes, and the release run
was repeated on the same build (``--out build/signoff/release2``)::

   PASS  rebuilt      7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hornshark_fca: 31 passed; not applicable: lock, frozen, levels

Those models and ``runs/signoff.csv`` from the same run are committed with
this record. ``record`` compared the figures that ``make signoff`` had
written.

Own checks
----------

From ``make signoff`` (``scripts/signoff_own.sh`` on the final database with
sign-off's SPEF)::

   CHECK func.slow.clk_cap.skew_ns FAIL 0.811 0.6
   CHECK func.slow.clk_drn.skew_ns FAIL 0.615 0.6
   CHECK func.slow.clock_slew_ns FAIL 0.352 0.23
   CHECK func.typ.clock_slew_ns FAIL 0.296 0.23
   CHECK func.fast.clock_slew_ns FAIL 0.258 0.23
   CHECK func.slow.clk_cap.insertion_ns PASS 2.031 3.0
   CHECK func.slow.clk_drn.insertion_ns PASS 2.598 3.0
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.532 0.6
   CHECK func.typ.clk_cap.skew_ns PASS 0.522 0.6
   CHECK func.fast.clk_cap.skew_ns PASS 0.363 0.6
   CHECK hold_buffers.union_pct PASS 0.21 8
   CHECK layout.utilization_pct PASS 51.21 52
   CHECK layout.notch_objects PASS 0 0
   signoff_own: 10 failed, 66 s, logs in build/checks/signoff_own

The shift mode fails the same five. The slowest clock edges at slow are
``clkbuf_leaf_155_clk_cap_regs/A`` (0.351 ns) and the other leaves under
``clknet_6_60__leaf_clk_cap_regs``, the clk_drn mux output (0.335 ns) and
the bank 2 A_CLK pin (0.314 ns); runs/clk-1.rst traces each to its cause.
2,569 hold cells were inserted (4.63% of the standard-cell area); 118 of
them (0.21%) are needed by some mode and corner.

Open items of release 1.1
-------------------------

==============================  =====================================================================
Item                            Figure (release-1.1)
==============================  =====================================================================
Skew, slow (own check)          clk_cap 0.811 ns, clk_drn 0.615 ns against 0.6
Clock-path slew (own check)     0.352 ns at slow, 0.296 typical, 0.258 fast, against 0.23
Scan capture timing             not constrained (integration notes, Open items)
==============================  =====================================================================

Every check of sign-off passes, hold passes in both modes at every corner,
and every other check of the project passes.
