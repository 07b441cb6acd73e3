hornshark-fca integration notes
===============================

hornshark-fca is the fail capture arbiter of the channel ASIC, delivered as
one hard block, ``hornshark_fca``, in IHP SG13G2. The compare logic feeds it
the fails of 16 sites on its west edge, and it hands the records to the
result bridge in time order on its south edge. The tester time and the
register port come in on its east edge, and the scan ports sit on its north
edge. Inside are about 39,000 logic cells, eight 256x64 capture banks and
two 512x32 drain FIFO macros, all on one supply. What each port does is
given in hornshark-fca interface, and the design behind it in hornshark-fca
specification.

Outline
-------

The block is an L. Its bounding box is 2,000 um square with the origin at
the south-west corner, and the north-east quarter is cut away. That notch
belongs to the delay-line calibration block of the timing generator, which
must sit next to the timing generator's pins.

=============  ============================
Part           Corners (um)
=============  ============================
Lower arm      (0, 0) to (2000, 1000)
North arm      (0, 1000) to (1000, 2000)
Notch          (1000, 1000) to (2000, 2000)
=============  ============================

The L covers 3.0 mm2. Cells and signal wires stay in the core, which is the
L shrunk by 10 um on every side, with its inner corner at (990, 990).
Nothing of the block is placed, routed or powered in the notch, and no pin
faces it. The chip can therefore place the calibration block in the notch
and route across it on any layer.

The LEF draws the L on the OVERLAP layer, which placers read as the shape
of a rectilinear block. A placer that ignores OVERLAP sees the whole box as
taken, and the calibration block must then be placed by hand as a fixed
instance.

Pins
----

Every signal pin lies on an outer edge of the L. West and east pins are on
Metal3 and measure 0.8 by 0.2 um, and south and north pins are on Metal2 and
measure 0.2 by 0.8 um. Each reaches from the die edge 0.8 um into the block.
The table gives where each group lies, as centres along the edge in the
placed database of run route-4e. Within a group the pins follow in the order
listed from the south or west end, and bit 0 of a bus comes first. The flow
derives these positions from the box and the macro placement in the same way
in every run, and the LEF holds the exact box of each pin.

=====  =======================================================  =========================  ==========
Edge   Pins, in order                                           Centres (um)               Pitch (um)
=====  =======================================================  =========================  ==========
West   site s: ``fail_valid[s]``, ``fail_mask[4s]`` to          y 61.74 to 81.90 for       about 4
       ``fail_mask[4s+3]``, ``fail_stop[s]``                    site 0, each site 123.75
                                                                higher, up to 1918.14 to
                                                                1938.30 for site 15
West   ``fail_vector[0]`` to ``[11]``, ``clk_cap``,             y 962.64 to 1037.40        about 3
       ``rst_cap_n``, ``fail_vector[12]`` to ``[23]``           (``clk_cap`` 998.34,
                                                                ``rst_cap_n`` 1001.70)
South  ``drn_data[0]`` to ``[31]``, ``drn_valid``,              x 759.84 to 891.84         about 2
       ``clk_drn``, ``drn_ready``, ``drn_data[32]`` to          (``clk_drn`` 825.60)
       ``[63]``
East   ``ts_gray[0]`` to ``[31]``                               y 14.28 to 287.70          8.82
East   ``clk_ts``, ``clk_reg``, ``rst_reg_n``, ``reg_req``,     y 296.52 to 340.62         8.82
       ``reg_ack``, ``reg_write``
East   ``reg_addr[0]`` to ``[7]``                               y 349.44 to 411.18         8.82
East   ``reg_wdata[0]`` to ``[31]``                             y 420.00 to 693.42         8.82
East   ``reg_rdata[0]`` to ``[31]``                             y 702.24 to 975.66         8.82
North  ``scan_en``, ``test_mode``, ``scan_in[0]`` to            x 70.56 to 121.92          about 3
       ``[7]``, ``scan_out[0]`` to ``[7]``
=====  =======================================================  =========================  ==========

Each site's group is centred in one sixteenth of the west edge (123.75 um of
the 1,980 um core height), facing that site's compare logic. Sites 0
to 7 lie below the vector group and sites 8 to 15 above it. The drain port
sits in the 160 um gap between the two FIFO macros (x 745.57 to 905.84). The
east pins cover only the lower arm, and the scan pins lie at the west end of
the north edge, clear of the north bank stack that starts at x 152.55. Pins
are snapped to the routing tracks, which is why the pitches in a group vary
by one track (for example 3.78 and 4.20 um on the west edge).

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAM periphery and array
supplies are joined to ``VDD`` and their ground to ``VSS`` inside the block.
In signoff-3 the block drew 43.7 mW at the typical corner on the testbench
workload, about 36 mA at 1.20 V.

