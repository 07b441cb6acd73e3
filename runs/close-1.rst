close-1: closing repair after the SRAM diodes, trial on antenna-1's diodes database
=================================================================================

close-1 runs the closing sessions that follow the diodes (``make
eco-close`` of 1bc5538) on the database that antenna-1's diodes session
wrote on release 1.3.1's detailed route (setup -0.575 ns, TNS -13.7, 36
slew and capacitance misses). It is a trial: that database has not been
through the routed ECO's rounds, so its figures are not release figures.
It ran on 4 threads beside another build on 12.

The closing session
-------------------

With ``ECO_AS_NEEDED=1`` the func session ran the design, setup and hold
steps, since its input missed all three in the session's own reading::

   eco before: setup -0.575 ns (TNS -13.7), hold -0.053 ns (TNS -0.05)
   eco before: 36 slew and capacitance violations
   [INFO RSZ-0038] Inserted 63 buffers in 62 nets.
   eco design: setup -1.923 ns (TNS -71.7), hold -0.053 ns (TNS -0.05)
   eco design: 2 slew and capacitance violations
   [INFO RSZ-0051] Resized 30 instances: 30 up, 0 up match, 0 down, 0 VT
   eco setup: setup 0.101 ns (TNS 0.0), hold -0.053 ns (TNS -0.05)
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco: 100 cells added or resized, 0 removed, 100 cells moved or changed, 199 nets to route

Its antenna loop inserted 15 diodes, then 1, and ended with no net that
``check_antennas`` flags. The session took 2 h 10 min.

========================  ================  ======================
Figure (extracted)        Diodes session    After the closing round
========================  ================  ======================
Setup, func, slow         -0.575 ns         -0.033 ns (TNS -0.0)
Hold, func                +0.034 ns         +0.056 ns
Slew and capacitance      36                1
Shift setup, slow         +16.577 ns        +16.532 ns
Shift hold                +0.041 ns         +0.046 ns
========================  ================  ======================

The one miss left is ``fanout31817/X`` at 0.31 pF against 0.30. That
buffer is one of the named sizes of the routed ECO's last session, which
this database, taken from the detailed route, never had. The shift
session found hold met, ran no step and copied its input.

The diodes session after the repair
-----------------------------------

The diodes step then stopped at once::

   Error: eco.tcl, 1046 invalid command name "NULL"

The first diodes session had named its diodes ``macro_diode_1`` onwards,
the second started from the same number, and ``dbInst_create`` returned
NULL for a name that was taken. The step now takes the next free name
(bbb4252). The step also counted a pin as covered only where a diode lay
within 20 um of it, while the legalization had put some of the first
session's diodes up to 59.5 um from their spots, so the second session
would have added a second diode on those nets. A pin whose net has a
diode from an earlier diodes session now counts as covered.

Result
------

One closing round took the diodes' cost from -0.575 ns and 36 misses to
-0.033 ns and one miss, so the flow now has two closing rounds in func
(``make eco-close``, ``make eco-close2``) before the shift session and
the diodes session after them. No final database or GDS came from this
trial, and the strict antenna check did not run on it.
