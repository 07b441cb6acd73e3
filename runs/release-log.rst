Release log
===========

A release is a commit whose flow went through ``make signoff`` and then
through a release run (``signoff run signoff/hornshark_fca.toml
--release``) on the same build. The newest release comes first. Every
figure below names the run that made it, and each run has its record in
this folder.

Release 1.3.1
-------------

Release 1.3.1 is the flow of ef01cc0, with its Liberty models and
``runs/signoff.csv`` committed with it. It mends the register port at
both resets (design review P1 to P3); ports, register map, ID and LEF are
release 1.3's. The block was laid out again from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Verdict
   * - signoff-15 (`record <signoff-15.rst>`__)
     - ``make signoff-run`` SIGNOFF PASS, 30 passed (lock, frozen, levels and record apply to release runs only), and every own check passed. The release run gave SIGNOFF PASS hornshark_fca, 31 passed (lock, frozen and levels not applicable).

Release 1.3.1 passed the ``signoff`` command and every own check on a
build made stage by stage: signoff-15 ran the stages on one build over
several sessions, each with the code that ef01cc0 holds for it. It is
not signed off until one ``make signoff`` from a clean checkout of its
commit gives SIGNOFF PASS with the own scripts passing, as the
requirements define sign-off, so it falls short of this log's definition
of a release. signoff-16, one such run, reproduced signoff-15's final
database byte for byte and was stopped before its checks had run. The
floorplan check of the side checks failed on the final database on two
faults of the check itself and passed there once they were mended
(ef01cc0).

============================================  ==============================
Figure                                        Release 1.3.1 (signoff-15)
============================================  ==============================
Setup, func, slow                             +0.108 ns
Hold, worst                                   +0.052 ns (func and shift, fast)
Slew, capacitance, fanout                     no miss
Clock-pin slew, typical                       144.57 ps
DRC, LVS                                      pass
Antennas, signoff command                     pass
Antennas, strict on the GDS                   not run in the project; 1 net over (see below)
Static IR drop                                0.217% (VDD), 0.340% (VSS)
Utilization of the free area                  51.37%
Power                                         43.63 mW
clk_cap skew, slow (own check)                0.517 ns
clk_drn skew, slow (own check)                0.386 ns
Crossing skew, slow (own check)               0.375 ns (0.381 in shift)
Clock-path slew, slow (own check)             0.192 ns
Scan capture hold, fast (own check)           +0.052 ns
============================================  ==============================

