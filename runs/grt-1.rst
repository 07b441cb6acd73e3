grt-1: why 5_1_grt.odb differs from run to run
===============================================

In signoff-13 and signoff-14 every stage database had the same checksum in
each build except the global route's, 5_1_grt.odb, while the detailed
route read from it came out the same. The global-route step ran three
times from one 4_cts.odb (bf049ab5, a clean build of 01e4d28 on 7 threads,
then the step twice more by hand with the flow's own command and 7 threads)
and compared the results.

=====================  ============  ============  ============
File                   Build         Second run    Third run
=====================  ============  ============  ============
5_1_grt.odb            1506d591be54  f6e6f6c61ffe  d94c210def5e
route.guide            16897af7ffbb  16897af7ffbb  16897af7ffbb
DEF written from it    9bcf62f2f355  9bcf62f2f355  9bcf62f2f355
netlist written        20e94bb99ff1  20e94bb99ff1  20e94bb99ff1
=====================  ============  ============  ============

The guides, the netlist, every instance and placement, the SDC, the
congestion report and the antenna log are the same in all three. The logs
differ only in paths and run times. What differs is the pin access data
that the step stores in the database:

- The antenna diode cell has two access patterns, one for R0 and one for
  mirrored instances, and the two were stored in either order. The 276
  diodes' pattern index swaps with them, while each diode pin keeps the same
  preferred access point.
- Each access point keeps a list of the instance pins that use it. The
  lists hold repeated entries, and the repeats change from run to run (39
  added and 22 dropped between the build and the second run). The record
  lengths change with them, so every later byte of the file moves.

With the stored pin access cleared, the three databases write one identical
file, and reading and writing a database unchanged keeps its checksum, so
the writer adds no date or address. The step updates pin access for the
instances that its repairs changed and for the new diodes in multi-threaded
loops, and in the upstream sources each update appends the pin to the
access point's list without removing an earlier entry. The order of those
updates follows the thread schedule. An upstream OpenROAD report describes
the same difference in the global-route database.

It does not reach anything built later. The detailed router reads the
guides, which repeat, and runs its own pin access over every instance
(56,704 in the log), and its writer replaces the stored pin access. The
detailed route of this build has signoff-14's checksum (6c4b0f90b984), as
did those of signoff-13's first part and rel3, whose 5_1_grt.odb differed
too (runs/signoff-14.rst).

The step stays as it is. It belongs to the frozen flow, and neither
remedy was tried: the step on one thread, or clearing the pin access in the
global-route hook before the database is written. No detailed route was run
from the second or third database.
