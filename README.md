# hornshark-fca

hornshark-fca is the fail capture arbiter of a tester channel ASIC. Every
120 MHz cycle it takes the fails of 16 devices under test, stamps each with the
tester time, keeps up to 2,048 records in eight 256x64 SRAM banks, and delivers
them in time order through a 512-record drain FIFO to the result bridge. A
register port sets a fail quota per site, and a site that reaches it raises
stop-on-fail. It is one flat block in IHP SG13G2 with an L-shaped outline.

![Routed layout, release 1.3](runs/release-1.3-route.png)

**Release 1.3 is commit d634563 (its flow is c0b83d8's). Every check of
`signoff` and every own check passes on it.** One `make signoff` of
d634563 from a clean checkout (signoff-14, runs/signoff-14.rst), on 7
threads with an empty HOME, ran from synthesis to the own checks without a
stop and ended SIGNOFF PASS (30 passed), with every own check passing; the
release run on the same build ended SIGNOFF PASS (31 passed). Each of its
stage databases has the checksum of signoff-13's (runs/signoff-13.rst),
which ran the same flow in two parts. Setup at slow is +0.102 ns, hold
+0.060 ns, and slew, capacitance, clock-pin slew, DRC, LVS, antennas, IR
drop and utilization (50.99%) pass. The own clk_cap skew (0.594 ns) and
clock-path slew (0.227 ns at slow) pass with 6 and 3 ps to spare.

Since release 1.1 the clock work of runs/clk-1.rst went into the flow:

- The clock tap stage (b597ef1) hangs each macro clock pin through a buffer
  beside it, moves far tree buffers to the middle of their loads and gives
  the clk_drn mux one buffer.
- The routed ECO's first round (4075f93) delays every SRAM clock pin that
  leads the register mean by more than 0.25 ns at slow, with buffers in
  series before its pin buffer, to about 0.22 ns. On release 1.1's
  placement (trial clk-12, `make eco` and `make signoff` from rel3's
  detailed route) the final database passes the own clk_cap skew
  (0.552 ns) and clk_drn skew (0.568 ns) at slow, against 0.792 and
  0.569 ns before the delays. Its sign-off failed the clk_drn divider's
  clock pin (235.85 ps at typical) and one SRAM input's slew (0.617 ns),
  which f168c69 addresses, and `rebuilt`.
- The own clock-path slew (0.340 ns at slow in clk-12) comes from six
  clock trunks between the east channels that go round a bank pair.
  Routed on TopMetal1 instead (signoff-10, runs/signoff-10.rst) they
  passed every own clock check, but signals, clocks among them, belong on
  Metal1 to Metal5, so b824a37 took them back; the check stays open.
- signoff-11 (runs/signoff-11.rst) is the `make signoff` of b824a37,
  resumed from clk-12's first ECO round (the flow up to there is the
  same). Every check of `signoff` passed except `rebuilt` (29 passed),
  since the committed models were release 1.1's; its models and
  runs/signoff.csv are now committed. Setup +0.106 ns, hold +0.070 ns,
  clock-pin slew 100.21 ps, no slew or capacitance miss, own clk_cap skew
  0.552 ns and clk_drn 0.568 ns (passing), own clock-path slew 0.340 ns
  (failing), utilization 50.98%.

Since release 1.2 (runs/clk-1.rst clk-14, runs/signoff-12.rst):

- The routed ECO opens with a clock session of its own on the detailed
  route (0948196, da5215b, c0b83d8). Clock trunks whose sinks see more than
  0.225 ns of slew get a repeater halfway along their global route round
  the bank pair, and far dummy loads of the tree builder move beside their
  drivers. The first round's macro lead step then reads the moved arrivals
  extracted. In signoff-12 (2d443f5, the session at 0.20 ns) sign-off's
  release run passed (31 passed) and the own clock-path slew passed
  (0.202 ns at slow), but a repeater on a net at 0.221 ns took the clk_cap
  skew to 0.607 ns; c0b83d8 leaves such nets alone.
