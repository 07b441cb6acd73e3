signoff-14: one make signoff of d634563 from a clean checkout
==============================================================

signoff-14 is one uninterrupted ``make signoff`` of commit d634563
(release 1.3, whose flow is c0b83d8's) from synthesis, in a clean clone
with ``build/`` a link to an empty folder, on 7 threads, with an empty
``HOME``, started at 13:01 UTC. After it the script copied the LEF and the
models that the run built into the clone's ``handoff/`` (what ``make
handoff-views`` copies) and made the release run on the same build
(``signoff run signoff/hornshark_fca.toml --release --out
build/signoff/release``).

Repeatability
-------------

Every stage database that signoff-13 also wrote was compared by checksum
(first 12 hex digits of the MD5) with signoff-13's::

   1_synth.odb          f5db6a3284b5  same
   3_place.odb          56d5b10d3083  same
   4_cts.odb            bf049ab5ab91  same
   5_2_1_drt.odb        6c4b0f90b984  same (also rel3's)
   5_2_1_eco_clock.odb  9944ed73c7fd  same
   5_2_2_eco_func.odb   a8d4b3473dd1  same
   5_2_3_eco_func2.odb  e5b04bf41de3  same
   5_2_4_eco_func3.odb  5461d59dfa03  same
   5_2_6_eco_shift.odb  5461d59dfa03  same (the fourth round and the shift session changed nothing)
   5_2_7_eco_pins.odb   b7254e75046b  same
   5_2_route.odb        b7254e75046b  same
   6_final.odb          67dbcf7056c2  same

``5_1_grt.odb`` differs from run to run (signoff-13's first part, rel3 and
signoff-14 each have their own checksum), while the detailed route that
reads it is the same in all three; what differs in that database has not
been traced.

The detailed route was written at 14:31 UTC, the clock session at
16:03 UTC, the first ECO round at 17:07 UTC, the pins session at 18:11 and
the final database at 18:13 UTC. Every ECO log line (the ``eco ...``
lines of the run's log) is signoff-13's, line for line; runs/signoff-13.rst
quotes them. Global route ended with 0 overflow on every layer
(GRT-0096); the congestion picture is runs/signoff-14-congestion.png and the
routed layout runs/signoff-14-route.png (the final database is release
1.3's).

Verdict of make signoff
-----------------------

``make signoff`` ended at 18:48 UTC with exit status 0::

   SIGNOFF PASS hornshark_fca: 30 passed; not applicable: lock, frozen, levels, record
   PASS  rebuilt      7 of 7 items passed
   signoff_own: 0 failed, 91 s, logs in build/checks/signoff_own
   SCAN FLUSH PASS
   XCHECK PASS                                       (both four-state runs)
   MODEL CHECK PASS: every model agrees with the block
   LEF CHECK PASS: build/handoff/hornshark_fca.lef

``rebuilt`` passes because the models that the run built are the ones
committed in d634563 (release 1.3's); ``runs/signoff.csv`` that the run
wrote with ``--record`` is the committed one, byte for byte. The four
checks that do not apply belong to release runs. The sign-off's figures,
from ``build/signoff/full/report.json``:

- setup at slow, func: +0.102 ns (``u_allocator.grant_base_q[1]`` to
  ``u_crossbar.g_port[7].record_q[60]``); shift +16.792 ns
- hold: +0.060 ns (func, fast, ``fail_mask[53]`` to
  ``u_port_west.mask_q[53]``); shift fast +0.065 ns
- slew, capacitance and fanout: 0 pins over at every corner and mode;
  worst slew at slow 0.556 ns against 0.5952 at ``g_bank[7]``'s A_REN
- clock-pin slew at typical: 100.68 ps against 150 (both modes)
- IR drop 0.198% (VDD) and 0.237% (VSS) against 3%
- routing, DRC, LVS, antennas and the function checks pass
- standard-cell area 901,762 um2, power 43.41 mW

Own checks (``scripts/signoff_own.sh`` on the final database with the
sign-off's SPEF), the figures that the plan's targets name::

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

These are signoff-13's figures. The thin margins stay: clk_cap skew 6 ps
under its target and clock-path slew 3 ps, at ``clkbuf_4_6__f_clk_cap/A``
on ``delaynet_16_clk_cap``. The skew's growth from 0.541 ns after the
first ECO round to 0.594 ns comes from the second round's move of the
divider's tap buffer (runs/signoff-13.rst) and was not worked on.

Release run
-----------

The copy of the built LEF and models into ``handoff/`` changed no file of
the clone (``git status`` clean), and the release run on the same build
(18:48 to 18:56 UTC) ended::

   SIGNOFF PASS hornshark_fca: 31 passed; not applicable: lock, frozen, levels

So d634563 is release 1.3, signed off by one ``make signoff`` from a clean
checkout and by its release run, with every own check passing.
