# hornshark-fca

hornshark-fca is the fail capture arbiter of a tester channel ASIC. Every
120 MHz cycle it takes the fails of 16 devices under test, stamps each with the
tester time, keeps up to 2,048 records in eight 256x64 SRAM banks, and delivers
them in time order through a 512-record drain FIFO to the result bridge. A
register port sets a fail quota per site, and a site that reaches it raises
stop-on-fail. It is one flat block in IHP SG13G2 with an L-shaped outline.

![Routed layout, release 1.3.1](runs/release-1.3.1-route.png)

## Release 1.3.1

Release 1.3.1 is release 1.3 with the register port mended
(`rtl/fca_reg_port.sv`, `rtl/fca_sync_reset.sv`): one register, the
request level, decides each acknowledge, each reset clears its own side's
handshake, and the clk_cap reset crossing has a true reason. Release 1.3's
register port had two faults at `rst_cap_n` and a third at `rst_reg_n`
(design review P1 to P3). Ports, register map, ID and LEF are release
1.3's. Because the RTL changed, the block was laid out again from
synthesis (run signoff-15, on 12 threads).

Release 1.3.1 passed the `signoff` command and every own check of that
time on a build made stage by stage (signoff-15). The strict antenna check
on the GDS (`make antenna-gds`) came later and has not run on it; a strict
reading of its GDS from a clean build finds one net over the antenna limit
(Targets and results, Antennas). It is not signed off until one
`make signoff` from a clean checkout of its commit gives SIGNOFF PASS
with the own scripts passing, as the requirements define sign-off.
signoff-16, such a run of 10c2735 on 12 threads, wrote a final database
that is signoff-15's byte for byte after 5 h 30 min, and was stopped at
the end of its session before the sign-off and the own scripts had run
(runs/signoff-16.rst). Earlier releases and the changes between them are kept in the
[release log](runs/release-log.rst).

| | |
|---|---|
| Flow | the flow of ef01cc0; its views and `runs/signoff.csv` are committed with the release |
| Run | signoff-15 (runs/signoff-15.rst). The stages ran one after another on one build, stopped and started again at stage boundaries across sessions, with the flow of 206e219 through the detailed route and the routed ECO's steps as ef01cc0 holds them. Then `make finish`, `make handoff-views`, `make signoff-run side-checks` and `signoff run signoff/hornshark_fca.toml --release` on that build. |
| Verdict of `make signoff-run` | SIGNOFF PASS hornshark_fca, 30 passed (lock, frozen, levels and record apply to release runs only), and every own check passed |
| Verdict of the release run | SIGNOFF PASS hornshark_fca, 31 passed (lock, frozen and levels not applicable) |
| Side checks | the scan flush, both four-state runs, the hand-off fault tests and the view comparison passed; the floorplan check on the final database failed on two faults of its own (a hold delay cell on a scan chain, and a scan enable tree 17 buffers deep), was mended in ef01cc0 and then passed on the same database |
| Views | GDS, LEF, six Liberty models (func and shift at slow, typ and fast), SPEF per corner, netlists with and without supplies, and standalone SDCs per mode; the LEF is release 1.3's, pin for pin (`make compare-views`) |
| Committed views | the LEF and the six Liberty models in `handoff/`, which sign-off compares with every rebuild |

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
- Python 3 for the reference model and the clock probe (standard library
  only), and with KLayout's `klayout` module for the planted layouts of the
  antenna check's fault test
- Debian's `rumur` package, for `make model` only

Before the first run, `build/` must be made by hand as a link to an empty
folder on a scratch disk. It is never committed. The flow writes several GB
there, and every result is rebuilt from the committed files, so a run should
start with the folder empty. HOME may be empty, as it was in signoff-14.

