# hornshark-fca

hornshark-fca is the fail capture arbiter of a tester channel ASIC. Every
120 MHz cycle it takes the fails of 16 devices under test, stamps each with the
tester time, keeps up to 2,048 records in eight 256x64 SRAM banks, and delivers
them in time order through a 512-record drain FIFO to the result bridge. A
register port sets a fail quota per site, and a site that reaches it raises
stop-on-fail. It is one flat block in IHP SG13G2 with an L-shaped outline.

![Routed layout, release 1.1](runs/release-1.1-route.png)

**Release 1.1 is the flow of commit 1879c2b, and the block is not signed
off.** One `make signoff` ran in a clean clone of it (runs/release-1.1.rst);
the session that started it ended during the routed ECO, and the next one
resumed the same clone and build from the detailed route. Every check of
`signoff` passed except `rebuilt`, because the committed Liberty models
were release 1.0's. With the models that run built copied into the clone's
`handoff/`, the release run (`signoff run --release`) on the same build
ended SIGNOFF PASS (31 passed); those models are committed. The project's
own checks still fail clk_cap skew (0.811 ns at slow), clk_drn skew
(0.615 ns) and clock-path slew (0.352 ns at slow, 0.296 typical,
0.258 fast), so the block is not signed off. Setup at slow is +0.046 ns,
hold +0.025 ns, and slew, capacitance, clock-pin slew, DRC, LVS, antennas,
IR drop, utilization (51.21%) and the function checks pass.

After the release the clock work of runs/clk-1.rst went into the flow:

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

The flow at HEAD is not release 1.1's, so a `make signoff` of HEAD builds
other models and fails `rebuilt` until those are committed, as happened for
release 1.1.

## Targets and results

