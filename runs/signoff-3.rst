signoff-3: the tree step's repairs, routed to GDS and signed off whole
======================================================================

signoff-2 showed electrical misses and a -3.9 ns path on nets that no
repair saw after the tree, three tree buffers over the fanout limit, routed
hold 0.08 to 0.16 ns under the tree's, and ``scan_out[7]`` timed against the
wrong clock. a80f7d5 changes the tree step (``repair_design`` after the tree,
over-fanout tree buffers cloned, hold margin 0.1 ns) and the SDC
(``scan_out[7]`` against clk_reg).

This run is a fresh clone of a80f7d5 whose ``build/`` started as a copy of
signoff-2's, with every result from the tree on deleted. Synthesis,
floorplan and placement are therefore signoff-2's, from 63fe16c; their
inputs differ from a80f7d5 only in the SDC line for ``scan_out[7]``, which
placement's repair reads. ``make signoff`` then ran the tree, global and
detailed routing, fill, the final report, GDS, the whole ``signoff run``
with ``--record``, the own checks, the scan flush, both four-state runs and
the hand-off views, on 8 threads with ``HOME`` empty.

Stage times (seconds): tree 264 (then the shift hold stage and reports),
global route 234, detailed route 3,313 (first route 1,976 s to 0
violations, then two antenna rounds), final report 121.

Tree
----

``repair_design`` found 42 slew, 13 fanout and 9 capacitance misses and
inserted 81 buffers; one tree buffer was over eight loads (the clk_reg root,
16, split in two). Hold repair inserted 1,692 buffers in func and 77 in
shift::

   4_cts func slow  setup_wns -0.357 setup_tns -9.4 hold_wns 0.150
   4_cts func fast  setup_wns  3.539                hold_wns 0.063
   4_cts shift fast                                 hold_wns 0.100
   clk_cap  5668 sinks  min 1.639  mean 1.806  max 1.996  macros 1.334 to 1.525
   hold_cells 1769 hold_area_um2 28887 cell_area_um2 885630 hold_pct 3.26

Global route
------------

::

   Metal2  57.60%  overflow  14
   Metal3  52.69%             3
   Metal4  42.82%            29
   Metal5  30.21%           236
   Total   43.75%           282

   5_1_grt func slow setup_wns -1.711 setup_tns -66.1 hold_wns -0.153
   5_1_grt func fast setup_wns  3.639               hold_wns -0.342

.. image:: signoff-3-congestion.png

Detailed route and antennas
---------------------------

0 violations after 1,976 s. Antenna rounds: 384 violations and 637
diodes, then 14 and 20 diodes, each followed by a detailed reroute to 0
violations. Two nets stay over the ratio.

Sign-off
--------

``signoff run signoff/hornshark_fca.toml --record`` inside ``make
signoff``, with the open items of signoff-2 still listed. Verdict SIGNOFF
FAIL. Checks with a real miss (excerpts of ``report.json``)::

   slack       setup/func/slow  -2.5853 ns, 567 of 19159 endpoints, TNS -326.9 ns
               g_bank[0].u_bank.write_valid to read_count[8]
               hold/func/fast   -0.1092 ns (20 endpoints; bank 2 A_ADDR[1])
               hold/func/typ    -0.0583 ns (5); hold at slow passes
               shift: the same hold figures
   electrical  slew at slow 66 pins over, worst bank 5 A_WEN 2.102 ns (limit
               0.5952) and g_bank[0].u_bank._226_/B 3.787 ns (limit 2.507);
               capacitance at slow 54 pins over, worst 419.7 fF (limit 300);
               fast: 3 slew and 6 capacitance pins over; no fanout miss
   clocks      clock-pin slew at typical 355.46 ps (limit 150), 14 of 5974 pins,
               worst u_port_west.vector_q[21]/CLK
   antenna     2 nets: u_crossbar.g_port[4].entry[53] 207.98,
               net29201 244.04 (limit 200), both on Metal4

The crossing of signoff-2 is gone: crossings passes on all its items.
Every other check that failed did so only on a pending row left from
signoff-2. Figures: drc 0 violations, lvs passes (SRAMs as black boxes),
router violations 0, wire 4,590,023 um and 429,664 vias, static IR drop
0.074% (0.885 mV), power 43.7 mW at typical on the bench workload, 56,298
cells and 889,207 um2 of cells. The record is in ``runs/signoff.csv``.

The worst setup path runs through bank 0's counter gates (``_171_``,
``_172_``, ``_231_``), each of which drives 197 to 253 fF of routed wire with
slews up to 3.4 ns. Those nets were within the limits with placement
parasitics, when ``repair_design`` last ran; the router took them longer
round the congestion. The flow repairs nothing at global route
(``SKIP_INCREMENTAL_REPAIR``), so nothing saw them again. That is the next
step: electrical repair at global route (it needs the reroute to take
``-allow_congestion``, which ``flow/grt_congestion.tcl`` now gives every
call).

Own checks on ``6_final.odb`` (extracted SPEF, one for every corner)::

   CHECK func.slow.clk_cap.insertion_ns PASS 2.233 3.0
   CHECK func.slow.clk_drn.insertion_ns PASS 2.415 3.0
   CHECK func.slow.clk_cap.skew_ns FAIL 0.894 0.6
   CHECK func.slow.clk_drn.skew_ns PASS 0.384 0.6
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.441 0.6
   CHECK func.slow.clock_slew_ns PASS 0.381 none
   CHECK func.slow.hold_buffer_pct PASS 3.25 8
   CHECK func.fast.clk_cap.skew_ns PASS 0.493 0.6
   CHECK shift.slow.clk_cap.skew_ns FAIL 0.894 0.6
   NOTE layout 56298 cells, 889207 um2 of cells, 1591223 um2 free of 2822700 um2 inside the L, halo 10.0 um
   NOTE layout box side 1940.0 um, 1980.4 um at 52%
   CHECK layout.utilization_pct FAIL 55.88 52
   CHECK layout.notch_objects PASS 0 0
   SCAN FLUSH PASS   (chains 0 to 6 of 810 registers, chain 3 of 809, chain 7 of 303)
   XCHECK PASS       (RTL, and the final netlist)
   HANDOFF PASS

Box side for 52%
----------------

At 1,980.4 um the macro placement of ``flow/macros.tcl`` still fits: the
east arm's two channels are 97.7 um (at least 40), the north stack of
735.1 um fits in 930.2 um, the north banks end 195.7 um above the inner
corner, and the FIFO row ends at 1,591 um of 1,960.4.

.. image:: signoff-3-route.png

Sign-off with signoff-3's open items
------------------------------------

``signoff/pending`` was then written from this run's misses (57cee28), the
clone brought to it with ``git pull``, and ``signoff run
signoff/hornshark_fca.toml --record`` run again, whole, on the same final
database; ``runs/signoff.csv`` is its record::

   SIGNOFF OPEN hornshark_fca (not signed off): 25 passed; open: antenna,
   slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record

lock is not applicable because the clone has no specification lock beside
it; CI compares the lock at every landing.