| Target | What it runs | Results |
|---|---|---|
| `make ci` | The test command, which `.ci/run` calls at every landing. It runs `signoff lock`, the reference model's self-test, the testbench with mutants and coverage (`signoff run --only lock,design,bench,mutants,coverage`), and beside it the flow through global placement with the constraint and floorplan checks. Then come `signoff run --early` on the placed database, the fault tests of the floorplan check, of the layer RC settings and of the view comparison, the register port's forced runs (`tests/reg_port_force_fault.sh`), which must pass on the RTL and fail on release 1.3's port, the four-state run on the RTL and on two planted faults, a lost stop reset and `scan_out` tied high (`tests/xcheck_fault.sh`), and the strict antenna check on three planted layouts (`tests/antenna_gds_fault.sh`). It takes about 5 minutes. | `build/ci`, one log per step |
| `make bench` | the testbench on the RTL | `build/signoff/bench` |
| `make mutants` | the testbench with the mutants | `build/signoff/mutants` |
| `make coverage` | line and branch coverage | `build/signoff/coverage` |
| `make signoff` | The whole flow from a clean build to GDS, the hand-off views (`make handoff`), `signoff run signoff/hornshark_fca.toml --record` and the own checks, the floorplan and scan check on the final database, the scan flush, the four-state runs, the strict antenna check on the GDS (`make antenna-gds`, `scripts/antenna_gds.sh`), the fault tests of the hand-off checks, and the comparison of the built views with release 1.3's (`make compare-views`). Every step runs, and the target fails if any of them failed. Release 1.3 took about 5 h 50 min on 7 threads (signoff-14); release 1.3.1's flow reached the final database after 5 h 30 min on 12 threads, with the hand-off views, the sign-off and the side checks still to run (signoff-16). | `build/signoff/full` for the sign-off report, `build/checks` for the own checks, `build/handoff` for the views |
| `make signoff-part1`, `make signoff-part2` | `make signoff` in two parts: the flow through the routed ECO's first round, then the rest. Both parts must run from one commit with `build/` kept. | as for `make signoff` |
| `make handoff` | the hand-off views from the final database, with the LEF and model checks | `build/handoff`, `build/checks/model` |
| `make handoff-views` | `make handoff`, then a copy of the built LEF and Liberty models into `handoff/` | `handoff/` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | one stage of the flow each (`cts` includes hold repair in shift, `route` global and detailed routing and the routed ECO, `finish` fill and GDS) | `build/flow/results/ihp-sg13g2/hornshark_fca/base`, with reports and logs in `build/flow/reports/...` and `build/flow/logs/...` under the same path |
| `make eco`, `eco-rounds`, `eco-pins`, `eco-last`, `eco-diodes`, `eco-close`, `eco-close2` | the routed ECO from the detailed route, or resumed from its second round, its pins session, its named buffer sizes, its antenna diodes at the SRAMs, or the first or second closing round after the diodes | as for the stages |
| `make antenna-gds` | the strict antenna check on the final GDS alone: a copy of the kit's KLayout antenna deck, written at run time, that counts the metal inside the macros and each driver and diode only from the metal that joins it, against the limit of 200 | `build/checks/antenna_gds` |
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

The results are those of release 1.3.1 (signoff-15), read by `signoff
run` or by the own checks on sign-off's extraction of the final database,
except the setup figures after placement, global route and detailed route,
which are the flow's own (runs/signoff-15.rst). Release 1.3's figures are
in the [release log](runs/release-log.rst).

| Target | Specification | Release 1.3.1 (signoff-15) |
|---|---|---|
| Outline | 2,000 um box, north-east quarter cut away | 2,000 um, die area 4,000,000 um2 |
| Setup, slow corner, func, after placement | WNS >= -0.42 ns (5% of the period) | -0.095 ns, TNS -0.3 ns |
| Setup, every mode and corner, routed | >= 0 | passes; func slow +0.108 ns, shift slow +16.409 ns; global route -1.022 ns, detailed route -0.525 ns before the routed ECO |
| Hold, every mode and corner, routed | >= 0 | passes, worst +0.052 ns (func and shift, fast) |
| Scan capture (own check) | setup and hold >= 0, test_mode high, scan_en low | passes; hold +0.052 ns at fast, setup +16.409 ns at slow |
| Global route overflow | none before detailed routing | 0 |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC and LVS pass |
| Antennas | ratio <= 200 | Missed on the GDS. The `signoff` command's check passes, but it reads each SRAM pin's gate area from the LEF and not the metal inside the macro. Counted with that metal, and with each driver and diode counted only from the metal that joins it (`make antenna-gds`), one net is over: `u_drain.u_sram_hi.u_macro/B_ADDR[7]` (net19333), 258 on Metal3. This figure is from a strict reading of the final GDS of a clean build of e1bec2f, which is not one of the project's runs; the check has not run on release 1.3.1's GDS in the project |
| Slew, capacitance, fanout | Liberty and SDC limits | pass at every corner; worst slew at slow 0.534 ns against 0.5952 (`g_bank[6]` A_REN); worst capacitance 291 fF against 300 at slow |
| Clock-pin slew at typical | <= 150 ps | 144.57 ps, at `u_port_west.mask_q[57]` |
| Clock-path slew, every tree pin | <= 0.23 ns (derived from 150 ps at typical) | 0.192 ns at slow (0.146 typical, 0.126 fast), at `clkbuf_0_clk_cap/A` |
| Uncertainty | setup 3% of period, hold 50 ps | in both SDCs |
| Skew | 0.6 ns per domain and clk_cap to clk_drn | clk_cap 0.517 ns, clk_drn 0.386 ns, crossing 0.375 ns (0.381 in shift) at slow |
| Insertion delay, clk_cap and clk_drn | <= 3.0 ns with SRAM clock pins | clk_cap 1.999 ns, clk_drn 2.174 ns (2.237 in shift) at slow |
| Hold buffers | < 8% of standard-cell area | 1.18% needed by the hold checks of some mode and corner |
| Utilization of the free area | 52% | 51.37% |
| Signal layers | Metal1 to Metal5 | set in the flow, held by the CI check |
| Static IR drop | <= 3% per rail | 0.217% (VDD), 0.340% (VSS) |
| Power | | 43.63 mW at typical on the bench workload |
| Drain throughput | >= 995 permille | 1000 |
| Size | about 31,000 cells planned | 38,976 logic cells, 42,323 cells after synthesis; the plan's size was corrected to the depth-2 figure in release 1.3 (place-6, synth-depth) |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 in control logic |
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

