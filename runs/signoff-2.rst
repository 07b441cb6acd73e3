signoff-2: make signoff from a clean clone, routed to GDS
==========================================================

``make signoff`` on a fresh clone of 63fe16c with ``build/`` empty, 8
threads, ``HOME`` empty. Synthesis, floorplan, placement, the tree, global
and detailed routing with its two antenna rounds, and fill ran from
63fe16c. The stock final report then stopped with ODB-1111 (it cannot
delete the notch's system-reserved obstructions); b9dcfce adds a hook that
keeps them, the clone was brought to it with ``git pull``, and ``make
signoff`` restarted from the filled database, whose inputs had not changed.
From there it ran to the end: final report, GDS, the whole ``signoff run``
with ``--record``, the own checks, the scan flush, both four-state runs and
the hand-off views. The target ends in error, as it must while checks fail.

Stage times (seconds, from the flow's log table): placement 189, tree 193
(with the shift hold stage and reports about 10 minutes in all), global
route 229, detailed route 3,002 (first route 1,835 s to 0 violations, then
two antenna rounds), final report 134.

Tree
----

Identical to signoff-1 (same inputs, same thread count)::

   4_cts func slow setup_wns -0.270 setup_tns -5.3 hold_wns 0.046
   clk_cap  5668 sinks  min 1.639  mean 1.806  max 1.996  macros 1.334 to 1.525

Global route
------------

With clock nets on Metal4 and Metal5 (e57b321)::

   Metal2  58.54%  overflow   7
   Metal3  52.50%             2
   Metal4  41.06%            35
   Metal5  29.32%           191
   Total   43.15%           235

   5_1_grt func slow setup_wns -1.910 setup_tns -51.7 hold_wns -0.442
   5_1_grt func fast setup_wns  3.650               hold_wns -0.437
   clk_cap (slow) min 1.326 mean 1.510 max 2.097, spread 1.008 ns

The worst path at global route runs from ``u_allocator.grant_base_q[0]``
into ``u_crossbar.g_port[4].record_q[52]``; one ``nand2_1`` drives a long
net there (1.617 ns).

Detailed route and antennas
---------------------------

Violations by iteration ended at 0 after 1,835 s. Antenna rounds: 366
violations and 541 diodes, then 18 and 30 diodes, each followed by a
detailed reroute that again ended at 0. The router's own antenna check
still names two nets (``g_ingress[12].u_ingress.entry_write[1]`` and
``g_ingress[14].u_ingress.entry_write[0]``), the same two that sign-off
finds.

Sign-off (``signoff run signoff/hornshark_fca.toml --record``)
--------------------------------------------------------------

Verdict SIGNOFF FAIL. Checks with a real miss (excerpts of
``report.json``)::

   slack       setup/func/slow  -3.9115 ns, 701 of 19136 endpoints, TNS -446.5 ns
               g_bank[0].u_bank.write_count[2] to write_count[8]
               hold/func/slow   -0.1604 ns (4 endpoints, bank 5 A_DIN)
               hold/func/typ    -0.0833 ns (7), hold/func/fast -0.0807 ns (30)
               shift: the same hold figures; setup +15.086 ns at slow
               setup func typ +1.424, fast +3.803 ns
   electrical  slew at slow 306 pins over, worst 7.518 ns (limit 2.507) at
               g_ingress[14].u_ingress.g_entry[0].u_gate.u_cell_clone3/GATE;
               capacitance 84 pins over, worst 592.8 fF (limit 300);
               fanout 16 pins over, worst place21195/X 32 (limit 8);
               fast: 7 SRAM data pins over 0.38 ns (0.671 ns worst);
               shift: clkbuf_0_clk_reg_root/X drives 16
   clocks      clock-pin slew at typical 395.5 ps (limit 150), 13 of 5974 pins
   antenna     2 nets, ratio 317.23 and 254.90 (limit 200)
   crossings   u_clocks.u_reg_reset.stage2 (clk_reg) to scan_out[7], timed
               against clk_cap, has no entry

Checks whose items all passed and which failed only because a pending row
still stood for them: gatesim, equiv, rtl, structure, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, record. Their
figures: drc 0 violations, lvs passed (the kit's SRAMs as black boxes), routing 0 router violations, wire 4,533,456 um and 426,617
vias, IR drop 0.082% (0.984 mV, static, ideal supplies at the TopMetal1
pins), power 43.5 mW at typical on the bench workload (clock 17.3 mW),
parasitics annotated on 100% of pins, placement 55,641 cells and
879,300 um2 of cells. Passed outright: design, bench (drain 1000 per
mille), coverage (100% lines and branches), mutants (90%), size (42,276
cells), sdc, constrained, exceptions, goals, faults.

The run's last check, drc, ended 1,543 s after it started.

Own checks on ``6_final.odb`` (extracted SPEF, one for every corner)::

   CHECK func.slow.clk_cap.insertion_ns PASS 2.170 3.0
   CHECK func.slow.clk_drn.insertion_ns PASS 2.351 3.0
   CHECK func.slow.clk_cap.skew_ns FAIL 0.891 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.398 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.422 0.6
   CHECK func.slow.clock_slew_ns PASS 0.425 none
   CHECK func.slow.hold_buffer_pct PASS 2.36 8
   CHECK func.fast.clk_cap.skew_ns PASS 0.542 0.6
   CHECK shift.slow.clk_cap.skew_ns FAIL 0.891 0.6
   NOTE layout 55641 cells, 879300 um2 of cells, 1591223 um2 free of 2822700 um2 inside the L, halo 10.0 um
   NOTE layout box side 1940.0 um, 1974.0 um at 52%
   CHECK layout.utilization_pct FAIL 55.26 52
   CHECK layout.notch_objects PASS 0 0
   SCAN FLUSH PASS   (chains 0 to 6 of 810 registers, chain 3 of 809, chain 7 of 303)
   XCHECK PASS       (RTL, and the final netlist)
   HANDOFF PASS

The own clock check notes 17 antenna diodes on clock nets as data pins
that the clock reaches.

Box side for 52%
----------------

At a box side of 1,974 um the macro placement of ``flow/macros.tcl`` still
fits: the east arm's two channels are 96.1 um (at least 40), the north
stack of 735.1 um fits in 927 um, the north banks end 182.5 um above the
inner corner, and the FIFO row ends at 1,591 um of 1,954.

.. image:: signoff-2-route.png

What it called for
------------------

The electrical misses and the -3.9 ns path come from nets that no repair
saw after the tree: the gate clones of ``clock_sinks.tcl`` share their
enable and scan enable nets. The tree step now runs ``repair_design``,
splits the three tree buffers over eight loads, repairs hold with 0.1 ns of
margin, and the SDC times ``scan_out[7]`` against clk_reg (a80f7d5, run
signoff-3).

A timing ECO on the routed database (extraction, repair, incremental global
and detailed route) was tried on the same routed design in a side run and
not kept: the detailed router cannot read back its own wires at the
off-grid macro and port pins (DRT-1010 on 63 nets), and with those nets
rerouted too, its first iteration passed 720,000 violations and was stopped.