The supply pins are the vertical TopMetal1 straps of the block's grid, 4 um
wide. Each net has one strap every 100 um, and VDD and VSS alternate, so
neighbouring straps stand 50 um apart. The table gives the straps in the
placed database of run route-4e.

=====  ===============================================  =====  ===============================================
Net    Left edges (um)                                  Count  y extent (um)
=====  ===============================================  =====  ===============================================
VSS    20.08 + 100 k for k = 0 to 19 (20.08 to          20     from 10.71 or 11.12, up to 1988.50 for the
       1920.08)                                                ten straps west of x = 1000 and up to 998.36
                                                               for the ten east of it
VDD    70.08 + 100 k for k = 0 to 19 (70.08 to          20     from 11.12, up to 1988.50 or 1988.91 west of
       1970.08)                                                x = 1000 and up to 998.36 east of it
=====  ===============================================  =====  ===============================================

Four short segments belong to the pins as well. One VDD segment runs at
x 29.10 to 33.10 from y 11.12 to 257.67 beside the low FIFO macro, and three
VSS segments run at x 1957.98 to 1961.98 beside the east banks (y 267.75 to
412.65, 486.99 to 775.53 and 849.87 to 994.36). They are on the same nets
inside the block, and the chip can land on them or leave them.

Inside the block the straps reach the Metal1 follow-pin rails through via
stacks three cuts wide. Horizontal Metal5 straps join them to the flat
macros, and stacks of one cut row join them to the Metal4 supply pins of the
upright banks. The block has no shape on TopMetal2, which is left to the
chip.

The chip must run a TopMetal2 grid across the block and drop TopVia2 onto
each VDD and VSS strap of both arms. The block has no other supply
connection. Signals of the chip can cross the block only on TopMetal2,
because the LEF obstructs Metal1 to TopMetal1 over the whole L.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% per rail, which is 36 mV of the
1.20 V supply. Because the drops of the block's grid and of the chip's grid
add, the 3% is shared between the two. The sign-off measures the block's part
with an ideal supply on every TopMetal1 strap, at the typical corner and
with the power of the testbench workload. In the final routed run it is
0.25% on VSS and 0.21% on VDD, 3.0 mV at worst (run signoff-4).

As the block's part is small, the plan is that the block keeps
0.5% (6 mV) of the 3% and the chip's grid gets the rest, counted from the
supply pads down to the block's TopMetal1 straps. The block's figure takes
each strap as equipotential along its whole length. The chip's analysis
must therefore include the drop along each strap between its TopVia2
landings.

Clocks
------

=============  =========  =========  ==========  ==========================================================
Clock          Pin        Direction  Frequency   Source and use
=============  =========  =========  ==========  ==========================================================
clk_cap        clk_cap    in         120 MHz     timing generator's 960 MHz pin clock divided by 8, for the
                                                 capture logic, the banks and the write side of the drain FIFO
clk_ts         clk_ts     in         100 MHz     tester time base, asynchronous to clk_cap and always
                                                 slower than it, sampling ``ts_gray``
clk_reg        clk_reg    in         25 MHz      register port clock, asynchronous to clk_cap
clk_drn        clk_drn    out        60 MHz      clk_cap divided by 2 inside the block, for the read side of
                                                 the drain FIFO and the drain port, forwarded to the bridge
clk_scan       clk_cap    in         25 MHz      scan clock in the shift mode, with ``test_mode`` high,
                                                 driving all four trees
=============  =========  =========  ==========  ==========================================================

The frequencies are the highest that the block is built for. Each input
clock may run slower, at any phase to the others, as long as clk_ts stays
slower than clk_cap.

clk_cap must run while ``rst_cap_n`` is low. The block's constraints hold
every clock path to a slew of 0.23 ns, and the chip's clock drivers must
meet that limit at the ``clk_cap``, ``clk_ts`` and ``clk_reg`` pins as well.

Forwarded clock and the drain port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_drn comes from a divider register on clk_cap, so both of its edges
follow rising edges of clk_cap, and each high and low phase lasts one
clk_cap period. Its rising edge follows every second rising edge of clk_cap
by the delay of the divider and the clk_drn tree. In the Liberty models this
delay is the arc from ``clk_cap`` to ``clk_drn``.

