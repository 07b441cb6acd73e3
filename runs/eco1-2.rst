eco1-2: the PEAK ECO on release 1.3's final database
=====================================================

The second trial of release 1.4's ECO ran on release 1.3's final database
itself, built for it by the frozen flow. The patch session ran the scripts
of 39be366; the steps after it read the checkout as it stood when each
began. The trial runs ``make eco1-patch``, ``eco1-rounds`` and
``eco1-finish`` on 7 threads, then the sign-off steps of ``make signoff``
without ``--record``. It is a trial, not the release
run: the base was built from 01e4d28's checkout, not from the release's
commit, and it was resumed once.

Start database
--------------

A clean ``make finish`` of 01e4d28 on 7 threads started at 02:29 UTC. The
session ended while the routed ECO's first round was routing, and the
build was resumed at 07:52 UTC from the clock session's database
(``5_2_1_eco_clock.odb``, 9944ed73c7fd, signoff-14's checksum) with the
first round's own command and ``make eco-rounds``, then ``make finish``,
which ended at 10:41 UTC. Every stage database has signoff-14's checksum
(first 12 hex digits of the MD5):

::

   1_synth.odb          f5db6a3284b5
   3_place.odb          56d5b10d3083
   4_cts.odb            bf049ab5ab91
   5_2_1_drt.odb        6c4b0f90b984
   5_2_1_eco_clock.odb  9944ed73c7fd
   5_2_2_eco_func.odb   a8d4b3473dd1
   5_2_3_eco_func2.odb  e5b04bf41de3
   5_2_4_eco_func3.odb  5461d59dfa03
   5_2_6_eco_shift.odb  5461d59dfa03
   5_2_7_eco_pins.odb   b7254e75046b
   6_final.odb          67dbcf7056c2

``5_1_grt.odb`` (1506d591be54) differs from signoff-14's as grt-1 explains.
The routed ECO's sessions after the resume took 2 h 46 min, the first
round's detailed route 53 min of it, with no other run on the machine
but the dev sessions named below.

Functional patch
----------------

``eco/cone_patch.py`` on the start's netlist and the patched copy's
synthesis gave the same plan as on the detailed route in eco1-1: 23 new
registers, 22 changed (``u_reg_port.read_data`` bits 0 to 11 and 16 to
25) and 279 cells copied. The patch session then reported:

::

   patch: clk_cap before, 5679 sinks, earliest 1.378 ns (u_drain.u_sram_hi.u_macro),
          latest 1.944 ns (g_bank[2].u_bank.read_count[0]), skew 0.566 ns
   patch: 77344 fill cells listed and removed
   patch: 302 cells added, 23 of them registers, 22 registers take new data cones
   patch: 125 nets left without pins removed
   patch: 125 cells swept
   patch: 55 clk_cap leaves with spare fanout inside the skew
   patch: clk_cap skew predicted 0.566 ns (before 0.566 ns)
   patch: chain 3 takes 23 registers after u_regfile.quota[194], before u_regfile.quota[205]
   patch: new cells legalized, farthest 151.4 um from their start
   patch placed: through the patch, func setup 0.999 ns, hold 0.086 ns, 0 slew and
          capacitance misses on its nets; the block: setup 0.102 ns, hold 0.058 ns, 0 misses
   patch: the placed patch meets func setup, hold, slew and capacitance
   patch: 509 nets to route

The skew here is the patch session's own reading, on the start's
extraction with the divider left out, and not the own clock check's
figure. The new registers hang on 10 leaves, 140 to 448 um from the leaf
drivers, predicted at 1.575 to 1.790 ns, inside 1.378 to 1.944 ns.

The worst paths through the patch's nets were then: setup into
``u_allocator.free_q[4]`` from ``u_drain.drain_count[2]``, a path that
gained a load of the drain level, and hold into ``u_reg_port.read_data``
from the new drain peak flops.

Scan
----

Chain 3 takes the 23 new flops after ``u_regfile.quota[194]``, the
register-file flop nearest their centre, and before ``u_regfile.quota[205]``,
which stays in the chain after them. Chain 3 grows from 809 to 832 scan
flops; the other chains keep their lengths (810 for chains 0 to 2 and 4 to
6, 303 and two lockup latches for chain 7). The order, from the first new
flop to the last, follows the predicted clock arrival from the latest to
the earliest:

::

   ring_peak[8]  ring_peak[9]  drain_peak[0]  drain_peak[6]  peak_write_q
   drain_peak[5] drain_peak[1] drain_peak[8]  drain_peak[7]  drain_peak[9]
   ring_peak[11] ring_peak[6]  ring_peak[7]   ring_peak[10]  ring_peak[2]
   ring_peak[1]  ring_peak[3]  ring_peak[5]   ring_peak[4]   ring_peak[0]
   drain_peak[3] drain_peak[2] drain_peak[4]

(all in ``u_regfile``). On the stand-in database of eco1-1 the same links
read 0.088 ns or more of shift-mode hold on placement estimates, against
release 1.3's timing of the rest. The order costs wire: the chain report
of this trial still gave chain 3 release 1.3's 19,173 um, and the patch
session now adds the new links' Manhattan length, 3,588 um on the
stand-in. A stitch in the order of place would cost less wire and needs a
hold check of each link; it has not been tried.

Routing
-------

The patch session's detailed route started at about 10:47 UTC with 509
nets to route and went from 4,924 violations after the first iteration to
2,226, 2,241, 375, 156, then 151, 151, 147, 131, 62, 16, 16 and 3 after
the fourteenth, at 12:29 UTC. From the sixth iteration on, the router ran
on one thread for most of each iteration (CPU time equal to the elapsed
time). Release 1.3's first round, which routes 173 nets, took 53 minutes
in the same build, from 4,570 violations after its first iteration.

A dev session of the patch on eco1-1's stand-in, with one site of
placement padding on each side of every new cell, started its detailed
route at 5,090 violations after the first iteration against 5,169 without
padding, and was stopped: padding does not address what the router works
on.

Found on the way
----------------

- ``make signoff`` could not start on any checkout since the ECO targets
  went in: its rule named ``$(FLOW_RESULTS)/6_final.odb`` before
  ``flow/flow.mk`` set ``FLOW_RESULTS``, and make stopped with "No rule to
  make target '/6_final.odb'". ``make -n signoff`` shows it. The stage
  makefiles are now included ahead of the sign-off rules (c490595).
- The fill cells: release 1.3's final database holds 77,344. The patch
  session removes them for its legalization, and the first ECO scripts had
  the flow's fill stage fill the block afresh, which would have replaced
  every one. The patch session now lists them, and ``eco/fill.tcl`` puts
  each back under its name where its sites are still free, lists those
  left out, and fills only the gaps; on release 1.3's final database with
  its fill taken out it put all 77,344 back and added none.

Time for release 1.4
--------------------

On this machine the base took 23 minutes to the global route, 1 h 37 min
for the detailed route, about 2 h for the clock session (beside other
runs), 1 h 21 min for the first round and 1 h 24 min for the other rounds,
then 3 minutes to the final database: about 6 h 30 min. The patch
session's detailed route alone took over 1 h 40 min. A ``make signoff`` of
release 1.4 therefore needs its two parts, and the second part (the other
rounds, the ECO, its sign-off and the own checks) lasts about as long as
the first (release 1.3 through the first round, about 5 h); whether both
end inside six hours here depends on the patch's detailed route.

Stopped
-------

The route held the same 3 Metal2 shorts through the fifteenth to the
eighteenth iteration, each about 15 minutes on 7 threads, and the router
would have gone on to its default of 64 iterations, another 11 hours or
so. The trial was stopped at 13:02 UTC, 2 h 15 min into the route. The
router writes its DRC report only when it ends, so where the shorts lie
is not known from this trial. A probe of the placed patch found 68 of the
302 new cells under a Metal2 pad of the supply grid's via stacks (the
TopMetal1 straps' stacks down to the Metal1 rails); cells of release 1.3
sit under them too, so that alone does not explain the shorts.

The patch session now stops its route after ``ECO1_ROUTE_END_ITER``
iterations (20) and ends with the router's DRC report and the unfinished
database when violations are left. A run of ``make eco1-patch`` with the
cap at 15 (e3fd0e7, 13:03 to 14:59 UTC) made the same patch and the same
route, iteration for iteration, and stopped as designed:

::

   patch: detailed route ends with 3 violations
   patch: 3 routing violations left after 15 iterations, in .../eco1_1_patch_drc.rpt

   violation type: Short  srcs: net:u_crossbar._8878_ net:u_crossbar._8879_
       bbox = (891.7400, 663.0900) - (891.9400, 664.1650) on Layer Metal2
   violation type: Short  srcs: net:net18676 net:u_crossbar._8878_
       bbox = (898.4600, 659.6750) - (898.6100, 659.9750) on Layer Metal2
   violation type: Short  srcs: net:net18676 net:u_crossbar._8878_
       bbox = (898.4600, 659.7750) - (898.6100, 659.9750) on Layer Metal2

All three nets belong to the crossbar and are not among the patch's
changed nets, and every cell within 10 um is release 1.3's; the nearest
new cell (``eco1_cell_176``) stands 63 um away. The router ripped up
routed nets that the patch left alone, in the crossbar, and could not close
them again. Why it reroutes there, whether the patch's new routes crowd
that region or whether the router moves wires that had no violation, is
the open question for the next trial; the unfinished database is kept in
the build as ``eco1_1_patch_unfinished.odb``.

The antenna check, the repair rounds on the routed patch's extraction,
fill and GDS, the hand-off views, the sign-off on the ECO's configuration
and the own checks did not run. Release 1.4's [frozen] except list, its
goals on the frozen figures and its hand-off views wait for those steps.

Next
----

- Find why the router ripped up the crossbar nets ``u_crossbar._8878_``,
  ``_8879_`` and ``net18676``, 63 um from the nearest new cell, and fix
  the cause in the patch session.
- Set the except list and the goals from the figures of a completed run,
  commit the views, and run release 1.4's ``make signoff`` in its two
  parts from one commit.
