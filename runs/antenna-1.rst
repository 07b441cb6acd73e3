antenna-1: antenna diodes at the SRAM pins, trial on release 1.3.1's detailed route
===================================================================================

antenna-1 tries the routed ECO's diodes session (``make eco-diodes``,
``flow/eco.tcl`` step "diodes") and the strict antenna check on the GDS
(``scripts/antenna_gds.sh``) on release 1.3.1's detailed route. It is a
trial: the diodes session ran on the detailed route and not on the last
ECO session's database, because a full build to that point takes longer
than the working session had left. Its timing figures are those of the
detailed route and are not release figures.

Base
----

A clean clone of 2ad8b31 (the flow of release 1.3.1 through the routed
ECO's named sizes) built synthesis to the detailed route on 12 threads
and was stopped when the clock session began. ``5_2_1_drt.odb`` has the
checksum 981111c05c86 (first 12 hex digits of the MD5), signoff-15's and
signoff-16's, and ``1_synth`` to ``4_cts`` are theirs too. Its
extraction read setup -0.525 ns (TNS -10.0) and hold +0.037 ns in func,
with 29 slew and capacitance violations, as release 1.3.1's detailed
route did (runs/signoff-15.rst). On this machine the stages ran about
twice as long as in signoff-16: global route 25 minutes, detailed route
2 h 40 min.

Control: no diodes
------------------

``make finish`` on a copy of the detailed route (no routed ECO, no
diodes) on 4 threads, then ``scripts/antenna_gds.sh`` on its GDS on 4
threads. The deck ran in 1,372 s. It marked 142 gates on 71 nets:

- 2 nets at an SRAM pin, both gates inside the drain FIFO's macros:
  ``u_drain.u_sram_lo.u_macro/A_DIN[0]`` (net19807, driven by
  ``place19808``, sg13g2_buf_8), 484.6 on Metal3, and
  ``u_drain.u_sram_hi.u_macro/B_ADDR[2]`` (net19346, driven by
  ``place19347``, sg13g2_buf_1), 257.5 on Metal3;
- 69 nets between standard cells only, the worst 780.4 on Metal4 at
  ``place20854`` (sg13g2_buf_1). By rule: 12 gates on Metal2, 32 on
  Metal3, 98 on Metal4.

The detailed route has not been through the routed ECO's sessions, whose
antenna loops (``check_antennas`` and ``repair_antennas``) route the
nets they touch again, so these counts are not release 1.3.1's. The
classification of each marked net (``nets.txt``, written by
``scripts/antenna_gds_place.tcl``) names the input net whose pin lies
nearest the marked gate and calls it "sram" where that net joins an
SRAM pin.

Trial: diodes
-------------

The detailed route and its extractions were copied as
``5_2_8_eco_last`` into a build of its own, and ``make eco-diodes`` ran
on 8 threads with the flow of 5519e09. The session found 1,304 SRAM pins
and loads, added 1,296 ``sg13g2_antennanp`` (``macro_diode_*``), found 8
pins with a diode within 20 um already, and left 2,160 tie-driven SRAM
inputs alone; 1,292 nets were routed again.

The session took 79 minutes on 8 threads (on this machine, which ran
the base's stages about twice as long as signoff-16). Legalization moved
the new diodes up to 59.5 um. After the diodes' nets were routed again
(2,257 router violations down to 0), ``check_antennas`` found 68 nets;
``repair_antennas`` and a new detailed route left 6, and a second round
left none, so OpenROAD's own antenna check ends clean.

Timing, on the flow's extraction of the session's database, against the
detailed route it started from (func unless named; the session repairs
no timing):

=============================  ===============  ==================
Figure                         Detailed route   After the diodes
=============================  ===============  ==================
Setup, slow                    -0.525 ns        -0.575 ns
Setup TNS                      -10.0 ns         -13.7 ns
Hold                           +0.037 ns        +0.034 ns
Slew and capacitance misses    29               36
Shift setup, slow              \-               +16.577 ns
Shift hold                     \-               +0.041 ns
=============================  ===============  ==================

Area, read from each final database (standard cells without fill and
decap): the control has 57,081 cells and 906,130 um2, the trial 58,476
cells and 913,723 um2, so the session added 1,395 cells (1,296 SRAM
diodes and the rest from ``repair_antennas``) and 7,593 um2. On release
1.3.1's 908,519 um2 and 51.37% of the free area (signoff-15), the same
addition would give about 51.80%, against the limit of 52%; this is an
estimate, not a reading.

``make finish`` then wrote the trial's GDS on 4 threads, and
``scripts/antenna_gds.sh`` read it on 6 threads.

The deck ran in 1,314 s and marked no gate: ANTENNA PASS, against 142
gates on 71 nets (2 at SRAM pins) in the control. The trial does not
tell which change cleared which net: besides the diodes' nets, the
session's antenna loop routed again the 68 nets that ``check_antennas``
found, which are about as many as the control's 69 standard-cell nets;
the two were not matched net by net.

What this shows and what not
----------------------------

On release 1.3.1's detailed route, the diodes session followed by its
antenna loop leaves the GDS clean under the strict reading, with 0
router violations. It costs 0.050 ns of setup at slow and 7 more slew or
capacitance misses on the detailed route, which the trial does not
repair: on the routed ECO's last database, which meets setup by
+0.108 ns with no slew or capacitance miss (signoff-15), the same cost
could leave a miss that a repair session after the diodes would have to
take.

Not done
--------

The diodes session has not run on the last ECO session's database, so
no full layout of the current flow exists, and its timing, utilization
and the ``signoff`` command's verdict are not known. The strict check has
not run on release 1.3.1's final GDS in the project.