Release figures come from release-1.1 (1879c2b, 7 threads), read by
`signoff run` or by the own checks on sign-off's extraction of the final
database. The last column gives trial clk-12 (the ECO's macro delays on
release 1.1's placement, 7 threads; runs/clk-1.rst): its global route on
its own estimates and its final database with the sign-off's extraction,
where it changed a figure; these are not release figures.

| Target | Specification | Release 1.1 (1879c2b) | After the release (trial clk-12) |
|---|---|---|---|
| Outline | 2,000 um box, north-east quarter cut away | 2,000 um, die area 4,000,000 um2 | |
| Setup, slow corner, func, after placement | WNS >= -0.42 ns (5% of the period) | -0.052 ns, TNS -0.1 ns | |
| Setup, every mode and corner, routed | >= 0 | passes; func slow +0.046 ns (allocator grant into `u_crossbar.g_port[3].record_q[63]`), shift slow +16.296 ns | global route -0.505 ns (TNS -10.1); detailed route -0.238 ns (TNS -0.3); final +0.120 ns, sign-off passes |
| Hold, every mode and corner, routed | >= 0 | passes, worst +0.025 ns (shift, fast) | passes, worst +0.064 ns (shift, fast) |
| Global route overflow | none before detailed routing | 0, with repair at global route | 0 |
| Detailed route, DRC, LVS | clean | 0 router violations, kit DRC 0, LVS passes | 0 router violations, DRC and LVS pass |
| Antennas | ratio <= 200 | passes | |
| Slew, capacitance, fanout | Liberty and SDC limits | pass at every corner; worst slew at slow 0.529 ns against 0.595 (drain FIFO address) | 1 miss: `g_bank[6]` A_REN 0.617 ns against 0.5952 at slow (for `make eco-pins`) |
| Clock-pin slew at typical | <= 150 ps | 116.97 ps at the clk_drn divider | 235.85 ps at the clk_drn divider (the taps step passed its net by; fixed in f168c69) |
| Clock-path slew, every tree pin | <= 0.23 ns (derived from 150 ps at typical) | 0.352 ns at slow (0.296 typical, 0.258 fast), not met | 0.340 ns at slow (0.292 typical, 0.259 fast), not met |
| Uncertainty | setup 3% of period, hold 50 ps | in both SDCs | |
| Skew | 0.6 ns per domain and clk_cap to clk_drn | clk_cap 0.811 ns and clk_drn 0.615 ns at slow, not met (0.522 and 0.405 at typical); crossing 0.532 ns | clk_cap 0.552 ns, clk_drn 0.568 ns, crossing 0.482 ns at slow, met |
| Insertion delay, clk_cap and clk_drn | <= 3.0 ns with SRAM clock pins | clk_cap 2.031 ns, clk_drn 2.598 ns at slow | clk_cap 2.016 ns, clk_drn 2.453 ns |
| Hold buffers | < 8% of standard-cell area | 4.63% inserted; 0.21% needed by the hold checks of some mode and corner | 4.13% inserted; 1.01% needed |
| Utilization of the free area | 52% | 51.21% of the free L | 50.98% |
| Signal layers | Metal1 to Metal5 | set in the flow, held by the CI check | |
| Static IR drop | <= 3% per rail | 0.25% (VSS), 0.21% (VDD) | |
| Power | | 43.1 mW at typical on the bench workload | |
| Drain throughput | >= 995 permille | 1000 | |
| Size | about 31,000 cells planned | 38,944 logic cells at depth 2, the plan's size corrected to it (35,050 at depth 1, 45,822 at depth 3; place-6, synth-depth) | |
| Mutants | 26 of 30, 14 of 20 in control logic | pass | |
| Coverage | 90% lines and branches | 100% | |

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
| Release | 1.1 |
| Commit | 1879c2b (flow); its Liberty models and `runs/signoff.csv` are committed with runs/release-1.1.rst |
| Run | release-1.1: `make signoff` from a clean clone, 7 threads, resumed once from the detailed route after a session end, then `signoff run signoff/hornshark_fca.toml --release` (runs/release-1.1.rst) |
| Verdict of `make signoff` | SIGNOFF FAIL hornshark_fca (not signed off): 29 passed; failed: rebuilt (the committed models were release 1.0's); the target also exits non-zero because the own skew and clock-path slew checks fail |
| Verdict of the release run | SIGNOFF PASS hornshark_fca: 31 passed, on the same build with the new models in `handoff/` (the first release run, before the copy, failed `rebuilt` alone) |
| Views | GDS, LEF, six Liberty models (func and shift at slow, typ, fast), SPEF per corner, netlists with and without supplies, standalone SDCs; the LEF and the models are committed in `handoff/` |
| Signed off | no: the own clk_cap and clk_drn skew and clock-path slew checks fail |

Open at release 1.1, with figures from release-1.1: own checks, clk_cap
skew 0.811 ns and clk_drn skew 0.615 ns at slow against 0.6, and
clock-path slew 0.352 ns at slow (0.296 typical, 0.258 fast) against 0.23.
Scan capture timing is not constrained (doc/integration.rst, Open items).
Release 1.0 (2c25192, runs/release-1.0.rst) left setup, slew, capacitance
and one clock pin's slew open as well; release 1.1 closes them.

## Status

Closed: specification, ordering models, reference model, RTL of every unit,
testbench with full coverage and every mutant bar met, constraints for both
modes, scan, CI floorplan and scan check, own checks for the targets that
`signoff` does not measure, `make signoff` from a clean clone to GDS with the
whole sign-off and the hand-off views, and release 1.1 (1879c2b), which
every check of `signoff` passes. On the 2,000 um outline global route ends
without overflow, setup and hold pass in both modes at every corner after
the routed ECO, and slew, capacitance, antennas, DRC and LVS are clean.

Open (each in `signoff/pending` with its figure): the own clk_cap and
clk_drn skew checks, which release 1.1 fails and trial clk-12's final
database passes, and the own clock-path slew check, which both fail
(0.352 and 0.340 ns at slow against 0.23). Flat timing
across levels does not apply, because the block is one level.