- The own checks time the scan capture cycles (`test_mode` high,
  `scan_en` low) in setup and hold at every corner
  (`flow/hornshark_fca_capture.sdc`, 2d443f5). On release 1.2's build hold
  is +0.067 ns at fast and setup +16.852 ns at slow.
- signoff-13 (release 1.3) ran c0b83d8's `make eco` and `make signoff`
  from the detailed route of a clean `make signoff` of 2d443f5 (same flow
  up to there); its models are committed in `handoff/`.
- signoff-14 is one `make signoff` of d634563 from a clean checkout. It
  rebuilt the same databases and models, so `rebuilt` passes against the
  committed models and `make signoff` itself ends SIGNOFF PASS.

## Targets and results

The middle column comes from release 1.2 (signoff-11, b824a37, 7 threads)
and the last from release 1.3 (signoff-14, d634563, 7 threads, one `make
signoff` from a clean checkout; signoff-13 gave the same databases), read
by `signoff run` or by the own checks on sign-off's extraction of the final
database; an empty cell in the last column means the figure did not
change. Release 1.2's global and detailed route figures are those of the
same flow on trial clk-7 and rel3, which signoff-14's detailed route
repeats (same database checksum).

| Target | Specification | Release 1.2 (b824a37, signoff-11) | Release 1.3 (d634563, signoff-14) |
|---|---|---|---|
| Outline | 2,000 um box, north-east quarter cut away | 2,000 um, die area 4,000,000 um2 |  |
| Setup, slow corner, func, after placement | WNS >= -0.42 ns (5% of the period) | -0.052 ns, TNS -0.1 ns |  |
| Setup, every mode and corner, routed | >= 0 | passes; func slow +0.106 ns (allocator grant into `u_crossbar.g_port[7].record_q[60]`), shift slow +16.852 ns; global route -0.505 ns, detailed route -0.238 ns before the ECO | passes; func slow +0.102 ns (allocator grant into `u_crossbar.g_port[7].record_q[60]`), shift slow +16.792 ns |
| Hold, every mode and corner, routed | >= 0 | passes, worst +0.070 ns (func, fast) | passes, worst +0.060 ns (func, fast) |
| Scan capture (own check) | setup and hold >= 0, test_mode high, scan_en low | not timed then | passes; hold +0.070 ns at fast, setup +16.792 ns at slow |
| Global route overflow | none before detailed routing | 0 |  |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass |
| Antennas | ratio <= 200 | passes | passes |
| Slew, capacitance, fanout | Liberty and SDC limits | pass at every corner; worst slew at slow 0.556 ns against 0.5952 (`g_bank[7]` A_REN) | pass at every corner; worst slew at slow 0.556 ns against 0.5952 (`g_bank[7]` A_REN) |
| Clock-pin slew at typical | <= 150 ps | 100.21 ps | 100.68 ps |
| Clock-path slew, every tree pin | <= 0.23 ns (derived from 150 ps at typical) | 0.340 ns at slow (0.292 typical, 0.259 fast), not met | 0.227 ns at slow (0.181 typical, 0.151 fast), met, at `clkbuf_4_6__f_clk_cap/A` |
| Uncertainty | setup 3% of period, hold 50 ps | in both SDCs |  |
| Skew | 0.6 ns per domain and clk_cap to clk_drn | clk_cap 0.552 ns, clk_drn 0.568 ns, crossing 0.344 ns at slow, met (0.385 and 0.376 at typical) | clk_cap 0.594 ns, clk_drn 0.568 ns, crossing 0.418 ns at slow, met (0.394 and 0.376 at typical) |
| Insertion delay, clk_cap and clk_drn | <= 3.0 ns with SRAM clock pins | clk_cap 2.013 ns, clk_drn 2.334 ns at slow | clk_cap 2.041 ns, clk_drn 2.312 ns at slow |
| Hold buffers | < 8% of standard-cell area | 1.00% needed by the hold checks of some mode and corner | 1.00% needed by the hold checks of some mode and corner |
| Utilization of the free area | 52% | 50.98% | 50.99% |
| Signal layers | Metal1 to Metal5 | set in the flow, held by the CI check |  |
| Static IR drop | <= 3% per rail | 0.248% (VDD), 0.237% (VSS) | 0.198% (VDD), 0.237% (VSS) |
| Power | | 43.35 mW at typical on the bench workload | 43.41 mW |
| Drain throughput | >= 995 permille | 1000 |  |
| Size | about 31,000 cells planned | 38,944 logic cells at depth 2, the plan's size corrected to it (35,050 at depth 1, 45,822 at depth 3; place-6, synth-depth) |  |
| Mutants | 26 of 30, 14 of 20 in control logic | pass |  |
| Coverage | 90% lines and branches | 100% |  |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
`make model` needs Debian's `rumur` package.