The ``signoff`` command's antenna check reads each SRAM pin's gate area
from the LEF and not the metal inside the macro. A strict reading of the
final GDS of a clean build of e1bec2f (release 1.3.1's flow), with that
metal counted and each driver and diode counted only from the metal that
joins it, finds one net over the limit of 200:
``u_drain.u_sram_hi.u_macro/B_ADDR[7]`` (net19333), 258 on Metal3. That
reading is not one of the project's runs; the project's strict check
(``make antenna-gds``) came after release 1.3.1 and has not run on it.
"Antennas pass" in the tables of earlier releases is the ``signoff``
command's check alone: no earlier release was read with the strict check.

Changes since release 1.3:

- The register port (``rtl/fca_reg_port.sv``, ``rtl/fca_sync_reset.sv``)
  and its crossing reason, with the bench's directed runs and the forced
  runs of ``tests/reg_port_force.sh``.
- The CTS tap script stops on a clock loop and no longer takes a level-6
  buffer that shares its net with a register for a leaf.
- The routed ECO's clock session leaves a far sink on its driver when the
  repeater's point is no nearer it by route (763287f). The first round
  takes out delay buffers of the tree above late branches and runs the
  clock step again (1f8a26e); the second round puts repeaters on clock
  nets over the repeat slew at any reach and runs the macro lead step
  again (d0e8326). The ECO ends with named buffer sizes (``make
  eco-last``, fed9b08).
- The flow runs on 12 threads.
- The floorplan check passes hold delay cells on scan chains and follows
  scan enable trees up to 64 cells deep (ef01cc0).

Two figures are thin: the clock-pin slew at typical (5.4 ps under 150 ps)
and the worst capacitance at slow (291 fF against 300 fF).

Release 1.3
-----------

Release 1.3 is commit d634563, whose flow is c0b83d8's. Its Liberty
models and ``runs/signoff.csv`` are committed in ``handoff/`` and ``runs/``
with it. It is the first release that is signed off.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Verdict
   * - signoff-13 (`record <signoff-13.rst>`__)
     - ``make signoff`` SIGNOFF FAIL, 29 passed, with only ``rebuilt`` failing because the committed models were release 1.2's. The release run with its own models gave SIGNOFF PASS, 31 passed, and every own check passed.
   * - signoff-14 (`record <signoff-14.rst>`__)
     - ``make signoff`` SIGNOFF PASS, 30 passed (lock, frozen, levels and record apply to release runs only), and every own check passed. The release run gave SIGNOFF PASS, 31 passed.

signoff-13 made the release in two parts. It ran c0b83d8's ``make eco``
and ``make signoff`` from the detailed route of a clean ``make signoff``
of 2d443f5, whose flow is the same up to there. signoff-14 then ran one
``make signoff`` of d634563 from a clean checkout, on 7 threads with an
empty HOME. It rebuilt the same stage databases (same checksums as
signoff-13's) and the same models, so ``rebuilt`` passes against the
committed models and ``make signoff`` itself ends SIGNOFF PASS.

Figures of signoff-14, which are the same as signoff-13's:

============================================  ==============================
Figure                                        Release 1.3 (signoff-14)
============================================  ==============================
Setup, func, slow                             +0.102 ns
Hold, worst                                   +0.060 ns (func, fast)
Slew, capacitance, fanout                     no miss
Clock-pin slew, typical                       100.68 ps
DRC, LVS, antennas                            pass
Static IR drop                                0.198% (VDD), 0.237% (VSS)
Utilization of the free area                  50.99%
Power                                         43.41 mW
clk_cap skew, slow (own check)                0.594 ns
clk_drn skew, slow (own check)                0.568 ns
Crossing skew, slow (own check)               0.418 ns
Clock-path slew, slow (own check)             0.227 ns
Scan capture hold, fast (own check)           +0.070 ns
============================================  ==============================

Changes since release 1.2 (`clk-1 <clk-1.rst>`__ trial clk-14, and
`signoff-12 <signoff-12.rst>`__):

- The routed ECO opens with a clock session of its own on the detailed
  route (0948196, da5215b, c0b83d8). Clock trunks whose sinks see more
  than 0.225 ns of slew get a repeater halfway along their global route
  round the bank pair, and far dummy loads of the tree builder are moved
  beside their drivers. The macro lead step of the first round then reads
  the moved arrivals from the extraction. In signoff-12 (2d443f5, with the
  session at 0.20 ns) the release run passed (31 passed) and the own
  clock-path slew passed (0.202 ns at slow). A repeater on a net at
  0.221 ns took the clk_cap skew to 0.607 ns there, so c0b83d8 leaves such
  nets alone.
- The own checks time the scan capture cycles (``test_mode`` high,
  ``scan_en`` low) in setup and hold at every corner, from
  ``flow/hornshark_fca_capture.sdc`` (2d443f5). On release 1.2's build
  (signoff-11) hold is +0.067 ns at fast and setup +16.852 ns at slow.

Two margins stay thin. The clk_cap skew is 6 ps under its target and the
clock-path slew 3 ps under its target. What makes the global route
database differ from run to run, while the detailed route that reads it
stays the same, has not been traced (signoff-14).

Release 1.2
-----------

Release 1.2 is b824a37's flow, with the models and ``runs/signoff.csv``
committed in 74b3285. It is not signed off, because the own clock-path
slew check fails.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Verdict
   * - signoff-11 (`record <signoff-11.rst>`__)
     - ``make signoff`` SIGNOFF FAIL, 29 passed, with only ``rebuilt`` failing because the committed models were release 1.1's. The release run with its own models gave SIGNOFF PASS, 31 passed. The own clock-path slew check failed at 0.340 ns.

signoff-11 was not started from synthesis. It is the ``make signoff`` of
b824a37, resumed from the first ECO round of trial clk-12, since the flow
is the same up to there.

Figures of release 1.2 (b824a37, signoff-11, 7 threads), read by
``signoff run`` or by the own checks on sign-off's extraction of the final
database. The global and detailed route figures are those of the same
flow on trial clk-7 and rel3 (`clk-1 <clk-1.rst>`__).

====================================  ======================================================================
Target                                Release 1.2 (b824a37, signoff-11)
====================================  ======================================================================
Outline                               2,000 um, die area 4,000,000 um2
Setup, func, slow, after placement    -0.052 ns, TNS -0.1 ns
Setup, every mode and corner, routed  passes; func slow +0.106 ns (allocator grant into
                                      ``u_crossbar.g_port[7].record_q[60]``), shift slow +16.852 ns;
                                      global route -0.505 ns, detailed route -0.238 ns before the ECO
Hold, every mode and corner, routed   passes, worst +0.070 ns (func, fast)
Scan capture (own check)              not timed then
Global route overflow                 0
Detailed route, DRC, LVS              0 router violations, DRC and LVS pass
Antennas                              passes
Slew, capacitance, fanout             pass at every corner; worst slew at slow 0.556 ns against 0.5952
                                      (``g_bank[7]`` A_REN)
Clock-pin slew, typical               100.21 ps
Clock-path slew, every tree pin       0.340 ns at slow (0.292 typical, 0.259 fast), not met
Uncertainty                           in both SDCs
Skew                                  clk_cap 0.552 ns, clk_drn 0.568 ns, crossing 0.344 ns at slow, met
                                      (0.385 and 0.376 at typical)
Insertion delay                       clk_cap 2.013 ns, clk_drn 2.334 ns at slow
Hold buffers                          1.00% needed by the hold checks of some mode and corner
Utilization of the free area          50.98%
Signal layers                         set in the flow, held by the CI check
Static IR drop                        0.248% (VDD), 0.237% (VSS)
Power                                 43.35 mW at typical on the bench workload
Drain throughput                      1000 permille
Size                                  38,944 logic cells at depth 2, the plan's size corrected to it
                                      (35,050 at depth 1, 45,822 at depth 3; place-6, synth-depth)
Mutants                               pass
Coverage                              100%
====================================  ======================================================================

Changes since release 1.1 (`clk-1 <clk-1.rst>`__):

- The clock tap stage (b597ef1) hangs each macro clock pin through a buffer
  beside it, moves far tree buffers to the middle of their loads and gives
  the clk_drn mux one buffer.
- The first round of the routed ECO (4075f93) delays every SRAM clock pin
  that leads the register mean by more than 0.25 ns at slow to about
  0.22 ns, with buffers in series before its pin buffer. On release 1.1's
  placement (trial clk-12, ``make eco`` and ``make signoff`` from rel3's
  detailed route) the final database passes the own clk_cap skew
  (0.552 ns) and clk_drn skew (0.568 ns) at slow, against 0.792 and
  0.569 ns before the delays. Its sign-off failed ``rebuilt``, the clock
  pin of the clk_drn divider (235.85 ps at typical) and the slew of one
  SRAM input (0.617 ns), which f168c69 addresses.
- The own clock-path slew (0.340 ns at slow in clk-12) comes from six clock
  trunks between the east channels that go round a bank pair. Routed on
  TopMetal1 instead (`signoff-10 <signoff-10.rst>`__) they passed every own
  clock check. Signals, clocks among them, belong on Metal1 to Metal5,
  though, so b824a37 took them back, and the check stayed open.

Release 1.1
-----------

Release 1.1 is the flow of commit 1879c2b. It is not signed off, because
the own skew and clock-path slew checks fail.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Verdict
   * - release-1.1 (`record <release-1.1.rst>`__)
     - ``make signoff`` SIGNOFF FAIL, 29 passed, with only ``rebuilt`` failing because the committed models were release 1.0's. With the new models in ``handoff/`` the release run gave SIGNOFF PASS, 31 passed. The own skew (clk_cap 0.811 ns, clk_drn 0.615 ns) and clock-path slew (0.352 ns at slow) checks failed.

The ``make signoff`` of release-1.1 ran from a clean clone and was resumed
once, at the routed ECO. Its global route is trial A2's of
`eco-3 <eco-3.rst>`__. The worst routed path of release 1.0 runs through
the allocator's grant logic into the crossbar records. In release 1.1 it
passes at +0.046 ns after two rounds of the routed ECO.

Release 1.0
-----------

Release 1.0 is commit 2c25192. It is not signed off, because setup, slew,
capacitance and the own skew and clock-path slew checks fail.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Verdict
   * - release-1.0 (`record <release-1.0.rst>`__)
     - ``make signoff`` SIGNOFF OPEN, 27 passed (open: slack, clocks, electrical). The release run gave SIGNOFF FAIL, 28 passed, because nothing may be open in a release run.

The worst routed path (-0.920 ns, 11% of the period) runs through the
allocator's grant logic into the crossbar records, where a gate drove a
long net.

The runs from the tree through routing and sign-off (r4a, signoff-1 to
signoff-4, route-4, release-1.0, eco-2, eco-3, release-1.1, clk-1) called
for no RTL change. Their misses were in the floorplan, the grid, the clock
trees, repair, routing and the parasitics that the ECO worked on, so the
RTL has stayed frozen at 7babbde.