The drain port is timed against clk_drn at the ``clk_drn`` pin, as the
bridge receives it. The block launches ``drn_data`` and ``drn_valid`` on the
rising edge of clk_drn. At the pins they change no earlier than that edge
arrives at ``clk_drn`` and settle at the latest 7.5 ns before the next rising
edge there, that is 9.166 ns after the launching edge. The bridge samples
them on the next rising edge, and its 7.5 ns must cover the difference
between the data and clock wires plus the setup time of its registers. Its
hold rests on the data changing after the clock edge at the pins, which
holds as long as ``clk_drn`` is routed alongside the bus and reaches the
bridge no later than the data.

The bridge launches ``drn_ready`` on the rising edge of the clk_drn that it
receives. It must reach the block's pin within 7.5 ns of the rising edge at
the ``clk_drn`` pin. For example, 1.0 ns of wire from the block to the
bridge, 0.8 ns of clock to output in the bridge and 1.0 ns of wire back use
2.8 ns of those 7.5 ns.

During ``rst_cap_n`` clk_drn stops low within 12 clk_cap cycles, and after
the reset it restarts with a full high phase, without a runt pulse
(hornshark-fca interface, section clk_drn through a reset).

Resets
------

Both resets are active low and can be asserted at any time, alone or
together. In functional operation the block releases them through
synchronizers, and the chip does not need to align the release with any
clock.

=============  ========  ==================  ===========================================================
Pin            Edge      Minimum length      Clears
=============  ========  ==================  ===========================================================
``rst_cap_n``  west      16 clk_cap cycles   clk_cap and clk_drn logic: ring, FIFOs, quotas, counts and
                                             stop bits. clk_drn stops low and ``drn_valid`` is low.
``rst_reg_n``  east      3 clk_reg cycles    clk_reg side of the register port. ``reg_ack`` is low.
=============  ========  ==================  ===========================================================

After ``rst_cap_n`` rises, fails sampled at the first two clk_cap edges are
ignored and those from the fourth edge on are captured. After ``rst_reg_n``
rises, a register request may be raised at once. The clk_ts sampling
register has no reset.

Scan and test mode
------------------

The design has full scan in eight chains. Chains 0 to 6 hold the clk_cap
registers. Chain 7 holds the clk_ts, clk_drn and clk_reg registers in that
order, with a lockup latch at each change of tree. In signoff-3, chains 0 to
6 held 810 registers each (chain 3 held 809) and chain 7 held 303.

================  =====  ===  ===============================================================
Port              Width  Dir  Use
================  =====  ===  ===============================================================
``test_mode``     1      in   high in test, where every tree takes ``clk_cap`` and the resets
                              bypass their synchronizers
``scan_en``       1      in   high to shift, low to capture
``scan_in``       8      in   one input per chain
``scan_out``      8      out  one output per chain
================  =====  ===  ===============================================================

In functional operation the chip must hold ``test_mode`` and ``scan_en``
low. To shift, the tester sets ``test_mode`` and ``scan_en`` high, holds
``rst_cap_n`` and ``rst_reg_n`` high, and clocks ``clk_cap`` at up to 25 MHz.
With ``test_mode`` high and ``scan_en`` low the block captures and drains as
in functional operation, with all clocks taken from ``clk_cap``.

Timing constraints
------------------

The block is signed off in two modes, func and shift, each with an SDC of
its own. Both apply OCV derates of 5% (0.95 early, 1.05 late) on cells and
nets, a hold uncertainty of 50 ps and a setup uncertainty of 3% of the
period. They assume a ``sg13g2_buf_8`` driving each clock input, a
``sg13g2_buf_4`` driving the other inputs and 20 fF on each output.

Functional mode
~~~~~~~~~~~~~~~

Each interface has a budget, the external input or output delay that
belongs to the chip's side. The minimum delay is 0 ns throughout.

=================  ======================================  =====================  =====  ======
Interface          Ports                                   Reference              In     Out
=================  ======================================  =====================  =====  ======
Sites (west)       ``fail_valid``, ``fail_mask``,          clk_cap at the         3.7    3.7
                   ``fail_vector`` in, ``fail_stop`` out   registers
Drain (south)      ``drn_ready`` in, ``drn_data``,         clk_drn at the         7.5    7.5
                   ``drn_valid`` out                       ``clk_drn`` pin
Time (east)        ``ts_gray``                             clk_ts at the          4.5    \-
                                                           registers
