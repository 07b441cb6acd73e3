signoff-10: make signoff with clock nets on TopMetal1 and the macro delays (stopped)
===================================================================================

**Stopped and not adopted.** The specification keeps signals on Metal1 to
Metal5, and clock nets are signal nets: sign-off's ``routing/top_layer``
check counts every net above Metal5 (it read "0 nets above Metal5" on
trial clk-12). Clock wires on TopMetal1 therefore miss a target that is not
to be relaxed. The run was stopped during its third ECO round, and b824a37
takes the clock nets back to Metal4 and Metal5. What it showed stands as a
measurement of the cause: with the nets between the east channels off the
detour round the bank pairs, every own clock check passed.

signoff-10 is one ``make signoff`` in a clean clone, outside the project's
folder, on 7 threads with an empty ``HOME``. It started on 441f786 at
23:39 UTC. Three faults stopped it on the way, each fixed in a commit
whose changes lie only in stages that the run had not reached yet. The
clone was moved forward to each such commit (``git merge --ff-only``)
before the stage that reads the change, and then resumed:

==========  ==================================================================  ======================================
Commit      Change                                                              Clone moved to it
==========  ==================================================================  ======================================
9c5e1e0     the ECO takes its parasitics again after the clock steps            during placement
e8118c0     that re-estimate is from placement (EST-0104, trial clk-12)        during global route
7dcae24     ``DETAILED_ROUTE_ARGS`` with the router's layer options            after the detailed route stopped
0cdcc39     the router's range set in ``flow/detail_route_setup.tcl``           after 7dcae24's stopped (DRT-0509)
f168c69     the taps step skips antenna diodes; ``make eco-pins``               as ``make eco`` ended
==========  ==================================================================  ======================================

The first two change ``flow/eco.tcl`` alone, which the flow first reads at
the routed ECO. 7dcae24 also names the clock layers' top in
``flow/route_setup.tcl`` by a variable (``CLOCK_TOP_LAYER``, TopMetal1)
where 441f786, which the global route ran, wrote TopMetal1.

- The detailed route of 441f786 stopped at its first clock guide on
  TopMetal1 (``DRT-0155 Guide in net g_ingress[5].u_ingress.entry_write[1]
  uses layer TopMetal1 (12) that is outside the allowed routing range
  [Metal2 (4), Metal5 (10)]``), because the router takes the block's
  signal range. Its own layer options are obsolete in this OpenROAD
  (``DRT-0509 -bottom_routing_layer is deprecated``), so 0cdcc39 sets the
  signal range up to TopMetal1 just before detailed routing; the guides
  keep signal nets on Metal2 to Metal5. The detailed route then ran from the
  run's own global route (``do-5_2_route``), followed by ``make eco``.
- f168c69 changes two things that ``make eco`` of 0cdcc39 had run without
  effect here: the taps step found no clock net over 0.20 ns of sink slew
  in the second round (the divider's clock pin read 0.191 ns at slow on
  that round's input, with or without its antenna diode counted), and the
  new last session did not exist. The run was stopped as ``make eco``
  ended and resumed with ``make eco-pins`` and ``make signoff`` of
  f168c69, whose ``make eco`` equals what had run up to its last session.

Stages
------

The databases through the tree have the same checksums as those of rel3
(the ``make signoff`` of 9238eda that trial clk-12 started from). Global route took the new
clock layers: 0 overflow, TopMetal1 1.47% used, func setup at slow
-0.709 ns (TNS -35.1), estimated clk_cap skew 0.614 ns, the same figures
as trial clk-10 of runs/clk-1.rst on 4 threads. Detailed route: 1 h 10 min
(4,216 s), 0 violations, 25,296 um of TopMetal1 against 4,090,155 um of
wire in all.

Routed ECO (each round's extraction with the sign-off's parasitics)::

   extracted 5_2_1_drt.odb, hornshark_fca.sdc: setup -0.471 ns (TNS -3.9), hold 0.056 ns (TNS 0.00), 20 slew and capacitance violations
   eco clock: output6922 (sg13g2_buf_1) drives a port at 0.256 ns, now sg13g2_buf_8
   eco leads: 12 macro clock buffers moved to other taps or delay buffers added
   extracted 5_2_2_eco_func.odb, hornshark_fca.sdc: setup -0.282 ns (TNS -0.8), hold 0.056 ns (TNS 0.00), 1 slew and capacitance violations
   eco taps: 0 clock buffers moved
   extracted 5_2_3_eco_func2.odb, hornshark_fca.sdc: setup 0.049 ns (TNS 0.0), hold 0.056 ns (TNS 0.00), 1 slew and capacitance violations

The macro pins led the register mean by 0.288 to 0.465 ns on the detailed
route; the leads step put one buffer before banks 0 to 5 and the drain
FIFO's two halves and two before banks 6 and 7, for 0.202 to 0.240 ns
estimated. The one miss left after the second round is the drain FIFO's
``B_DOUT[25]`` over its capacitance limit (three loads 130 um away).

Own checks on the second round's database (``scripts/signoff_own.sh
--only timing`` with that round's extraction), all passing::

   CHECK func.slow.clk_cap.skew_ns PASS 0.441 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.568 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.370 0.6
   CHECK func.slow.clock_slew_ns PASS 0.200 0.23
   CHECK func.typ.clock_slew_ns PASS 0.144 0.23
   CHECK func.slow.clk_cap.insertion_ns PASS 1.900 3.0
   CHECK func.slow.clk_drn.insertion_ns PASS 2.356 3.0
   CHECK func.slow.hold_buffer_pct PASS 1.03 8
   signoff_own: 0 failed, 71 s

The worst clock-path slew is now the clk_cap root buffer's input
(``clkbuf_0_clk_cap/A``, 0.200 ns at slow); the nets between the east
channels, 0.23 to 0.34 ns in clk-7, are off the list.

Result
------

No verdict: the run was stopped at 03:04 UTC in its third ECO round, once
the layer target above had been read. The figures above are from its
second ECO round. f168c69's ``make eco-pins`` never ran here.

What is left for the clock-path slew within Metal1 to Metal5: the same six
nets, each a trunk between the east channels that must go round a bank
pair, need their wire cut where the detour turns (a repeater at the
pair's end) or fewer crossings from the tree builder; the own check stays
open until one of those is built and judged.
