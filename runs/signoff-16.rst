signoff-16: one make signoff of release 1.3.1 from a clean checkout (stopped)
==============================================================================

signoff-16 is one ``make signoff`` of commit 10c2735 (release 1.3.1,
whose flow is ef01cc0's) from synthesis, in a clean clone with
``build/`` a link to an empty folder, on 12 threads
(``FLOW_THREADS=12``), with an empty ``HOME``, started at 20:33 UTC. It
was stopped at 02:24 UTC, at the end of the working session, after the
hand-off views and their LEF and model checks, the floorplan check on
the final database, the scan flush, both four-state runs and the hand-off
fault tests had passed, and while ``signoff run --record`` was still
running (27 of its checks had passed, among them rebuilt, slack,
electrical, routing, lvs and ir; drc and the rest had not ended) and the
own scripts had not started. The view comparison's verdict
was not read. No check failed up to then; the run gives
no verdict, and release 1.3.1 stays not signed off.

Repeatability
-------------

Every stage database that the run wrote was compared by checksum (first
12 hex digits of the MD5) with signoff-15's, which was built stage by
stage with the same code at the same thread count. The time is when the
run wrote the database (UTC)::

   1_synth.odb          4403a60417f0  20:34  same
   2_floorplan.odb      8dbfe89bd16c  20:34  same
   3_place.odb          a86a234fc061  20:37  same
   4_cts.odb            b6a7024cd216  20:41  same
   5_1_grt.odb          7781cbaba023  20:51  differs (signoff-15: 264a3cc54075)
   5_2_1_drt.odb        981111c05c86  22:01  same
   5_2_1_eco_clock.odb  155e6fb183b9  23:08  same
   5_2_2_eco_func.odb   1a81db4e6139  00:30  same
   5_2_3_eco_func2.odb  cae7d82b1188  01:02  same
   5_2_4_eco_func3.odb  b57b083d0d1d  01:25  same
   5_2_5_eco_func4.odb  c88886756620  01:41  same
   5_2_6_eco_shift.odb  4cc9325515e4  01:50  same
   5_2_7_eco_pins.odb   4cc9325515e4  01:50  same
   5_2_8_eco_last.odb   411dda124c0d  02:02  same
   5_2_route.odb        411dda124c0d  02:03  same
   6_final.odb          588aebe24a2b  02:03  same

``5_1_grt.odb`` differs, as it did between the runs of release 1.3
(runs/signoff-14.rst); the DEF written from the two databases (placement
and netlist) is the same byte for byte, and the detailed route that
reads them is the same. What differs has not been traced.
``5_2_route.odb`` is the last ECO session's result, copied over the
detailed route. Every line of the routed ECO logs that names no time,
memory or folder is signoff-15's, line for line, for each session that
ended.

Run time
--------

On 12 threads: synthesis to the tree 8 minutes, global route 10,
detailed route 70, the clock session 67, the first ECO round 82, the
second 32, the third 23, the fourth 16 and the shift session 9. The pins
session changed nothing, the last session (named sizes) took 12 minutes
and ``make finish`` one; the final database was written at 02:03 UTC, 5
h 30 min after the start. With the sign-off and side checks (27 minutes
in signoff-15) still to come, one ``make signoff`` of release 1.3.1's
flow takes longer than six and a half hours on this machine. Release
1.3's took 5 h 50 min on 7 threads (signoff-14): its routed ECO had no
late-branch, near-repeater or named-size steps.

Not done
--------

The verdict of ``make signoff``, the own scripts and the release run on
this build. The run would have to be made again from the start, in one
piece, for release 1.3.1 to be signed off.
