close-2: second closing round and the diodes session after it, trial on close-1's database
=========================================================================================

close-2 runs ``make eco-close2`` of bbb4252 (the second closing round in
func, the shift session and the diodes session after them) on close-1's
first closing round, then ``make finish`` and the strict antenna check. It
ran on 4 threads beside another build on 12. Like close-1, it starts
from release 1.3.1's detailed route with the diodes and has not been
through the routed ECO's rounds or named sizes, so its figures are not
release figures.

Second closing round
--------------------

The round ran the design and setup steps (hold was met)::

   eco before: setup -0.033 ns (TNS -0.0), hold 0.039 ns (TNS 0.00)
   eco before: 1 slew and capacitance violations
   [INFO RSZ-0038] Inserted 6 buffers in 12 nets.
   eco design: setup -0.435 ns (TNS -1.8), hold 0.039 ns (TNS 0.00)
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   eco setup: setup 0.141 ns (TNS 0.0), hold 0.039 ns (TNS 0.00)
   eco: step hold not needed
   eco: 10 cells added or resized, 0 removed, 10 cells moved or changed, 26 nets to route

Its antenna loop inserted 5 diodes on 2 nets and ended clean. The shift
session found its input met and copied it. The worst paths at slow in
func, read on each extraction (``report_checks`` with the extracted
parasitics):

==============================================  ===============  ===============
Endpoint                                        First round      Second round
==============================================  ===============  ===============
``u_drain.u_sram_hi.u_macro/B_MEN`` (clk_drn)   -0.033 ns        met
``u_crossbar.g_port[3].record_q[62]``           +0.019 ns        -0.074 ns
``u_crossbar.g_port[3].record_q[20]``           +0.065 ns        -0.027 ns
Slew and capacitance misses                     1                0
Shift setup, slow                               +16.532 ns       +16.535 ns
==============================================  ===============  ===============

The round estimated +0.141 ns and its extraction read -0.074 ns. The
-0.033 ns path runs from ``u_drain.write_pointer[2]`` through seven hold
delay cells into the drain macro's B_MEN. The new worst path runs from
``u_allocator.grant_base_q[0]`` through ``u_crossbar._17185_``
(sg13g2_nand3_1, 0.138 pF at 1.86 ns of slew) and ``place16844``
(sg13g2_buf_2, 0.349 pF), which are among the paths that the routed
ECO's named sizes take in release 1.3.1 (``place16844`` to
sg13g2_buf_4). The trial's database never had those sizes, so neither
miss tells what the closing rounds leave on the last ECO session's
database.

Diodes session after the repair
-------------------------------

With the taken names and the earlier session's diodes handled (bbb4252)
the session ran::

   eco diodes: 1298 pins, 14 diodes added, 1284 pins with a diode within 20 um or on a net with an earlier session's diode, 2160 tied inputs left alone
   eco: 14 cells added or resized, 0 removed, 14 cells moved or changed, 14 nets to route

Its antenna loop found no net, and the extractions read::

   extracted 5_2_13_eco_diodes.odb, hornshark_fca.sdc: setup -0.043 ns (TNS -0.0), hold 0.055 ns (TNS 0.00), 0 slew and capacitance violations
   extracted 5_2_13_eco_diodes.odb, hornshark_fca_shift.sdc: setup 16.531 ns (TNS 0.0), hold 0.046 ns (TNS 0.00), 0 slew and capacitance violations

The whole ``make eco-close2`` took 2 h 20 min on 4 threads, most of it
in the detailed route of the second round's 26 nets.

Finish and the strict antenna check
-----------------------------------

``make finish`` wrote the GDS in 3 minutes, and
``scripts/antenna_gds.sh`` read it on 4 threads::

   antenna: deck ran in 988 s on 4 threads
   antenna: 0 gates marked by the strict antenna rules
   ANTENNA PASS

The routed layout of the trial is ``runs/close-2-route.png``. The final
database's cell report counts 1,680 antenna cells
(9,144.58 um2): the SRAM diodes of both diodes sessions and those of the
antenna loops.

Result
------

On this trial the diodes, the closing repair and the diodes session
after it leave the GDS clean under the strict reading, with no slew or
capacitance miss and hold met in both modes, and setup at slow in func
at -0.043 ns on the crossbar path above. The ``signoff`` command did not
run on this database, which is not a release candidate.
