eco-1: the routed ECO stage, tried on the signoff-3 database
=============================================================

``flow/eco.tcl`` repairs a routed database in one mode and routes only what
changed; ``make eco`` runs it for func and then shift, between detailed
routing and fill, with an extraction (``flow/extract.tcl``) before each
session and after the last. These trials ran the stage on the routed
database of signoff-3 (``5_2_route.odb``, before fill) in a scratch folder,
on 4 threads, with the flow settings of d9d7c2e to 6a6be6c. They decided the
stage's shape; the numbers are not those of the 2,000 um design.

Reading the routed wires back
-----------------------------

The first session extracted the database with OpenRCX and then repaired and
routed in the same session. The detailed router stopped reading on wires at
pins beside the FIFO macros and at ports::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(200.285, 240.98) end=(200.16, 241.5), layer Metal3 on net net22637
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(102.24, 1939.56) end=(102.72, 1939.14), layer Metal3 on net scan_out[3]

The same database read straight into ``detailed_route``, without
extraction, gave no DRT-1010 and 0 violations after one iteration (3 minutes
of routing after pin access). Extraction reorders each net's wire in the
database, and the router cannot read some of the reordered paths. The
stage therefore extracts in a session of its own, writes the SPEF, and the
ECO session reads it. The same lines had stopped the routed ECO tried in
the first full pass; placing the macros so that their pins lie on the
tracks (route-4) removed the router's pin-access warnings (DRT-0418), but
not this.

Repair on extracted parasitics
------------------------------

A net that a repair creates has no extracted parasitics, and the resizer
takes it as ideal. With ``repair_design`` and buffering setup repair in the
session, func setup went from -1.684 to -11.03 ns: the scan enable tree,
bounded at 8.333 ns to the clock gates' SCE pins, had been rebuilt with
single-strength buffers driving up to 0.53 pF::

   5    0.524    3.301    2.224    2.623 ^ fanout31036/X (sg13g2_buf_1)
   8    0.534    3.378    2.936    5.559 ^ fanout31035/X (sg13g2_buf_1)

A second ``repair_design`` on placement estimates after the first left
-8.213 ns. Two other tries stopped: dont-touch on the clock-tree drivers
stopped repair on a clock gate's enable net (RSZ-3006), and
``estimate_parasitics -global_routing`` needs a global route run in the same
session (EST-0005). The stage now repairs setup by sizing and pin swaps
alone and hold with buffers, which drive short nets beside their loads.
Clock nets are dont-touch, because a net that carries a clock in one mode
is data in the other.

Result of the kept stage (func session)
---------------------------------------

The session resized 95 cells, swapped pins on 36, inserted 22 hold buffers
and routed 736 nets again. Detailed routing ended at 0 violations, one
antenna round cleared 15 nets, and the extraction after it read:

=================================  ==================  ===============  ======================
Database                           Setup WNS / TNS     Hold WNS         Slew and cap. misses
=================================  ==================  ===============  ======================
signoff-3 routed, before the ECO   -1.684 / -123.7     -0.125           64
after the ECO (func)               -0.286 / -3.5       +0.031           62
=================================  ==================  ===============  ======================

Both rows are the stage's own OpenRCX extraction at the slow and fast
corners in the func mode, not sign-off's (which read -2.585 ns on the final
database of signoff-3). Slew and capacitance misses are left to the repair
at global route, which the ECO cannot repeat without parasitics for new
nets. The shift session was tried only in its earlier form.
