# hornshark-fca

hornshark-fca is the fail capture arbiter of a tester channel ASIC. Every
120 MHz cycle it takes the fails of 16 devices under test, stamps each with the
tester time, keeps up to 2,048 records in eight 256x64 SRAM banks, and delivers
them in time order through a 512-record drain FIFO to the result bridge. A
register port sets a fail quota per site, and a site that reaches it raises
stop-on-fail. It is one flat block in IHP SG13G2 with an L-shaped outline.

![Routed layout, signoff-4](runs/signoff-4-route.png)

The block is **not signed off** (SIGNOFF OPEN, 27 checks passed). `make signoff` ran from a clean clone on
the 2,000 um outline (signoff-4; the picture is its routed layout). Global
route ends without overflow, and setup, hold, slew and capacitance are
repaired at global route and by the routed ECO. Hold now passes in both
modes at every corner, and DRC, LVS, antennas, parasitics, IR drop, grid,
power and the function checks pass. Setup at the slow corner, slew and
capacitance, one clock pin's slew at typical and the own clk_cap skew and
utilization checks stay open, with their figures in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/`. Routed figures are from signoff-4
(a clean clone of d9d7c2e, moved to 1d58f1a before its routed ECO; RTL of
7babbde), read by `signoff run` or by the own checks on the extracted final
database.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Outline | 2,000 um box, north-east quarter cut away | 2,000 um, die area 4,000,000 um2 | signoff-4 |
| Setup, slow corner, func, after placement | WNS >= -0.42 ns (5% of the period) | -0.052 ns, TNS -0.1 ns | signoff-4 |
| Setup, every mode and corner, routed | >= 0 | func slow -0.920 ns (171 endpoints, TNS -43), not met; typ, fast and shift pass | signoff-4 |
| Hold, every mode and corner, routed | >= 0 | passes | signoff-4 |
| Global route overflow | none before detailed routing | 0, with repair at global route and no congestion override | signoff-4 (route-4e) |
| Detailed route, DRC, LVS | clean | 0 router violations, kit DRC 0, LVS passes | signoff-4 |
| Antennas | ratio <= 200 | passes | signoff-4 |
| Slew, capacitance, fanout | Liberty and SDC limits | slow: 38 slew misses (clock gate enables, worst 2.756 ns against 2.507) and 25 capacitance misses (worst 414.9 fF against 300); capacitance at typical 15, fast 4; no fanout miss | signoff-4 |
| Clock-pin slew at typical | <= 150 ps | 158.6 ps at 1 of 5,974 pins (clk_drn divider) | signoff-4 |
| Clock-path slew, every tree pin | <= 0.23 ns (derived from 150 ps at typical) | 0.408 ns at slow (0.348 typical, 0.305 fast), not met | signoff-4, own check |
| Uncertainty | setup 3% of period, hold 50 ps | in both SDCs | flow/*.sdc |
| Skew | 0.6 ns per domain and clk_cap to clk_drn | clk_cap 0.789 ns and clk_drn 0.624 ns at slow, not met (0.519 and 0.409 at typical); crossing 0.562 ns | signoff-4, own check |
| Insertion delay, clk_cap and clk_drn | <= 3.0 ns with SRAM clock pins | clk_cap 2.015 ns, clk_drn 2.584 ns at slow | signoff-4, own check |
| Hold buffers | < 8% of standard-cell area | 4.51% inserted; 0.12% needed by the hold checks of some mode and corner | signoff-4, own check |
| Utilization of the free area | 52% | 50.74% of the free L | signoff-4, own check |
| Signal layers | Metal1 to Metal5 | set in the flow, held by the CI check | flow/config.mk |
| Static IR drop | <= 3% per rail | 0.25% (VSS), 0.21% (VDD) | signoff-4 |
| Power | | 43.0 mW at typical on the bench workload | signoff-4 |
| Drain throughput | >= 995 permille | 1000 | bench workload, signoff-4 |
| Size | about 31,000 cells planned | 38,944 logic cells at depth 2, corrected in the plan (35,050 at depth 1, 45,822 at depth 3) | place-6, synth-depth |
| Mutants | 26 of 30, 14 of 20 in control logic | pass | signoff-4 |
| Coverage | 90% lines and branches | 100% | signoff-4 |

## Build and test

The test command, which CI runs at every landing, is

    make ci

It compares the locked limits, runs the reference model's self-test, the
testbench with mutants (`signoff run signoff/hornshark_fca.toml --only
lock,design,bench,mutants`), the flow through global placement with its
constraint and floorplan checks, the early sign-off on the placed database, and
the floorplan check's own fault test.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | testbench on the RTL through `signoff` |
| `make model` | the Murphi ordering models (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database under `build/flow` |
| `make flow-ci` | flow through global placement with the CI checks |
| `make flow-early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make finish` | clock trees with shift-mode hold repair, global route with repair, detailed routing and the routed ECO (`make eco`), fill and GDS |
| `make handoff` | GDS, LEF, Liberty per mode and corner, SPEF per corner, netlists with and without supplies, standalone SDCs, and the LEF and model checks |
| `make handoff-views` | copies the built LEF and Liberty models into `handoff/`, which sign-off compares with each rebuild |
| `make signoff` | the flow to GDS, the hand-off views, then `signoff run --record` whole, the own checks (clock trees, hold buffers per mode and corner, utilization, notch), the scan flush, the four-state reset simulation on the RTL and the final netlist, and the hand-off checks' fault tests; every step runs and the target fails if any failed |
| `make signoff-own` | the own checks alone on `6_final.odb` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
`make model` needs Debian's `rumur` package.

## RTL freeze

The RTL is frozen at 7babbde, the last commit that changed `rtl/`. The runs
through the tree, routing and sign-off (r4a, signoff-1 to signoff-4, route-4)
called for no RTL change: their misses were in the floorplan, the grid, the
clock trees, repair and routing. The worst routed path of signoff-4
(-0.920 ns, 11% of the period) runs through the allocator's grant logic
into the crossbar records, where a gate drove a long net and the capture
clock arrived 0.18 ns early. From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports and registers, enough to verify from
- `doc/integration.rst`: edges, clocks, resets, supplies and hand-off views
- `doc/design_review.rst`: review cases and what covers each
- `doc/model.rst`: the ordering models
- `runs/runs.rst`: the table of runs and a record of each deciding run

## Status

Closed: specification, ordering models, reference model, RTL of every unit,
testbench with full coverage and every mutant bar met, constraints for both
modes, scan, CI floorplan and scan check, own checks for the targets that
`signoff` does not measure, and `make signoff` from a clean clone to GDS, the
whole sign-off and the hand-off views (signoff-2 to signoff-4). On the
2,000 um outline global route ends without overflow, hold passes everywhere,
and antennas, DRC and LVS are clean (signoff-4).

Open (each in `signoff/pending` with its figure): setup at slow in the
allocator-to-crossbar paths (-0.920 ns); slew at the ingress clock gates'
enable pins and capacitance on a few long nets; one clock pin's slew at
typical (158.6 ps); the own clk_cap skew and utilization checks. The hand-off
views in `handoff/` come from signoff-4's final database. Release 1.0 has
not been run. Flat timing across levels does not apply, because the block
is one level.