Two entries stand in `signoff/pending`, both own checks. The strict
antenna check on the GDS fails on release 1.3.1 (Targets and results,
Antennas), so the block is not signed off. The other is a figure, the
macro clock lead. In release 1.3.1 (signoff-15's clock probe on the extraction of the
last ECO session) the SRAM clk_cap pins lead the clk_cap register mean by
0.179 to 0.264 ns at slow. Banks 2, 6 and 7 and the drain hi macro
(0.179 to 0.186 ns) lie under the plan's 0.2 to 0.4 ns, which costs no
skew, and routed hold is met with them.

Two figures of release 1.3.1 pass with thin margins: the clock-pin slew at
typical is 144.57 ps against 150 ps (`u_port_west.mask_q[57]`), and the
worst capacitance at slow is 291 fF against 300 fF
(`g_ingress[15].u_ingress.g_entry[1].record[11]`). The two own figures
that were thin in release 1.3 have room now: clk_cap skew 0.517 ns and
clock-path slew 0.192 ns at slow. Flat timing across levels does not
apply, because the block is one level.

The routed ECO ends with a session of named buffer sizes (`make
eco-last`, `ECO_SIZES` in `flow/flow.mk`), read from release 1.3.1's
extracted paths after the repair rounds' estimates had twice missed the
extraction (runs/signoff-15.rst). The names belong to this layout: a new
synthesis or placement makes new ones, and the session then stops at the
first name that is missing or of another size, so that list has to be
made again from that layout's paths.

Release 1.3.1 misses the kit's antenna rules as its GDS reads them
(Targets and results, Antennas). The flow now ends the routed ECO with
three parts of its own. The diodes session (`make eco-diodes`,
`flow/eco.tcl` step "diodes") puts a `sg13g2_antennanp` beside each SRAM
input that no tie cell drives and beside each gate that an SRAM output
drives, unless the net already has a diode within 20 um of the pin, and
routes the touched nets again with its antenna loop. Two closing rounds
in func and a shift session (`make eco-close`, `make eco-close2`) then
repair slew, capacitance, setup and hold, each running only the steps
whose limits its input misses. Last, the diodes step runs again for any
net that the repair made. In trial antenna-1, on release 1.3.1's
detailed route, the diodes session added 1,296 diodes, and the strict
check marked no gate on the trial's GDS against 71 nets (2 at SRAM pins)
on the same route finished without it; setup at slow fell from -0.525 to
-0.575 ns and the slew and capacitance misses rose from 29 to 36
(runs/antenna-1.rst). On that database, which has not had the routed
ECO's rounds or named sizes, one closing round left -0.033 ns and one
miss (runs/close-1.rst), and the second left -0.074 ns and none, on a
crossbar path that the named sizes take in release 1.3.1. After the
diodes session that follows them (14 diodes), setup read -0.043 ns, and
the strict check marked no gate on the trial's GDS (runs/close-2.rst). No full build of the flow with these
sessions has ended, so no layout of the current flow has been checked
or signed off, and its timing and utilization are not known. The added
area would put release 1.3.1 at about 51.80% of the free area against
52%, an estimate from antenna-1.

The routed ECO's first round names its electrical report after the clock
steps `5_2_2_eco_func_clock_steps_electrical.rpt` from release 1.3.1 on
(release 1.3's name had a space in it).
