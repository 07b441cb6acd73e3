# hornshark-fca

hornshark-fca is the fail capture arbiter of a tester channel ASIC. Every
120 MHz cycle it takes the fails of 16 devices under test, stamps each with the
tester time, keeps up to 2,048 records in eight 256x64 SRAM banks, and delivers
them in time order through a 512-record drain FIFO to the result bridge. A
register port sets a fail quota per site, and a site that reaches it raises
stop-on-fail. It is one flat block in IHP SG13G2 with an L-shaped outline.

![Routed layout, release 1.0](runs/release-1.0-route.png)

**Release 1.0 is commit 2c25192, and the block is not signed off.** One
`make signoff` ran from a clean clone of it (runs/release-1.0.rst): its
`signoff run --record` ended SIGNOFF OPEN with 27 checks passed, and the
release run (`signoff run --release`) ended SIGNOFF FAIL (28 passed; failed: slack, clocks, electrical), since a release allows no open item. Open at
release 1.0: setup at the slow corner (-0.920 ns), slew and capacitance at
slow, one clock pin's slew at typical (158.6 ps), and the own clk_cap and
clk_drn skew and clock-path slew checks. Global route ends without
overflow; hold passes in both modes at every corner; DRC, LVS, antennas,
parasitics, IR drop, grid, power, utilization and the function checks pass.

