# hornshark-fca

hornshark-fca is the fail capture arbiter of a tester channel ASIC. Every
120 MHz cycle it takes the fails of 16 devices under test, stamps each with the
tester time, keeps up to 2,048 records in eight 256x64 SRAM banks, and delivers
them in time order through a 512-record drain FIFO to the result bridge. A
register port sets a fail quota per site, and a site that reaches it raises
stop-on-fail. It is one flat block in IHP SG13G2 with an L-shaped outline.

![Routed layout, release 1.3](runs/release-1.3-route.png)

## Release 1.3

Release 1.3 is signed off by the `signoff` command and by every own check.
It was built and checked in one run from a clean checkout, and the table
below gives that run and its verdicts. Earlier releases and the changes
between them are kept in the [release log](runs/release-log.rst).

| | |
|---|---|
| Commit | d634563 (the flow of c0b83d8, with release 1.3's Liberty models and `runs/signoff.csv`) |
| Run | signoff-14 (runs/signoff-14.rst): one `make signoff` from a clean checkout on 7 threads with an empty HOME, then `signoff run signoff/hornshark_fca.toml --release` on the same build |
| Verdict of `make signoff` | SIGNOFF PASS hornshark_fca, 30 passed (lock, frozen, levels and record apply to release runs only), and every own check passed |
| Verdict of the release run | SIGNOFF PASS hornshark_fca, 31 passed |
| Views | GDS, LEF, six Liberty models (func and shift at slow, typ and fast), SPEF per corner, netlists with and without supplies, and standalone SDCs per mode |
| Committed views | the LEF and the six Liberty models in `handoff/`, which sign-off compares with every rebuild |

Release 1.3's register port has two faults at `rst_cap_n`, and a third at
`rst_reg_n` (design review P1 to P3). When `rst_cap_n` falls at the edge of
an acknowledge, the acknowledge, the request level and the read data can
disagree, and the next transfer can be lost. In test mode a short
`rst_cap_n` pulse can make the port perform an acknowledged write again.
Release 1.3.1 mends them.

## Release 1.3.1, in progress

Release 1.3.1 is release 1.3 with the register port mended
(`rtl/fca_reg_port.sv`, `rtl/fca_sync_reset.sv`). One register, the request
level, now decides each acknowledge, each reset clears its own side's
handshake, and the clk_cap reset crossing has a true reason. The register
map and ID are release 1.3's. Because the RTL changed, the block is laid out
again from synthesis (run signoff-15). The flow now runs on 12 threads.

The new placement showed three faults of the CTS tap script
(`flow/clock_taps.tcl`), each fixed before the next attempt. A drain macro
clock pin found no tap within 300 um, the late-leaf step hung a tree
buffer on a net below itself and made a clock loop, and the same step took
a level-6 buffer that shares its net with a register for a leaf. The script
now stops on any clock loop, and the sign-off's structure, equivalence,
crossing, RTL and gate-level checks pass on the fourth attempt's CTS
database.

Release 1.3.1 is not signed off yet. In signoff-15 the fourth attempt's
detailed route ended with 0 violations, and the routed ECO's first round
reached func setup +0.051 ns and hold +0.050 ns on the flow's extraction.
Two own checks fail on that database: the clk_cap skew is 0.681 ns at slow
against 0.6 ns, and the clock-path slew is 0.234 ns against 0.23 ns. The
skew came from the clock session, which hung a tree buffer on a repeater
placed on the far side of its driver. The session now leaves such a sink
on its driver (`flow/eco.tcl`), and was run again from the detailed route
(runs/signoff-15.rst gives what that changed). The slew comes from the
new route of one leaf-level net whose pins the session changed, and it is
open. The rest of the routed ECO, fill, the views, the sign-off and the
own checks are still to run, from the detailed route database
(`make eco`, `make finish`, `make signoff`). Release 1.3.1's hand-off
views are not committed, so `handoff/` and the figures below are
release 1.3's.

Release 1.4 (the PEAK register as an ECO) is deferred. Its patches,
scripts and sign-off configuration stay in `eco/` and
`signoff/hornshark_fca_eco1.toml`, outside the build and CI. They run at
commit 78f0e50, on release 1.3's final database, and would have to be
made again on release 1.3.1's layout. The specification already describes
PEAK and ID 0x4643_0002 as release 1.4's.

## Build and test

The project builds from its own checkout and these installed tools:

- the `signoff` command, which is the project's sign-off (`signoff help`)
- OpenROAD, and OpenROAD-flow-scripts at `$FLOW_HOME`
- Yosys with its built-in slang front end
- Verilator and Icarus Verilog
- KLayout
- the IHP SG13G2 kit at `$PDK_ROOT`
- Python 3 (standard library only) for the reference model and the clock probe
- Debian's `rumur` package, for `make model` only

Before the first run, `build/` must be made by hand as a link to an empty
folder on a scratch disk. It is never committed. The flow writes several GB
there, and every result is rebuilt from the committed files, so a run should
start with the folder empty. HOME may be empty, as it was in signoff-14.

| Target | What it runs | Results |
|---|---|---|
| `make ci` | The test command, which `.ci/run` calls at every landing. It runs `signoff lock`, the reference model's self-test, the testbench with mutants and coverage (`signoff run --only lock,design,bench,mutants,coverage`), and beside it the flow through global placement with the constraint and floorplan checks. Then come `signoff run --early` on the placed database, the fault tests of the floorplan check, of the layer RC settings and of the view comparison, and the register port's forced runs (`tests/reg_port_force_fault.sh`), which must pass on the RTL and fail on release 1.3's port. It takes about 4 minutes. | `build/ci`, one log per step |
| `make bench` | the testbench on the RTL | `build/signoff/bench` |
| `make mutants` | the testbench with the mutants | `build/signoff/mutants` |
| `make coverage` | line and branch coverage | `build/signoff/coverage` |
| `make signoff` | The whole flow from a clean build to GDS, the hand-off views (`make handoff`), `signoff run signoff/hornshark_fca.toml --record` and the own checks, the floorplan and scan check on the final database, the scan flush, the four-state runs, the fault tests of the hand-off checks, and the comparison of the built views with release 1.3's (`make compare-views`). Every step runs, and the target fails if any of them failed. Release 1.3 took about 5 h 50 min on 7 threads (signoff-14). | `build/signoff/full` for the sign-off report, `build/checks` for the own checks, `build/handoff` for the views |
| `make signoff-part1`, `make signoff-part2` | `make signoff` in two parts: the flow through the routed ECO's first round, then the rest. Both parts must run from one commit with `build/` kept. | as for `make signoff` |
| `make handoff` | the hand-off views from the final database, with the LEF and model checks | `build/handoff`, `build/checks/model` |
| `make handoff-views` | `make handoff`, then a copy of the built LEF and Liberty models into `handoff/` | `handoff/` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | one stage of the flow each (`cts` includes hold repair in shift, `route` global and detailed routing and the routed ECO, `finish` fill and GDS) | `build/flow/results/ihp-sg13g2/hornshark_fca/base`, with reports and logs in `build/flow/reports/...` and `build/flow/logs/...` under the same path |
| `make eco`, `eco-rounds`, `eco-pins` | the routed ECO from the detailed route, from its second round, or from its last session | as for the stages |
| `make model` | the Murphi ordering models, outside CI | `build/model` |

A stage target restarts from the last saved database of the stage before
(for example, `make route` reads `4_cts.odb`), so a failed stage can be run
again without the ones before it. Note that the last ECO session writes its
result over the detailed route in `5_2_route.odb`, so `make eco` on its own
gives the right result only after a fresh `make route`, which runs the ECO
itself.

`FLOW_THREADS` sets the flow's thread count and defaults to 12. Runs repeat
exactly only at a fixed thread count, so every sign-off run uses 12.
Release 1.3 and its rebuilds (signoff-14) used 7.

## Targets and results

The results are those of release 1.3 (signoff-14, d634563, 7 threads),
read by `signoff run` or by the own checks on sign-off's extraction of the
final database. The setup figures at global route and detailed route come
from the same flow on trial clk-7 and rel3 (runs/clk-1.rst), and
signoff-14's detailed route database has the same checksum as rel3's.

| Target | Specification | Release 1.3 (d634563, signoff-14) |
|---|---|---|
| Outline | 2,000 um box, north-east quarter cut away | 2,000 um, die area 4,000,000 um2 |
| Setup, slow corner, func, after placement | WNS >= -0.42 ns (5% of the period) | -0.052 ns, TNS -0.1 ns |
| Setup, every mode and corner, routed | >= 0 | passes; func slow +0.102 ns (allocator grant into `u_crossbar.g_port[7].record_q[60]`), shift slow +16.792 ns; global route -0.505 ns, detailed route -0.238 ns before the ECO |
| Hold, every mode and corner, routed | >= 0 | passes, worst +0.060 ns (func, fast) |
| Scan capture (own check) | setup and hold >= 0, test_mode high, scan_en low | passes; hold +0.070 ns at fast, setup +16.792 ns at slow |
| Global route overflow | none before detailed routing | 0 |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC and LVS pass |
| Antennas | ratio <= 200 | passes |
| Slew, capacitance, fanout | Liberty and SDC limits | pass at every corner; worst slew at slow 0.556 ns against 0.5952 (`g_bank[7]` A_REN) |
| Clock-pin slew at typical | <= 150 ps | 100.68 ps |
| Clock-path slew, every tree pin | <= 0.23 ns (derived from 150 ps at typical) | 0.227 ns at slow (0.181 typical, 0.151 fast), met, at `clkbuf_4_6__f_clk_cap/A` |
| Uncertainty | setup 3% of period, hold 50 ps | in both SDCs |
| Skew | 0.6 ns per domain and clk_cap to clk_drn | clk_cap 0.594 ns, clk_drn 0.568 ns, crossing 0.418 ns at slow, met (0.394 and 0.376 at typical) |
| Insertion delay, clk_cap and clk_drn | <= 3.0 ns with SRAM clock pins | clk_cap 2.041 ns, clk_drn 2.312 ns at slow |
| Hold buffers | < 8% of standard-cell area | 1.00% needed by the hold checks of some mode and corner |
| Utilization of the free area | 52% | 50.99% |
| Signal layers | Metal1 to Metal5 | set in the flow, held by the CI check |
| Static IR drop | <= 3% per rail | 0.198% (VDD), 0.237% (VSS) |
| Power | | 43.41 mW at typical on the bench workload |
| Drain throughput | >= 995 permille | 1000 |
| Size | about 31,000 cells planned | 38,944 logic cells at depth 2, the plan's size corrected to it (35,050 at depth 1, 45,822 at depth 3; place-6, synth-depth) |
| Mutants | 26 of 30, 14 of 20 in control logic | pass |
| Coverage | 90% lines and branches | 100% |

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports and registers, enough to verify from
- `doc/integration.rst`: edges, clocks, resets, supplies and hand-off views
- `doc/design_review.rst`: review cases and what covers each
- `doc/model.rst`: the ordering models
- `runs/runs.rst`: the table of runs and a record of each deciding run
- `runs/release-log.rst`: the releases, their runs and verdicts, and what changed between them

## Status

The RTL last changed at a20c08a, for the register port faults of design
review P1 to P3. Any further RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The only entry left in `signoff/pending` is an own figure, the macro clock
lead. In release 1.3 (signoff-13's clock probe, on databases that
signoff-14 repeats) the SRAM clk_cap pins lead the clk_cap register mean by
0.16 to 0.26 ns at slow. Six banks lie under the plan's 0.2 to 0.4 ns,
which costs no skew, and routed hold is met with them.

Two own checks pass with thin margins in signoff-14 (runs/signoff-14.rst).
The clk_cap skew is 0.594 ns against 0.6 ns, and the clock-path slew is
0.227 ns against 0.23 ns at slow. The rise of the clk_cap skew from
0.541 ns after the first ECO round to 0.594 ns (signoff-13) comes from
the second round's move of the divider's tap buffer, and it has not been
worked on. Flat timing across levels does not apply, because the block is
one level.

The routed ECO's first round names its electrical report after the clock
steps `5_2_2_eco_func_clock_steps_electrical.rpt` from release 1.3.1 on
(release 1.3's name had a space in it).
