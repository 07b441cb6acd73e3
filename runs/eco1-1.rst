eco1-1: the PEAK ECO tried on release 1.3's detailed route
==========================================================

Release 1.4 adds the PEAK register as an ECO on release 1.3's final
database. That database takes about five hours to build, so the ECO's
scripts were first tried on an earlier database of the same build: the
detailed route of a clean build of 01e4d28 (5_2_1_drt.odb, 6c4b0f90b984,
the same as signoff-14's) with its extraction, standing in for 6_final.odb.
It has the same netlist apart from the routed ECO's later repairs, and its
clock tree lacks the clock session's repeaters and the macro lead delays,
so its clk_cap skew is 0.755 ns against the final database's 0.594 ns. The
trial ran ``make eco1-patch`` with ``ECO1_START_MD5`` set to the stand-in's
checksum, on 7 threads, beside the clean build, with the scripts of 737fdad
as they stood before the two fixes named below.

The trial used the first RTL patch, in which a write to PEAK landed one
clk_cap edge before the other writes. The new bench run caught that
(a write returned the new value, 01ff0798 where 02000800 was expected),
and the patch now registers the write strobe as the register file does for
QUOTA and CLEAR, which adds one flop. The physical figures below are those
of the first patch.

Functional patch
----------------

``eco/cone_patch.py`` simulated the start netlist and the patched copy's
synthesis on 4,096 random patterns at every register output, macro output
and input port. One register that synthesis names by number only
(``u_allocator._19004_``) took another number in the new netlist and was
paired by unit and cell. Then 5,972 registers matched, 22 were new (the
peak fields) and 22 changed (``u_reg_port.read_data`` bits 0 to 11 and 16
to 25, the bits that PEAK and the new ID reach). No output port differed.

=========================================  ===============  ================
Figure                                     First RTL patch  Current patch
=========================================  ===============  ================
New registers                              22               23
Changed registers                          22               22
Cells copied (registers aside)             314              279
Cells swept from the old cones             183              128
Nets to route                              621              506
=========================================  ===============  ================

The current patch was planned and applied, without routing, on the tree
stage's database of the same build, whose netlist differs from the detailed
route's only by the repairs of global routing. It is smaller because a net
whose values are the complement of an old net now costs one inverter
instead of its cone, and more of the old cone stays in use. The scan step
now stitches the new flops from the latest predicted clock arrival to the
earliest, so that no link between them costs shift-mode hold.

Placement, clocks and scan
--------------------------

The 336 new cells started at the mean of the pins that they join and were
legalized with every other cell locked: none failed, and the farthest moved
160.6 um from its start. The tap step found 62 ungated clk_cap leaves with
spare fanout whose sinks lie at least 0.05 ns inside both ends of the
arrivals, and hung the 22 registers on 10 of them, 123 to 411 um from the
leaf drivers. It predicted no change of the skew (0.755 ns before and
after, the new sinks at 1.53 to 1.67 ns against 1.165 to 1.920 ns). An
earlier draft took any leaf with spare fanout, and picked the gated clocks
of the ingress entries, which would have stopped the peaks whenever an
entry was idle; the step now walks only the ungated part of the tree.

The nearest register-file flop, ``u_regfile.clear[13]``, is on chain 4,
and its chain goes on through a shift-mode hold buffer (``rebuffer31169``).
The trial put the new flops between the flop and that buffer, which is
right only while the buffer drives nothing but the chain. The script now
puts them just ahead of the next scan pin itself, behind any such buffers,
so every other load of the flop's output stays as it was. The traced chain
lengths matched the report.

Routing
-------

The detailed router reroutes the whole block from its guides, as it does in
every session of the routed ECO, and then works on the violations. The
patch session started with 5,169 violations against 887 in the frozen
flow's clock session, which changes 8 nets. They fell to 57 after six
iterations, and the stubborn-tile iterations then ran on one thread for
over an hour. The first detailed route ran from 04:37 to 06:41 UTC. The
antenna check then found 88 nets (89 pins), and the session repaired them
and routed again, from 3,781 violations down to none by about 07:40 UTC.
The check then found 6 antenna nets, and the session's second and last
antenna round began a third detailed route, which was still running when
the trial ended. The frozen flow's clock session of the same
build, which changes 8 nets, also took over two hours on this machine,
against 1 h 32 min in signoff-14, because other runs shared the cores.

At that rate each routed session of the ECO costs one to two hours, and the
ECO has at least two more (a func round and the shift-mode hold round)
unless their inputs are clean. The next step is to repair func setup, hold,
slew and capacitance in the patch session itself, on the start's
extraction and estimates for the changed nets, so that the patch is routed
once.

Equivalence and frozen figures
------------------------------

The current patch was then applied to the detailed route itself, up to the
placed database that ``eco/patch.tcl`` writes before routing, and
``signoff run --only equiv,frozen`` read it against the patched copy's
synthesis and the start database (a configuration with the ECO's settings
and those two paths):

::

   PASS  equiv        6 of 6 items passed, 43 s
           note: compared only with scan_en = 0, test_mode = 0
   FAIL  frozen       4 of 5 items passed, 76 s
           fail placement: 129 changes: place16285 (removed), place16305 (removed), ...

The functional patch is therefore equivalent to the patched RTL's netlist
in the functional mode.

The scan flush on that database then failed on the new chain: 17
mismatches, scan_out 0 where 1 was expected from cycle 835 of a chain of
833. The simulation had held ``test_mode`` and ``scan_en`` at 0, so the new
flops' reset was matched to a net that equals the register file's reset in
functional mode only, ahead of its test bypass. In shift mode the
synchronizer flops shift scan data, and that net reset the new flops at
random. The simulation now gives ``test_mode`` and ``scan_en`` random
values like every other input, and the new flops take the reset after its
bypass. On the patch made so, ``equiv`` and ``rtl`` pass, the frozen
figures are the same, the scan flush passes on all eight chains (the new
flops went into chain 3, after ``u_regfile.quota[194]``, for a length of
832), and the four-state runs pass on the patched RTL and on the patched
database.
Ports, pins, pin order and outline are kept, and the only placement changes
are the 129 swept cells, which the ECO's configuration must name under
``except``. The frozen figures were 302 cells added (23 of them registers),
129 removed, none resized or moved. The swept cells of the final database
can differ from these, because the later rounds of release 1.3's routed ECO
may have repaired the same cones, so the list is taken from a run on that
database.

Not run
-------

The routed patch of this trial was not extracted, and the ECO's repair
rounds, fill, GDS, hand-off views, the full sign-off and the own clock,
hold-buffer and capture checks were not run on it, so the predicted skew
is not yet held against extracted arrivals. Release 1.3's final database
itself was not reached in this build before the trial ended.
