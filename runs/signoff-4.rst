signoff-4: make signoff on the 2,000 um outline, with repair at global route and the routed ECO
===============================================================================================

``make signoff`` ran in a clean clone of d9d7c2e on 7 threads, with an
empty ``HOME``. Synthesis, placement, the tree and global route reproduced
trial route-4e exactly. While detailed routing ran, the clone was brought
forward with ``git pull`` to 6a6be6c, whose commits change only the routed
ECO (``flow/eco.tcl`` and the ``eco`` target), which the run had not reached.
The ECO's shift session then changed nothing, and ending its incremental
global route dropped the detailed wires of one net
(``g_bank[4].u_bank.write_record[63]``); sign-off's parasitics check found
it unrouted and the run was stopped in sign-off. 1d58f1a makes such a
session copy its input. The clone was pulled to it, the shift session and
its extractions ran again on the func session's database, and ``make
signoff`` restarted from there: fill, final report, GDS, hand-off views, the
whole ``signoff run --record``, the own checks, the scan flush, both
four-state runs and the hand-off fault tests.

Stage times (from the flow's logs): synthesis 59 s, global placement 162 s,
tree 238 s, global route with repair and antenna repair 288 s, detailed
route 2 h 28 min (first route to 0 violations, then two antenna rounds, the
first of which held at 2 violations for 20 iterations before it cleared),
final report 136 s.

Global route and repair
-----------------------

::

   Total          1701563        572946           33.67%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 4 buffers in 8 nets.
   [INFO RSZ-0040] Inserted 53 buffers.
   [INFO RSZ-0051] Resized 55 instances: 55 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 258 hold buffers.
   [INFO GRT-0015] Inserted 255 diodes.

Routed ECO
----------

The stage's own extraction (OpenRCX, slow and fast corners) before and after
the ECO::

   extracted 5_2_1_drt.odb, hornshark_fca.sdc: setup -1.086 ns (TNS -12.6), hold 0.042 ns (TNS 0.00), 18 slew and capacitance violations
   extracted 5_2_3_eco_shift.odb, hornshark_fca.sdc: setup -0.315 ns (TNS -0.7), hold 0.053 ns (TNS 0.00), 18 slew and capacitance violations
   extracted 5_2_3_eco_shift.odb, hornshark_fca_shift.sdc: setup 16.520 ns (TNS 0.0), hold 0.053 ns (TNS 0.00), 13 slew and capacitance violations

The func session resized 10 cells, swapped pins on 2 and routed 20 nets
again; the shift session found nothing to change. The worst routed path
before the ECO ran from ``u_allocator.grant_base_q[0]`` through a
``nand3_1`` in the crossbar that drove 168 fF at a slew of 2.26 ns, into
``u_crossbar.g_port[3].record_q[63]``, with its capture clock 0.18 ns
earlier than its launch clock.

Sign-off
--------

``signoff run --record`` on the final database, with the pending list of
signoff-3 (excerpts)::

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 38 pins over; worst g_ingress[1].u_ingress.g_entry[1].u_gate.u_cell_clone1/GATE 2.756 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 25 pins over; worst fanout28581/X 414.9 fF (at most 300)
   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.91988 ns (at least 0), u_allocator.grant_base_q[0]$_DFF_PN0_/Q to u_crossbar.g_port[3].record_q[63]$_DFF_P_/D; 171 of 19137 endpoints miss, by 43 ns in all
   OPEN  clocks       17 of 19 items passed
         fail slew/func/typ_1p20V_25C: 158.56 ps (at most 150), u_clocks.drn_divider$_DFF_P_/CLK; 1 of 5974 pins over
   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row hornshark_fca:antenna: remove the row
   SIGNOFF FAIL hornshark_fca (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical

Every check ran. The FAIL comes only from the antenna row of the old pending
list, since antennas now pass; DRC (0), LVS, routing, grid, IR drop
(0.249%, 2.99 mV), power (43.0 mW), function, equivalence and crossings
pass, and hold passes in both modes at every corner. The ``lock`` check had
nothing to compare in the clone, which lies outside the project's folder;
CI compares it.

Own checks
----------

::

   CHECK func.slow.clk_cap.skew_ns FAIL 0.789 0.6
   CHECK func.slow.clk_drn.skew_ns FAIL 0.624 0.6
   CHECK func.slow.clock_slew_ns FAIL 0.408 0.23
   CHECK func.typ.clock_slew_ns FAIL 0.348 0.23
   CHECK func.fast.clock_slew_ns FAIL 0.305 0.23
   CHECK func.slow.clk_cap.insertion_ns PASS 2.015 3.0
   CHECK func.slow.clk_drn.insertion_ns PASS 2.584 3.0
   CHECK func.slow.clk_cap_clk_drn.skew_ns PASS 0.562 0.6
   CHECK layout.utilization_pct PASS 50.74 52
   CHECK layout.notch_objects PASS 0 0

The shift mode gives the same failures. The scan flush, both four-state
runs, the LEF and model checks and their fault tests pass.

Hold-buffer report (``build/checks/signoff_own/hold_buffers.rpt``)::

   mode     corner  buffers   area_um2  share_%
   func     slow         11      179.6     0.02
   func     typ          29      473.6     0.05
   func     fast         51      832.8     0.09
   shift    slow         11      179.6     0.02
   shift    typ          18      293.9     0.03
   shift    fast         37      604.2     0.07
   union                 68     1110.4     0.12
   inserted            2479    40481.1     4.51
   CHECK hold_buffers.union_pct PASS 0.12 8

A buffer counts in a row where its worst hold slack, less its own delay, is
negative there, with the other buffers in place, so each row is the least
that hold needs. The flow inserted 4.51% of the standard-cell area.

Before and after
----------------

==============================  ===================================  ===================================
Figure                          signoff-3 (1,940 um box)             signoff-4 (2,000 um box)
==============================  ===================================  ===================================
Global route overflow           282 edges                            0
Setup func slow (sign-off)      -2.585 ns, 567 endpoints, TNS -327   -0.920 ns, 171 endpoints, TNS -43
Hold (sign-off)                 fast -0.109 ns, typ -0.058 ns        passes everywhere
Slew / capacitance at slow      66 / 54 pins                         38 / 25 pins
Clock-pin slew at typical       355.5 ps at 14 pins                  158.6 ps at 1 pin
Antennas                        2 nets over                          none
clk_cap skew at slow (own)      0.894 ns                             0.789 ns
Utilization of the free L       55.88%                               50.74%
Standard-cell area              889,207 um2                          897,312 um2
Wire length                     4,590,023 um                         4,150,474 um
==============================  ===================================  ===================================

What stays open: setup in the allocator-to-crossbar paths, which the ECO
cannot buffer; the ingress clock gates' enable nets, which share one driver
across the gate clones; the clk_drn divider's clock pin slew; clk_cap and
clk_drn skew at slow, whose targets at the tree rest on the platform's
placement estimate for clock wires (route-4f tried the routed layers and
lost the clean global route).

Sign-off again with the new pending list and views
--------------------------------------------------

With the pending list rewritten from this run and the hand-off views
committed (0458689), ``signoff run --record`` ran whole once more on the same
build::

   PASS  rebuilt      7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN hornshark_fca (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: lock, frozen, levels, record

runs/signoff.csv comes from this run. The figures of the open items are
those above.