Registers (east)   ``reg_addr``, ``reg_write``,            clk_reg at the         18.0   18.0
                   ``reg_wdata``, ``reg_req`` in,          registers
                   ``reg_rdata``, ``reg_ack`` out
Scan (north)       ``scan_in[6:0]``, ``scan_out[6:0]``     clk_cap at the         2.5    2.5
                                                           registers
Scan (north)       ``scan_in[7]``                          clk_ts at the          3.0    \-
                                                           registers
Scan (north)       ``scan_out[7]``                         clk_reg at the         \-     12.0
                                                           registers
=================  ======================================  =====================  =====  ======

All delays are in ns. "At the registers" means that the delay counts from
the clock edge as it reaches the block's registers, taken at the register
nearest the mean arrival at each corner (the standalone SDC names it with
``-reference_pin``), and not from the clock pin. For example, a chip
register that sees clk_cap at the same moment as the block's registers may
spend up to 3.7 ns in clock to output and wire before ``fail_mask`` reaches
the pin. A chip register that sees the edge 0.5 ns earlier gains those
0.5 ns on its inputs to the block and loses them on the outputs that it
captures.

``rst_cap_n``, ``rst_reg_n`` and ``scan_en`` have no budget. Each is bounded
to one clk_cap period (8.333 ns) from its pin to the registers, without
clock latency and without a hold check. ``test_mode`` is held low. The
crossings between clk_cap and clk_ts or clk_reg inside the block carry the
same bound of 8.333 ns with no hold check.

Shift mode
~~~~~~~~~~

The scan clock clk_scan enters on ``clk_cap`` with a period of 40 ns, and a
copy of it, undivided, leaves on ``clk_drn`` (clk_scan_drn). ``test_mode``,
``scan_en``, ``rst_cap_n`` and ``rst_reg_n`` are held high. Each clocked
port has a budget of 12.0 ns (30% of the period) in and out, against
clk_scan at the registers. ``clk_ts`` and ``clk_reg`` carry no clock in this
mode.

The chip's constraints
~~~~~~~~~~~~~~~~~~~~~~

The chip's SDC for the func mode must state the following:

* clk_cap, clk_ts and clk_reg at their sources, with the periods above.
  clk_ts and clk_reg are asynchronous to clk_cap and to each other. No port
  of the block is timed between them, because each clocked port belongs to
  one clock.
* clk_drn as a clock generated at the block's ``clk_drn`` pin from its
  ``clk_cap`` pin, divided by 2, so that the bridge is timed against the
  clock that it receives.
* ``test_mode`` held at 0.

For example, with the block placed as ``u_fca``:

.. code-block:: tcl

   create_generated_clock -name clk_drn -source [get_pins u_fca/clk_cap] \
     -divide_by 2 [get_pins u_fca/clk_drn]
   set_case_analysis 0 [get_pins u_fca/test_mode]

The Liberty models relate the drain port to clk_cap, because the divided
clock's latency counts from the ``clk_cap`` pin. A timer that uses them sees
``drn_data`` and ``drn_valid`` launched, and ``drn_ready`` captured, at each
clk_cap edge, while the block moves them only at every second one. Timed
from clk_cap, the paths between the block and the bridge therefore need a
two-cycle setup and a one-cycle hold relation, counted in clk_cap cycles:

.. code-block:: tcl

   set drain_out [get_pins {u_fca/drn_data[*] u_fca/drn_valid}]
   set_multicycle_path 2 -setup -start -from [get_clocks clk_cap] -through $drain_out
   set_multicycle_path 1 -hold -start -from [get_clocks clk_cap] -through $drain_out
   set_multicycle_path 2 -setup -end -to [get_pins u_fca/drn_ready]
   set_multicycle_path 1 -hold -end -to [get_pins u_fca/drn_ready]

With the netlist and SPEF in place of the model, these paths start and end
on the block's clk_drn registers and need no exception. The chip then takes
the block's generated clocks (clk_drn on the divider's clock mux and
clk_drn_out at the pin), case analysis, disabled mux arcs and crossing
bounds from the standalone SDC. Declaring clk_ts and clk_reg asynchronous
with ``set_clock_groups`` would drop those bounds.

For the shift mode the chip's SDC defines the scan clock at the source that
drives ``clk_cap``, with a period of 40 ns, generates it undivided at
``clk_drn``, and sets ``test_mode``, ``scan_en``, ``rst_cap_n`` and
``rst_reg_n`` to 1.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
routed database and its GDS. The LEF, the Liberty models and the SDCs name
that database in their first line. The target then holds the abstract against the layout and
each Liberty model against the block's timing with netlist and SPEF at the
interface ports, and fails where they disagree.

