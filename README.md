# hornshark-fca

hornshark-fca is the fail capture arbiter of a tester channel ASIC. Every
120 MHz cycle it takes the fails of 16 devices under test, stamps each with the
tester time, keeps up to 2,048 records in eight 256x64 SRAM banks, and delivers
them in time order through a 512-record drain FIFO to the result bridge. A
register port sets a fail quota per site, and a site that reaches it raises
stop-on-fail. It is one flat block in IHP SG13G2 with an L-shaped outline.

![Global route congestion of the full design, signoff-1](runs/signoff-1-congestion.png)

The block is **not signed off**. It has been taken through placement, the
clock trees, global routing and detailed routing from a clean clone
(signoff-1, the picture above is its congestion map); the antenna repair
after detailed routing, fill, GDS and the whole sign-off run are open.

## Targets and results

Figures come from the runs in `runs/`. Clock-tree and slack figures after the
tree come from signoff-1 (flow of 2fcf5d4, RTL of 7babbde), measured with
placement parasitics, so they are estimates until a routed and extracted
layout exists.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup, slow corner, func, after placement | WNS >= -0.42 ns (5% of the period) | -0.227 ns, TNS -2.2 ns | place-6, 300f98f |
| Setup, slow corner, func, after the tree | | -0.270 ns, TNS -5.3 ns | signoff-1, 2fcf5d4 |
| Hold after the tree, both modes | >= 0 | func +0.046 (slow) / +0.030 (fast); shift +0.046 / -0.055 ns | signoff-1, 2fcf5d4 |
| Setup and hold at global route | | func slow setup -1.021 ns, TNS -46.1; hold -1.184 (slow) / -1.178 ns (fast) behind a clk_cap trunk net of 1.0 ns | signoff-1, 555d2cb |
| Global route overflow | none before detailed routing | 230 edges (199 on Metal5), left to the detailed router, which reached 0 violations in 32 minutes | signoff-1, 555d2cb |
| Setup and hold at slow and fast, both modes, routed | >= 0 | not run: signoff-1 ended in the antenna repair after detailed routing | |
| Uncertainty | setup 3% of period, hold 50 ps | in both SDCs | flow/*.sdc |
| Skew | 0.6 ns per domain and clk_cap to clk_drn | clk_cap 0.696 ns at slow, not met; clk_drn 0.368, crossing 0.558 ns; fast corner within | signoff-1, placement parasitics |
| Insertion delay, clk_cap and clk_drn | <= 3.0 ns with SRAM clock pins | clk_cap 2.096 ns, clk_drn 2.568 ns at slow | signoff-1, placement parasitics |
| SRAM clock pins ahead of mean register arrival | 0.2 to 0.4 ns | north banks 0.44 to 0.47 ns, not met; other banks and FIFO port A 0.28 to 0.32, FIFO port B 0.23 to 0.24 ns | signoff-1, placement parasitics |
| Hold buffers | < 8% of standard-cell area | 2.37% after the tree (not routed) | signoff-1 |
| Utilization of the free area | 52% | 55.06% after the tree in the trial box of 1,940 um (52% at 1,972 um); the outline is fixed from the routed design | signoff-1 |
| Signal layers | Metal1 to Metal5 | set in the flow, held by the CI check | flow/config.mk |
| Static IR drop | <= 3% per rail | not run | |
| Drain throughput | >= 995 permille | 1000 | bench workload, CI, ecd72fb |
| Size | about 31,000 cells | 38,944 logic cells at depth 2 (35,050 at depth 1, 45,822 at depth 3) | place-6, synth-depth |
| Mutants | 26 of 30, 14 of 20 in control logic | pass, 3 survivors of 50 | CI, ecd72fb |
| Coverage | 90% lines and branches | pass, in CI | CI, a37ab11 |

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
runs through the tree and global route (r4a, signoff-1) called for no RTL
change: the misses they found were in the constraints, the clock trees and
routing, and the worst functional path after the tree (-0.270 ns, in the
allocator) is within 5% of the period.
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

Open: antenna repair after detailed routing, fill, GDS and the whole
sign-off run with `make signoff` (signoff-1 ended in its antenna repair,
see its record); clk_cap skew
of 0.696 ns at slow and the north banks' clock lead after the tree; global
routing leaves overflow for the detailed router (230 edges in signoff-1), and
a clk_cap trunk net takes 1.0 ns with global-route parasitics. Flat
timing across levels does not apply, because the block is one level. Open
items stand in `signoff/pending` with their figures.