## RTL freeze

The RTL is frozen at 7babbde, the last commit that changed `rtl/`. The runs
through the tree, routing and sign-off (r4a, signoff-1 to signoff-4, route-4,
release-1.0, eco-2, eco-3, release-1.1, clk-1) called for no RTL change:
their misses were in the floorplan, the grid, the clock trees, repair,
routing and the parasitics the ECO worked on. The worst routed path of
release 1.0 (-0.920 ns, 11% of the period) runs through the allocator's
grant logic into the crossbar records, where a gate drove a long net; in
release 1.1 the same path passes at +0.046 ns after two rounds of the routed
ECO. From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports and registers, enough to verify from
- `doc/integration.rst`: edges, clocks, resets, supplies and hand-off views
- `doc/design_review.rst`: review cases and what covers each
- `doc/model.rst`: the ordering models
- `runs/runs.rst`: the table of runs and a record of each deciding run

## Release

| | |
|---|---|
| Release | 1.3 |
| Commit | d634563 (flow of c0b83d8, with release 1.3's Liberty models and `runs/signoff.csv` committed) |
| Run | signoff-14: one `make signoff` from a clean checkout, 7 threads, empty HOME; then `signoff run signoff/hornshark_fca.toml --release` on the same build (runs/signoff-14.rst) |
| Verdict of `make signoff` | SIGNOFF PASS hornshark_fca: 30 passed (lock, frozen, levels and record apply to release runs only); every own check passed |
| Verdict of the release run | SIGNOFF PASS hornshark_fca: 31 passed |
| Views | GDS, LEF, six Liberty models (func and shift at slow, typ, fast), SPEF per corner, netlists with and without supplies, standalone SDCs; the LEF and the models are committed in `handoff/` |
| Signed off | by `signoff` (`make signoff` and the release run) and by every own check |

Figures of release 1.3 (signoff-14, the same as signoff-13's): setup at slow +0.102 ns, hold
+0.060 ns, no slew, capacitance or fanout miss, clock-pin slew 100.68 ps at
typical, DRC, LVS, antennas, IR drop (0.237%), utilization 50.99%, power
43.41 mW; own clk_cap skew 0.594 ns, clk_drn skew 0.568 ns, crossing
0.418 ns and clock-path slew 0.227 ns at slow, scan capture hold +0.070 ns
at fast. Release 1.2 (b824a37, runs/signoff-11.rst) left the own
clock-path slew open (0.340 ns); release 1.1 (1879c2b) also the skew
checks, and release 1.0 (2c25192) also setup, slew and capacitance.

## Status

Closed: specification, ordering models, reference model, RTL of every unit,
testbench with full coverage and every mutant bar met, constraints for both
modes, scan, CI floorplan and scan check, own checks for the targets that
`signoff` does not measure, `make signoff` to GDS with the whole sign-off
and the hand-off views, and release 1.3 (d634563), on which one `make
signoff` from a clean checkout passes every check of `signoff`. On the 2,000 um outline global route ends without
overflow, setup and hold pass in both modes at every corner after the
routed ECO, slew, capacitance, antennas, DRC and LVS are clean, and every
own check passes: skew, insertion delay, clock-path slew, hold buffers,
scan capture timing, utilization, the notch, the scan flush and the
four-state runs.

Open: nothing in `signoff/pending` but the macro clock lead figure. Thin
margins: clk_cap skew 0.594 ns against 0.6 and clock-path slew 0.227 ns
against 0.23 at slow (runs/signoff-14.rst). Flat timing across levels does
not apply, because the block is one level.