After the release, 08556bc gave the routed ECO the sign-off's parasitics
(the technology LEF's via resistance, which the platform's setup lowers to a
tenth, and the sign-off's capacitance per corner), so that its own
extraction reads a database exactly as sign-off does (eco-2). Later commits
run the ECO's func session in rounds, each on the extraction of the round
before, with estimated wires scaled to the measured ratio, a clock tap move,
placement estimates after the first round and 0.1 ns of setup margin
(eco-3). On signoff-4's detailed route five rounds took sign-off's setup at
slow from -1.780 ns to -0.619 ns (signoff-5), -0.323 ns (signoff-6),
-0.036 ns (signoff-7), -0.037 ns (signoff-8) and +0.030 ns (signoff-9).
On signoff-9's database every check of sign-off's slack, electrical,
clocks, antenna and parasitics groups passes. The global route now repairs
on the same estimates: on release 1.0's tree its detailed route then
extracts at -0.734 ns instead of -1.780 ns (eco-3, trial A2). These are
trial runs on copies of one build; no `make signoff` of one commit has run
them yet, so the release figures below stay those of release 1.0. The own
clk_cap and clk_drn skew and clock-path slew checks still fail.

## Targets and results

Release figures come from release-1.0 (2c25192, 7 threads), read by
`signoff run` or by the own checks on the extracted final database; they
equal signoff-4's, whose databases from the floorplan on carry the same
checksums. The last column gives the routed ECO's rounds on signoff-4's
detailed route (signoff-5 to signoff-9, trial runs of 4 to 8 threads, eco-3)
where they changed a figure.

| Target | Specification | Release 1.0 (2c25192) | After the release |
|---|---|---|---|
| Outline | 2,000 um box, north-east quarter cut away | 2,000 um, die area 4,000,000 um2 | |
| Setup, slow corner, func, after placement | WNS >= -0.42 ns (5% of the period) | -0.052 ns, TNS -0.1 ns | |
| Setup, every mode and corner, routed | >= 0 | func slow -0.920 ns (171 endpoints, TNS -43), not met; typ, fast and shift pass | func slow +0.030 ns after five func rounds (signoff-9); -0.037 ns at 1 endpoint after four (signoff-8), -0.036 ns at 6 after three (signoff-7), -0.323 ns at 17 after two (signoff-6), -0.619 ns after one (signoff-5); sign-off on trial databases |
| Hold, every mode and corner, routed | >= 0 | passes | passes, worst +0.047 ns (signoff-9) |
| Global route overflow | none before detailed routing | 0, with repair at global route and no congestion override | |
| Detailed route, DRC, LVS | clean | 0 router violations, kit DRC 0, LVS passes | 0 router violations, kit DRC 0, LVS passes (signoff-5) |
| Antennas | ratio <= 200 | passes (signoff-7 to signoff-9) |
| Slew, capacitance, fanout | Liberty and SDC limits | slow: 38 slew misses (clock gate enables, worst 2.756 ns against 2.507) and 25 capacitance misses (worst 414.9 fF against 300); capacitance at typical 15, fast 4; no fanout miss | pass at every corner (signoff-7 to signoff-9); 2 capacitance misses at the drain FIFO outputs after two rounds (signoff-6) |
| Clock-pin slew at typical | <= 150 ps | 158.6 ps at 1 of 5,974 pins (clk_drn divider) | passes, the divider's tap buffer moved halfway to it (signoff-6 to signoff-9) |
| Clock-path slew, every tree pin | <= 0.23 ns (derived from 150 ps at typical) | 0.408 ns at slow (0.348 typical, 0.305 fast), not met | 0.409 ns at slow (signoff-9, own check) |
| Uncertainty | setup 3% of period, hold 50 ps | in both SDCs | |
| Skew | 0.6 ns per domain and clk_cap to clk_drn | clk_cap 0.789 ns and clk_drn 0.624 ns at slow, not met (0.519 and 0.409 at typical); crossing 0.562 ns | clk_cap 0.835 ns, clk_drn 0.618 ns at slow (signoff-9, own check); the tap move added 0.048 ns to clk_cap (eco-3) |
| Insertion delay, clk_cap and clk_drn | <= 3.0 ns with SRAM clock pins | clk_cap 2.065 ns, clk_drn 2.563 ns at slow (signoff-8) |
| Hold buffers | < 8% of standard-cell area | 4.51% inserted; 0.12% needed by the hold checks of some mode and corner | 0.23% needed (signoff-8 and signoff-9, own check) |
| Utilization of the free area | 52% | 50.74% of the free L | 50.86% (signoff-9, own check) |
| Signal layers | Metal1 to Metal5 | set in the flow, held by the CI check | |
| Static IR drop | <= 3% per rail | 0.25% (VSS), 0.21% (VDD) | |
| Power | | 43.0 mW at typical on the bench workload | |
| Drain throughput | >= 995 permille | 1000 | |
| Size | about 31,000 cells planned | 38,944 logic cells at depth 2, the plan's size corrected to it (35,050 at depth 1, 45,822 at depth 3; place-6, synth-depth) | |
| Mutants | 26 of 30, 14 of 20 in control logic | pass | |
| Coverage | 90% lines and branches | 100% | |

## Build and test

The test command, which CI runs at every landing, is

    make ci

It compares the locked limits, runs the reference model's self-test, the
testbench with mutants (`signoff run signoff/hornshark_fca.toml --only
lock,design,bench,mutants`), the flow through global placement with its
constraint and floorplan checks, the early sign-off on the placed database, and
the fault tests of the floorplan check and of `flow/layer_rc.tcl`.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | testbench on the RTL through `signoff` |
| `make model` | the Murphi ordering models (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database under `build/flow` |
| `make flow-ci` | flow through global placement with the CI checks |
| `make flow-early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make finish` | clock trees with shift-mode hold repair, global route with repair, detailed routing and the routed ECO (`make eco`: slew, capacitance, setup and hold in func in up to four rounds, then hold in shift, each on the extraction of the session before), fill and GDS |
| `make eco-clock` | the clock repeater step of the routed ECO, alone (left out of `make eco`; eco-2) |
| `make handoff` | GDS, LEF, Liberty per mode and corner, SPEF per corner, netlists with and without supplies, standalone SDCs, and the LEF and model checks |
| `make handoff-views` | copies the built LEF and Liberty models into `handoff/`, which sign-off compares with each rebuild |
| `make signoff` | the flow to GDS, the hand-off views, then `signoff run --record` whole, the own checks (clock trees, hold buffers per mode and corner, utilization, notch), the scan flush, the four-state reset simulation on the RTL and the final netlist, and the hand-off checks' fault tests; every step runs and the target fails if any failed |
| `make signoff-own` | the own checks alone on `6_final.odb` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files. `FLOW_THREADS` sets the flow's thread count (7 unless given);
runs repeat exactly at a fixed count.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
`make model` needs Debian's `rumur` package.

## RTL freeze

The RTL is frozen at 7babbde, the last commit that changed `rtl/`. The runs
through the tree, routing and sign-off (r4a, signoff-1 to signoff-4, route-4,
release-1.0, eco-2, eco-3) called for no RTL change: their misses were in the
floorplan, the grid, the clock trees, repair, routing and the parasitics the
ECO worked on. The worst routed path of release 1.0 (-0.920 ns, 11% of the
period) runs through the allocator's grant logic into the crossbar records,
where a gate drove a long net. Five rounds of the routed ECO on
signoff-4's route met setup on those paths without an RTL change
(signoff-9, eco-3). From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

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
| Release | 1.0 |
| Commit | 2c25192 |
| Run | release-1.0: `make signoff` from a clean clone, 7 threads, then `signoff run signoff/hornshark_fca.toml --release` (runs/release-1.0.rst) |
| Verdict of `make signoff` | SIGNOFF OPEN hornshark_fca (not signed off): 27 passed; open: slack, clocks, electrical; the target exits non-zero because the own skew and clock-path slew checks fail |
| Verdict of the release run | SIGNOFF FAIL hornshark_fca (not signed off): 28 passed; failed: slack, clocks, electrical (nothing may be open in a release) |
| Views | GDS, LEF, six Liberty models (func and shift at slow, typ, fast), SPEF per corner, netlists with and without supplies, standalone SDCs; the LEF and the models are committed in `handoff/` and sign-off's `rebuilt` check found them equal to the release run's |
| Signed off | no |

Open at release 1.0, with figures from release-1.0: setup at slow in func,
-0.920 ns at 171 of 19,137 endpoints (TNS -43); slew at slow, 38 pins (worst
2.756 ns against 2.507, ingress clock gate enables) and capacitance at slow,
typical and fast, 25, 15 and 4 pins (worst 414.9 fF against 300); clock-pin
slew at typical, 158.6 ps against 150 at the clk_drn divider; own checks:
clk_cap skew 0.789 ns and clk_drn skew 0.624 ns at slow against 0.6, and
clock-path slew 0.408 ns at slow (0.348 typical, 0.305 fast) against 0.23.
Scan capture timing is not constrained (doc/integration.rst, Open items).

## Status

Closed: specification, ordering models, reference model, RTL of every unit,
testbench with full coverage and every mutant bar met, constraints for both
modes, scan, CI floorplan and scan check, own checks for the targets that
`signoff` does not measure, `make signoff` from a clean clone to GDS with the
whole sign-off and the hand-off views, and release 1.0 (2c25192). On the
2,000 um outline global route ends without overflow, hold passes everywhere,
and antennas, DRC and LVS are clean.

Open (each in `signoff/pending` with its figure): the items of release 1.0
above. After the release the routed ECO reads sign-off's parasitics
(08556bc); on signoff-4's route its func session left setup at -0.619 ns
(35 of 64 endpoints on the scan enable paths into clock gates) and 16 slew
and capacitance misses at slow, and its shift session took setup back to
-1.052 ns (signoff-5, read by sign-off); 29a1435 removes slew and
capacitance repair from the shift session. The clock tree's
skew and slew need the tree past the east bank column rebuilt (eco-2). The
clock repeater step (`make eco-clock`) made skew worse and is left out. The
hand-off views in `handoff/` are release 1.0's. Flat timing across levels
does not apply, because the block is one level.
