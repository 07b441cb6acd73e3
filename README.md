# hornshark-fca

hornshark-fca is the fail capture arbiter of a tester channel ASIC. Every
120 MHz cycle it takes the fails of 16 devices under test, stamps each with the
tester time, keeps up to 2,048 records in eight 256x64 SRAM banks, and delivers
them in time order through a 512-record drain FIFO to the result bridge. A
register port sets a fail quota per site, and a site that reaches it raises
stop-on-fail. It is one flat block in IHP SG13G2 with an L-shaped outline.

![Routed layout, signoff-3](runs/signoff-3-route.png)

The block is **not signed off**. `make signoff` has taken it from RTL to GDS
and through the whole sign-off twice (signoff-2 from a clean clone,
signoff-3 from the tree on; the picture is signoff-3's routed layout). The
kit's DRC deck finds nothing, LVS passes, and power, IR drop, grid, macros,
placement, structure, equivalence and gate simulation pass. Setup at the
slow corner, hold at fast, slew and capacitance, clock-pin slew at typical,
two antenna nets, clk_cap skew at slow and the utilization of the L stay
open, with their figures in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/`. Routed figures are from signoff-3
(flow of a80f7d5, RTL of 7babbde), read by `signoff run` or by the own
checks on the extracted final database.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup, slow corner, func, after placement | WNS >= -0.42 ns (5% of the period) | -0.227 ns, TNS -2.2 ns | place-6, 300f98f |
| Setup, slow corner, func, after the tree | | -0.357 ns, TNS -9.4 ns | signoff-3, a80f7d5 |
| Setup, every mode and corner, routed | >= 0 | func slow -2.585 ns (567 endpoints, TNS -326.9), not met; func typ and fast, and shift, pass | signoff-3, a80f7d5 |
| Hold, every mode and corner, routed | >= 0 | fast -0.109 ns (20 endpoints), typ -0.058 ns (5), not met; slow passes | signoff-3, a80f7d5 |
| Global route overflow | none before detailed routing | 282 edges (236 on Metal5), left to the detailed router, which reached 0 violations | signoff-3, a80f7d5 |
| Detailed route, DRC, LVS | clean | 0 router violations, kit DRC 0, LVS passes | signoff-3, a80f7d5 |
| Antennas | ratio <= 200 | 2 nets over (207.98 and 244.04) after two repair rounds | signoff-3, a80f7d5 |
| Slew, capacitance, fanout | Liberty and SDC limits | slow: 66 slew and 54 capacitance misses; no fanout miss | signoff-3, a80f7d5 |
| Clock-pin slew at typical | <= 150 ps | 355.5 ps at 14 of 5974 pins, not met | signoff-3, a80f7d5 |
| Uncertainty | setup 3% of period, hold 50 ps | in both SDCs | flow/*.sdc |
| Skew | 0.6 ns per domain and clk_cap to clk_drn | clk_cap 0.894 ns at slow, not met (0.493 at fast); clk_drn 0.384, crossing 0.441 ns | signoff-3, a80f7d5 |
| Insertion delay, clk_cap and clk_drn | <= 3.0 ns with SRAM clock pins | clk_cap 2.233 ns, clk_drn 2.415 ns at slow | signoff-3, a80f7d5 |
| SRAM clock pins ahead of mean register arrival | 0.2 to 0.4 ns | north banks 0.44 to 0.47 ns, not met; other banks and FIFO port A 0.28 to 0.32, FIFO port B 0.23 to 0.24 ns (after the tree) | signoff-3, a80f7d5 |
| Hold buffers | < 8% of standard-cell area | 3.25% | signoff-3, a80f7d5 |
| Utilization of the free area | 52% | 55.88% in the trial box of 1,940 um; 52% at 1,980.4 um, where the macro stacks still fit | signoff-3, a80f7d5 |
| Signal layers | Metal1 to Metal5 | set in the flow, held by the CI check | flow/config.mk |
| Static IR drop | <= 3% per rail | 0.074% (ideal supplies at the TopMetal1 pins) | signoff-3, a80f7d5 |
| Power | | 43.7 mW at typical on the bench workload | signoff-3, a80f7d5 |
| Drain throughput | >= 995 permille | 1000 | bench workload, CI, ecd72fb |
| Size | about 31,000 cells | 38,944 logic cells at depth 2 (35,050 at depth 1, 45,822 at depth 3) | place-6, synth-depth |
| Mutants | 26 of 30, 14 of 20 in control logic | pass, 3 survivors of 50 | CI, ecd72fb |
| Coverage | 90% lines and branches | pass, in CI; 100% in the signoff run | CI, a37ab11; signoff-3 |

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
| `make cts`, `make route`, `make finish` | clock trees with shift-mode hold repair, global and detailed routing, fill and GDS |
| `make signoff` | the flow to GDS, then `signoff run --record` whole, the own checks (clock trees, hold buffers, utilization, notch), the scan flush, the four-state reset simulation on the RTL and the final netlist, and the hand-off views; every step runs and the target fails if any failed |
| `make signoff-own` | the own checks alone on `6_final.odb` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
`make model` needs Debian's `rumur` package.

## RTL freeze

The RTL is frozen at 7babbde, the last commit that changed `rtl/`. The first
runs through the tree, routing and sign-off (r4a, signoff-1 to signoff-3)
called for no RTL change: the misses they found were in the constraints,
the clock trees, repair and routing, and the worst functional path after the
tree (-0.357 ns in signoff-3) is within 5% of the period.
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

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
modes, flow through placement with scan flops and stitched chains, placed
setup within 5% of the period, early sign-off, CI floorplan and scan check,
own checks for the targets that `signoff` does not measure.

Closed as well: `make signoff` runs from a clean clone to GDS and through
the whole sign-off, the own checks, the scan flush of all eight chains, the
four-state runs and the hand-off views (signoff-2, signoff-3).

Open (each in `signoff/pending` with its figure): setup at slow on routed
nets that no repair saw after global routing (-2.585 ns); hold at fast at
SRAM inputs (-0.109 ns); 66 slew and 54 capacitance misses at slow;
clock-pin slew at typical behind the clock gate clones (355 ps); two
antenna nets; clk_cap skew of 0.894 ns at slow and the north banks' clock
lead; utilization 55.88% of the free L in the 1,940 um trial box, so the
outline grows to 1,980.4 um. Global routing leaves overflow for the
detailed router (282 edges in signoff-3). Flat timing across levels does
not apply, because the block is one level.