===================================  ==================================================================
Files                                Contents
===================================  ==================================================================
``hornshark_fca.gds``                full layout, top cell ``hornshark_fca``, with the kit's SRAM
                                     layouts merged in and filler cells placed
``hornshark_fca.lef``                abstract with the size 2,000 by 2,000 um, the L on OVERLAP, pins
                                     and obstructions
``hornshark_fca_MODE_CORNER.lib``    timing model for each mode (func, shift) and corner (slow, typ,
                                     fast), six in all
``hornshark_fca_CORNER.spef``        parasitics of the routed block for each corner
``hornshark_fca.v``                  netlist without supply pins and without filler cells
``hornshark_fca_pwr.v``              netlist with ``VDD`` and ``VSS`` on every cell, for LVS
``hornshark_fca_MODE.sdc``           standalone constraints for each mode
===================================  ==================================================================

=======  =============  ===============  ================
Corner   Cells          SRAM macros      SPEF capacitance
=======  =============  ===============  ================
slow     1.08 V, 125 C  1.08 V, 125 C    x1.12
typ      1.20 V, 25 C   1.20 V, 25 C     x1.00
fast     1.32 V, -40 C  1.32 V, -55 C    x0.88
=======  =============  ===============  ================

The kit's SRAM library has no fast view at -40 C, so the macros' fast view is
the one characterized at -55 C.

Abstract
~~~~~~~~

The size in the LEF is the 2,000 um box, and the L is drawn as two
rectangles on the OVERLAP layer. Obstructions cover the L on Metal1 to TopMetal1 and on the
cut layers between them, and are cut back from each pin by the layer's
spacing, so a chip router reaches the pins without touching an obstruction.
There is nothing on TopMetal2, and nothing in the notch on any layer.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenROAD in a separate session, from its corner's
SPEF and its mode's SDC. In the func models ``clk_drn`` has a rising-edge
arc from ``clk_cap``, and the drain port's checks and arcs are related to
``clk_cap``. In the shift models ``clk_drn`` follows ``clk_cap`` through a
positive unate arc.

The models leave out the following, which the chip must supply or check
itself:

* OCV derates. The block's sign-off used 5%.
* The drive at the inputs and the load at the outputs. The arcs were taken
  with an ideal driver and no load, and the chip's timer adds the real ones
  through the tables.
* Early clock-to-output delays. Each output arc holds only the latest
  delay, so hold at the chip's registers that receive ``fail_stop``,
  ``drn_data``, ``drn_valid``, ``reg_rdata``, ``reg_ack`` and ``scan_out``
  must be checked against the netlist and SPEF.

Parasitics
~~~~~~~~~~

Every corner is extracted with the one nominal model that the kit's
extraction rules hold. The slow and fast SPEF then get the ground and coupling
capacitance scaled by 1.12 and 0.88, the spread that the sign-off uses for
the kit. Resistance is not scaled. The cut layers take the technology LEF's
resistance (20 ohm a cut on Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2), as
the sign-off's extraction does; ``flow/layer_rc.tcl`` sets it. Views built
before 08556bc (signoff-4, and release 1.0 at 2c25192) were extracted with
the 2 ohm that the platform's ``setRC.tcl`` writes into the database, and
their models are optimistic on paths with many vias: on signoff-4 the same
extraction read func setup at slow as -0.315 ns with 2 ohm and -0.920 ns
with the LEF's values (eco-2).

Netlists and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

``hornshark_fca.v`` leaves out the filler cells, which hold no devices, and
serves timing and simulation. ``hornshark_fca_pwr.v`` keeps all cells with
their supply connections.

The standalone SDCs are written by ``make handoff`` from the flow's SDC of
each mode on the final database. The flow's SDCs pick the reference register
of each port budget from the layout's clock arrival, and the hand-off copies
hold the result as plain commands, chosen with all three corners loaded.
Each reads cleanly in a fresh OpenSTA session with ``hornshark_fca.v``. They
constrain the block alone, with its ports as the top ports.

SRAM macros
-----------

