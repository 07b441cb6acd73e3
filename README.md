# hornshark-fca

hornshark-fca is the fail capture arbiter of a tester channel ASIC. Every
120 MHz cycle it takes the fails of 16 devices under test, stamps each with the
tester time, keeps up to 2,048 records in eight 256x64 SRAM banks, and delivers
them in time order through a 512-record drain FIFO to the result bridge. A
register port sets a fail quota per site, and a site that reaches it raises
stop-on-fail. It is one flat block in IHP SG13G2 with an L-shaped outline.

![Placement of the first full run](runs/place-1.png)

The block is **not signed off**. It has been taken through placement; the
clock tree, routing and the whole sign-off run are open.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup, slow corner, func, after placement | WNS >= -0.42 ns (5% of the period) | -4.037 ns, not met | place-1, e1c8d3e |
| Setup and hold at slow and fast, both modes, routed | >= 0 | not run | |
| Uncertainty | setup 3% of period, hold 50 ps | in both SDCs | flow/*.sdc |
| Skew | 0.6 ns per domain and clk_cap to clk_drn | not run (no tree yet) | |
| Insertion delay, clk_cap and clk_drn | <= 3.0 ns with SRAM clock pins | not run (no tree yet) | |
| Hold buffers | < 8% of standard-cell area | not run | |
| Utilization of the free area | 52% | 58.1% at a 1,900 um box | place-1, e1c8d3e |
| Signal layers | Metal1 to Metal5 | set in the flow | flow/config.mk |
| Static IR drop | <= 3% per rail | not run | |
| Drain throughput | >= 995 permille | 1000 | bench workload, 676a2e8 |
| Size | about 31,000 cells | 35,050 / 39,5xx / 45,822 logic cells at depth 1 / 2 / 3 | synth-depth |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 | bench, before the allocator rework |
| Coverage | 90% lines and branches | 100% and 100% | bench, before the allocator rework |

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

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
`make model` needs Debian's `rumur` package.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports and registers, enough to verify from
- `doc/integration.rst`: edges, clocks, resets, supplies and hand-off views
- `doc/design_review.rst`: review cases and what covers each
- `doc/model.rst`: the ordering models
- `runs/runs.rst`: the table of runs and a record of each deciding run

## Status

Closed: specification, ordering models, RTL of every unit, testbench with full
coverage and every mutant caught, constraints for both modes, flow through
placement with scan flops and stitched chains, early sign-off.

Open: placed setup timing (allocator), the clock tree, routing and GDS, and
the full sign-off run. Open items stand in `signoff/pending`.
