signoff-14: one make signoff of d634563 from a clean checkout
==============================================================

signoff-14 is one uninterrupted ``make signoff`` of commit d634563
(release 1.3, whose flow is c0b83d8's) from synthesis, in a clean clone
with ``build/`` a link to an empty folder, on 7 threads, with an empty
``HOME``, started at 13:01 UTC. After it the script copied the LEF and the
models that the run built into the clone's ``handoff/`` (what ``make
handoff-views`` copies) and made the release run on the same build
(``signoff run signoff/hornshark_fca.toml --release --out
build/signoff/release``).

Repeatability
-------------

Every stage database that signoff-13 also wrote was compared by checksum
(first 12 hex digits of the MD5) with signoff-13's::

   1_synth.odb          f5db6a3284b5  same
   3_place.odb          56d5b10d3083  same
   4_cts.odb            bf049ab5ab91  same
   5_2_1_drt.odb        6c4b0f90b984  same (also rel3's)
   5_2_1_eco_clock.odb  9944ed73c7fd  same
   5_2_2_eco_func.odb   a8d4b3473dd1  same

``5_1_grt.odb`` differs from run to run (signoff-13's first part, rel3 and
signoff-14 each have their own checksum), while the detailed route that
reads it is the same in all three; what differs in that database has not
been traced.

The detailed route was written at 14:31 UTC, the clock session at
16:03 UTC and the first ECO round at 17:07 UTC. Their log lines are
signoff-13's, line for line (runs/signoff-13.rst).