=================================  =====  ===================================================  ================
Macro                              Count  Instances                                            Use
=================================  =====  ===================================================  ================
RM_IHPSG13_1P_256x64_c2_bm_bist    8      ``g_bank[0].u_bank.u_sram.u_macro`` to ``[7]``       capture banks
RM_IHPSG13_2P_512x32_c2_bm_bist    2      ``u_drain.u_sram_lo.u_macro``,                       drain FIFO
                                          ``u_drain.u_sram_hi.u_macro``
=================================  =====  ===================================================  ================

The flow and the sign-off use the kit's views of both macros, from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``: the LEF, the GDS and the
Liberty files at the three corners (``slow_1p08V_125C``, ``typ_1p20V_25C``
and ``fast_1p32V_m55C``). A chip that times the block from its netlist must
load the same Liberty files.

LVS treats the SRAMs as black boxes. Their pins are compared, and spacing
and shorts to their metal are checked, but their devices are not extracted.
The chip's LVS must do the same or bring the kit's netlist of the macros.

Open items
----------

Release 1.3.1 (the flow of ef01cc0, run signoff-15) passed every check of
the sign-off on a build made stage by stage: ``make signoff-run`` gave
SIGNOFF PASS with 30 checks passed, the release run on the same build
SIGNOFF PASS, 31 passed, and every own check passed. It is not signed off
until one ``make signoff`` from a clean checkout of its commit passes. Two
figures have little room:

============================  ==============================================================
Item                          Release 1.3.1
============================  ==============================================================
Clock-pin slew at typical     144.57 ps against 150 ps, at ``u_port_west.mask_q[57]``
Capacitance at slow           291 fF against 300 fF, at
                              ``g_ingress[15].u_ingress.g_entry[1].record[11]``
============================  ==============================================================

The clk_cap skew is 0.517 ns and the clock-path slew 0.192 ns at slow,
against 0.6 and 0.23 ns. The clock trunks between the east channels, which
go round a bank pair on Metal4 and Metal5, are cut by repeaters
(``clock_repeater_*``) (runs/clk-1.rst, runs/signoff-15.rst). The SRAM
clock pins are clocked 0.18 to 0.26 ns ahead of the register mean, partly
through delay buffers that the routed ECO adds (``clock_pin_delay_*``). A
chip-level ECO that touches those nets, or the trunks from the clk_cap
port, changes the macros' lead and the skew.

Hold passes in both modes at every corner, and DRC, LVS, IR drop, the grid
and the utilization of 51.37% pass (release 1.3.1). Antennas pass the
``signoff`` command's check, which reads each SRAM pin's gate area from
the LEF, but not the kit's rules as the GDS reads them, with the metal
inside the SRAMs counted and each driver and diode counted only from the
metal that joins it: a strict reading of the final GDS of a clean build
of release 1.3.1's flow finds ``u_drain.u_sram_hi.u_macro/B_ADDR[7]`` at
258 on Metal3 against 200. That reading is not one of the project's runs,
and the project's own strict check (``make antenna-gds``) has not run on
release 1.3.1. The flow's routed ECO now ends with antenna diodes at the
SRAM pins and a closing repair of the timing they cost (``make
eco-diodes``, ``make eco-close``); no released layout has them yet. The capture
cycles of a scan test (``test_mode`` high, ``scan_en`` low, 25 MHz) are
timed by the own checks against ``flow/hornshark_fca_capture.sdc``, the
shift constraints with ``scan_en`` low, in setup and hold at every corner:
in release 1.3.1 hold is +0.052 ns at fast and setup +16.409 ns at slow. These are no
hand-off mode: the sign-off's modes are func and shift, and the chip's scan
timing must use its own capture constraints. Static timing there also
times the scan inputs of the scan flops, which capture does not use, so
its figures are pessimistic. One thing was not checked at all: the chip's
own timing of the drain port against the forwarded ``clk_drn`` must be run
with the chip's SDC, since the models count the drain arcs from
``clk_cap``.

Release 1.3.1 mends the register port at resets (hornshark-fca interface,
sections Register port, Where requests meet and Resets). Its ports,
register map, ID and LEF are release 1.3's. A transfer whose ``reg_ack``
rose before ``rst_cap_n`` fell is complete and is not performed again, a
request whose ``reg_ack`` had not risen is performed once the reset has
ended, and a ``reg_req`` still high when ``rst_reg_n`` ends starts a new
transfer. The block was laid out again from synthesis, so its scan chain
lengths and timing arcs are new; the LEF's pins are release 1.3's.

The PEAK register of release 1.4 is described in the interface but is not
in release 1.3 or 1.3.1. ID reads 0x4643_0001 in both.
