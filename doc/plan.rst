hornshark-fca specification
===========================

hornshark-fca is the fail capture arbiter of the tester channel ASIC. Every
clk_cap cycle the compare logic reports which of the 16 sites failed and on
which pins. The block stamps every fail with the tester time, keeps it in a ring of
2,048 records spread over eight SRAM banks, and delivers the records to the
result bridge in time order on a valid/ready port. Software sets a fail
quota for each site over a request/acknowledge register port, and a site
that reaches its quota raises stop-on-fail to the sequencer.

The block is one flat level, ``hornshark_fca``, in IHP SG13G2 at 120 MHz.
It holds 38,944 logic cells (about 31,000 were first planned), eight
``RM_IHPSG13_1P_256x64_c2_bm_bist`` capture banks and two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` drain FIFO macros.

Record format
-------------

Every fail becomes one 64-bit record.

=========  ======  =====================================================
Bits       Field   Meaning
=========  ======  =====================================================
63:32      time    tester time of the capture cycle (binary, from ts_gray)
31:8       vector  ``fail_vector`` of the capture cycle
7:4        site    site number, 0 to 15
3:0        mask    ``fail_mask`` bits of that site (pin 0 in bit 0)
=========  ======  =====================================================

A fail is ``fail_valid[s]`` high at a clk_cap edge. The mask is stored as
presented, so a fail with an all-zero mask is still a record.

Data flow
---------

The clk_cap edges of one fail are numbered from the edge that samples the pins
(edge 1).

1. ``fca_port_west`` registers ``fail_valid``, ``fail_mask`` and
   ``fail_vector`` at edge 1, and drives ``fail_stop`` from its own output
   register.
2. Each ``fca_ingress`` decides at edge 2 whether the fail is captured. It
   updates the fail count against the quota, sets the stop when the quota is
   reached, and writes the record (time, vector, mask) into its FIFO of
   ``INGRESS_DEPTH`` entries. The site number is a constant of the instance.
   The FIFO accepts a push at the edge at which it pops.
3. ``fca_allocator`` pushes a 16-bit epoch mask at edge 2 for every capture
   cycle in which at least one record was written. Bit s is set exactly when
   site s wrote a record at that edge, so a dropped fail and a fail at a
   stopped site are not in the mask. In the following cycle the allocator
   grants up to eight records from the two oldest epochs (see Grant rule).
   The grants are registered at edge 3.
4. ``fca_crossbar`` selects, for each bank that received a grant, the head
   record of the granted site, and registers it at edge 4. The granted
   ingress FIFOs pop at edge 4.
5. Record number n (counted from reset, modulo 4,096) is written to bank
   n mod 8 at address (n div 8) mod 256. The k-th grant of a cycle (k from
   0) therefore goes to bank (write pointer + k) mod 8. Each ``fca_bank``
   registers the crossbar output in its write register at edge 5, and the
   macro is written at edge 6.
6. Each bank reads ahead on its own. Its read register holds the bank's
   oldest record that the drain has not taken. A read is issued at an edge at
   which the bank is not written, the slot was written at an earlier edge,
   and neither a held record nor a read in flight occupies the read register
   (a held record that the drain takes at that edge does not count). The
   read data is registered one edge later.
7. ``fca_drain`` takes records from the eight read registers in sequence
   order, at most one per clk_cap cycle, into the drain FIFO. It never
   compares time stamps: sequence order is capture order.
8. The drain FIFO holds 512 records in two 512x32 macros, written on port A
   by clk_cap and read on port B by clk_drn. The output stage moves one
   record every clk_drn cycle while the FIFO holds records and ``drn_ready``
   is high.

Records leave in capture-cycle order. Records of one capture cycle share
their time and vector, and the order among them is free.

Loop latency
~~~~~~~~~~~~

A record written into an ingress FIFO at edge t can be granted in cycle t
(between edges t and t+1) and leaves the FIFO at edge t+2, so the loop from
FIFO write to pop is two cycles. One site failing on every vector holds two
entries: at every edge one record leaves and one arrives. At depth 1 every
other fail of that site would be lost, so the depth is 2 or 3.

Grant rule
~~~~~~~~~~

The epoch queue holds ``16 * INGRESS_DEPTH`` masks, which is the most that
the ingress FIFOs can hold ungranted, so it never overflows. Each cycle:

* The budget is the smallest of eight, the number of free ring slots, and
  the cap. The cap is seven while the drain FIFO holds fewer than
  ``DRAIN_LOW_MARK`` (32) records and no site is at risk, and eight
  otherwise.
* A site is at risk when its ungranted records, plus the fail that it writes
  at the next edge, reach ``INGRESS_DEPTH``. Holding back a grant from such a
  site could drop a fail two edges later, so the cap gives way.
* The oldest epoch's remaining sites are granted first, in round-robin
  order from a pointer. The pointer is a register: both epochs are scanned
  from its value at the start of the cycle, and it moves past the last site
  granted from the oldest epoch.
* Only when the oldest epoch is finished with budget to spare, the next
  epoch's sites are granted in the same way, leaving out any site already
  granted in that cycle. A site is granted at most once a cycle.
* An epoch whose sites are all granted leaves the queue.

The cap of seven leaves a different bank unwritten in every cycle, so the
banks can read ahead while a burst of up to seven records a cycle fills the
ring. At eight records a cycle every bank is written in every cycle. The
drain then waits until the ring fills or the burst ends, and no fail is lost
while the ring has room.

Ring slots
~~~~~~~~~~

The allocator counts slots free strictly in sequence order. It keeps the
write count W (records granted) and receives the drain count D (records the
drain has moved into the drain FIFO). The ring holds W - D records, and
2,048 - (W - D) slots are free. A record moved by the drain has been read
from its bank, so record n + 2,048 never lands on an unread record n. The
eight read registers and the reads in flight cost a few slots of the 2,048.
A full ring stops the allocator, and the records wait in the ingress FIFOs.

Each bank keeps its own write and read counts. A slot is read only after
its write has reached the macro, and a write has priority over a read on the
bank's single port.

Drain FIFO
~~~~~~~~~~

clk_drn is clk_cap divided by two inside the block, so the FIFO pointers
cross between the two clocks without synchronizers and the paths are timed
both ways. The write side counts an entry as readable only at the edge after
its macro write, and it writes only while the FIFO has room for the record
and the records already on their way. The output stage registers
``drn_ready`` and holds three records (its output register and two more), so
that it issues a read only where it has room for the data, and never
overwrites a record when ``drn_ready`` falls.

Losses
~~~~~~

A fail is lost when it arrives at an edge at which its site's FIFO is full
and no record leaves it. A lost fail is counted in
the site's lost count and still counts against its quota. Losses come from
two causes:

* a burst that offers more records than eight a cycle for long enough, and
* a full ring, where nothing is granted until the drain frees slots.

At depth 2 a burst of up to eight records a cycle loses nothing while the
ring has room, and neither do 16 sites failing on two consecutive vectors.
Nine sites failing on every vector for 100 cycles lose 98 of 900 fails, and
all 16 for 50 cycles lose 384 of 800. The reference model, which repeats the
ingress and allocator cycle by cycle, gives these figures, and the interface
description tabulates every burst that the testbench checks.

Quota, counts and stop
~~~~~~~~~~~~~~~~~~~~~~

Each site has a 16-bit quota, a 16-bit fail count, a 16-bit lost count and
a stop bit. A fail at a site that is not stopped is counted; a fail at a
stopped site is ignored and counted nowhere. The counted fail is captured
when its FIFO has room, else it is lost and counted as lost. After the count
is updated, the site stops when the quota is not zero and the count is at
least the quota. The fail that reaches the quota is captured (or lost) as
any other. A quota of zero means no limit. Both counts saturate at 65,535.

A write to CLEAR zeroes the fail count, the lost count and the stop of each
site whose bit is set. A quota write lower than the count stops the site at
its next fail, which is still captured. Where a register write and a fail at
that site are decided at the same edge, the write takes effect first: after
a clear, the fail is captured and the count becomes 1; after a quota write,
the new quota is compared.

Stop path
~~~~~~~~~

The fail is sampled at edge 1, the ingress registers the stop at edge 2,
and the west output register drives ``fail_stop`` after edge 3. A fail
sampled at edge 1 therefore shows on ``fail_stop`` after the third clk_cap
edge, within the four allowed by the sequencer. The spare cycle is kept for
wire delay across the hub.

Time base
~~~~~~~~~

``ts_gray`` is a 32-bit Gray count that steps at most once per clk_ts
cycle. The clk_ts domain has one register, which samples ``ts_gray`` at
every clk_ts edge and has no reset. Each bit crosses to clk_cap through a
two-stage synchronizer. Because clk_ts (10 ns) is slower than clk_cap
(8.333 ns), consecutive clk_cap samples are equal or one Gray step apart, so
every sample is a value that ``ts_gray`` really held. The synchronized value
is converted to binary and registered once more for distribution to the
sites.

The time of a record is the value of ``ts_gray`` that the clk_ts register
held at some instant between six and two clk_cap periods before edge 1 of
that fail. Stamped times never go backwards, across resets too, because no
register of the time path is reset.

Register port
~~~~~~~~~~~~~

The port uses a four-phase handshake on clk_reg. The host holds
``reg_addr``, ``reg_write`` and ``reg_wdata`` stable and raises ``reg_req``.
The block performs the access in clk_cap, raises ``reg_ack`` with
``reg_rdata`` valid for a read, and holds both until the host drops
``reg_req``. The host drops ``reg_req``, the block drops ``reg_ack``, and a
new request may then start.

Internally the clk_reg side captures address, direction and write data in
registers that have no reset and load only when a new transfer starts. It
raises a request level that crosses to clk_cap through a synchronizer. The
clk_cap side performs the access once per request, captures the read data in
registers that have no reset and load only for that access, and raises a done
level that crosses back. Only the handshake levels and the clk_reg state are
reset, so a reset of either side never changes the address, data or read
data of a transfer that the other side is still using.

The clk_reg side sees whether clk_cap is out of reset through a reset
synchronizer on clk_reg that the synchronized ``rst_cap_n`` clears at once.
Only the request register samples it. At the first clk_reg edge at which the
done level is seen and clk_cap is out of reset, the request falls, and
``reg_ack`` rises at that same edge, because it is the busy state of the
transfer with the request low. ``reg_rdata`` loads at every edge at which
the request may fall, from read data that is held from its access on. The
acknowledge, the request level and the read data therefore follow one
decision at one edge. A done level that was raised before ``rst_cap_n`` fell
is never acknowledged after the fall, since the request then stays high and
the access is performed again once the reset has ended.

Each reset clears the handshake levels of its own side. ``rst_cap_n`` clears
the request synchronizer with the rest of the clk_cap logic, so an
acknowledged request is not performed again after the reset. ``rst_reg_n``
clears the done synchronizer, and a new transfer then waits two clk_reg
edges for it to show the done level of clk_cap again. The done level rises
only for a request that clk_cap still sees, so an access whose request was
dropped by ``rst_reg_n`` cannot complete a later transfer.

``reg_rdata`` returns the register's value before the access, for a write
too. A request that meets ``rst_cap_n`` waits and is performed once the
reset has ended. A request performed before the reset whose ``reg_ack`` had
not yet risen is performed again, so a write lands on the cleared registers
and a read returns their value after the reset. A transfer whose
``reg_ack`` rose before ``rst_cap_n`` fell is complete: ``reg_ack`` stays
high until ``reg_req`` falls, and a read returns the value from before the
reset.

Register map
------------

Addresses are word addresses. An address that is not listed reads 0 and
ignores writes.

=======  ==========  ======  ===================================================
Address  Name        Access  Contents
=======  ==========  ======  ===================================================
0x00     ID          RO      0x4643_0002 (0x4643_0001 before release 1.4)
0x01     STOP        RO      bit s: site s is stopped
0x02     CLEAR       WO      1 in bit s clears the fail count, lost count and stop of site s; reads 0
0x03     LEVEL       RO      [11:0] records in the ring (W - D); [25:16] records in the drain FIFO macros as clk_cap
                             sees it; up to three more wait in the output stage and are not counted
0x04     PEAK        RW      highest LEVEL fields since reset or the last write, which restarts both (release 1.4)
0x10+s   QUOTA[s]    RW      [15:0] quota of site s, 0 for no limit
0x20+s   COUNT[s]    RO      [15:0] fails counted at site s since the last clear or reset
0x30+s   LOST[s]     RO      [15:0] fails lost at site s since the last clear or reset
=======  ==========  ======  ===================================================

A read returns the register as it stood before the clk_cap edge at which
the access is performed, so a count that changes at that edge reads its old
value. The ring field of LEVEL counts a record from the second edge after
its grant, so while records flow it may read up to two below the ring's
occupancy.

PEAK was added in release 1.4 as an ECO on release 1.3's layout. Two
registers in the register file hold the peaks. At each clk_cap edge a field
loads its level when the level is higher, or when the edge performs a write
to PEAK, so the write and a new peak at one edge give the same result. The
levels are the ones that LEVEL reads, so PEAK adds no path into the drain
or the ring.

Clocks
------

=========  =========  ===================================  ==========================================
Clock      Period     Source                               Sinks
=========  =========  ===================================  ==========================================
clk_cap    8.333 ns   port ``clk_cap``, west edge          capture logic, banks, drain FIFO port A
clk_drn    16.666 ns  clk_cap divided by 2 in fca_clocks   drain FIFO port B, output stage, port ``clk_drn``
clk_ts     10 ns      port ``clk_ts``, east edge           Gray sampling register
clk_reg    40 ns      port ``clk_reg``, east edge          register port, clk_reg side
=========  =========  ===================================  ==========================================

clk_cap runs at up to 120 MHz, clk_ts at up to 100 MHz and always slower
than clk_cap, and clk_reg at up to 25 MHz, each at any phase to the others.

The divider is a single register on clk_cap. Its output is the clk_drn root
and is forwarded on port ``clk_drn``, so the drain port is timed against the
clock at that pin. clk_ts and clk_reg are asynchronous to clk_cap. Every
crossing and asynchronous input is bounded by ``set_max_delay
-ignore_clock_latency`` of at most 8.333 ns with ``set_false_path -hold``.

In the shift mode ``test_mode`` is high, the scan clock enters on port
``clk_cap`` at 25 MHz (SDC clock ``clk_scan``), and ``fca_clock_mux`` switches
the clk_drn, clk_ts and clk_reg roots to it. ``test_mode`` also bypasses the
reset synchronizers, so that the reset pins control the scan flops directly.
With ``test_mode`` high and ``scan_en`` low the block captures and drains as
in the functional mode, only with every clock taken from ``clk_cap``.

Resets
------

Both resets are active low. ``rst_cap_n`` resets the clk_cap and clk_drn
logic, and ``rst_reg_n`` the clk_reg side of the register port. The clk_ts
register has no reset.

``rst_cap_n`` passes through two synchronizers on clk_cap. The first
asserts asynchronously and releases after two clk_cap edges, and resets the
clk_cap registers. The second has no asynchronous clear, so both edges of
the reset are synchronized. It stops the divider and resets the clk_drn
registers. Because the run level passes that synchronizer and one more
register, clk_drn gives one more full pulse after every fall, rising one
clk_cap edge after the fall (two if it falls in a high phase), and then
stays low. A reset
that falls anywhere in a clk_drn phase therefore never shortens a clk_drn
pulse. clk_cap must run during ``rst_cap_n``.

==========================  ==================================================================================
Reset alone                 Effect
==========================  ==================================================================================
``rst_cap_n`` low           Ring, ingress FIFOs, epoch queue and drain FIFO are emptied and their records lost.
                            Quotas, counts and stops are cleared, ``fail_stop`` and ``drn_valid`` are low,
                            and clk_drn stops low. Fails are ignored and ``drn_ready`` is not read. A register
                            request waits and is performed after the reset, with its own address and data.
``rst_reg_n`` low           ``reg_ack`` is low and ``reg_req`` is ignored. A transfer whose request had
                            already crossed may still be performed once, with its own address and data, or
                            not at all. Capture, drain and registers are not affected.
==========================  ==================================================================================

Minimum lengths: ``rst_cap_n`` low for 16 clk_cap cycles, ``rst_reg_n`` low
for 3 clk_reg cycles. Sixteen cycles cover both synchronizers, the divider's
last high phase and the register-port qualifier on clk_reg. The clk_drn
registers are reset asynchronously, because clk_drn is stopped for the whole
of their reset; the reset asserts while clk_drn is low and releases a full
clk_cap period before its first rising edge. After
``rst_cap_n`` rises, fails sampled at the first two clk_cap edges are
ignored, and those from the fourth edge on are captured. After ``rst_reg_n``
rises, a request may be raised at once and is acknowledged when the block is
ready.

Scan
----

The design has full scan. Ports ``scan_en``, ``test_mode``, ``scan_in[7:0]``
and ``scan_out[7:0]`` stand in the RTL, and ``scan_out`` is driven low until
the chains are stitched after placement. Chains 0 to 6 hold clk_cap
registers, and chain 7 holds the clk_drn, clk_ts and clk_reg registers with a
lockup latch at each change of tree. No chain ends on a synchronizer's first
stage. Clock gates are ``sg13g2_slgcp_1`` with ``scan_en`` on the test
enable.

Units
-----

=================  =====  ================  ======  ==================================================================
Module             Count  Clock             Cells   Contents
=================  =====  ================  ======  ==================================================================
fca_port_west      1      clk_cap           121     site input and stop output registers
fca_ingress        16     clk_cap           7,443   FIFO, quota, fail and lost counts, stop
fca_timebase       1      clk_ts, clk_cap   286     Gray sampling register, synchronizers, Gray to binary, distribution
fca_allocator      1      clk_cap           9,165   epoch queue, grant, write count, free slots, cap
fca_crossbar       1      clk_cap           16,494  16-to-1 record multiplexer for each bank, registered
fca_bank           8      clk_cap           2,168   write register, read-ahead register, counts, one 256x64 macro
fca_drain          1      clk_cap, clk_drn  1,351   sequence-order merge, drain FIFO with two 512x32 macros, output stage
fca_regfile        1      clk_cap           1,507   decode, quotas, clear, status read multiplexer
fca_reg_port       1      clk_reg, clk_cap  379     request/acknowledge port and its handshake crossing
fca_clocks         1      all               29      divider, clock muxes, reset synchronizers
=================  =====  ================  ======  ==================================================================

The cell counts are logic cells after synthesis at an ingress depth of 2
(run place-6), summed over all instances of a module and without the
mapper's 3,285 buffers; the top level adds one cell, for 38,944 in all.

The wrappers are ``fca_sram_sp256x64``, ``fca_sram_dp512x32``,
``fca_clock_gate`` (``sg13g2_slgcp_1``), ``fca_clock_mux``, ``fca_sync`` and
``fca_reset_sync``. The macros are instantiated as ``u_macro`` inside their
wrappers, so that the floorplan finds them as
``g_bank[b].u_bank.u_sram.u_macro`` and ``u_drain.u_sram_lo.u_macro`` and
``u_drain.u_sram_hi.u_macro``.

Floorplan
---------

The die is an L: a square box with its north-east quarter cut away for the
delay-line calibration block of the timing generator. Nothing is placed,
routed or powered in the cut.

================  =====================================================================================
Region            Contents
================  =====================================================================================
West strip        port stage of each site in site order, site 0 at the south; clk_cap and rst_cap_n at mid-height
Hub               ingress units, time distribution, allocator, crossbar, register file and drain merge, around the inner corner
North arm         banks 4 to 7, turned R90 and R270 in two facing pairs, channels running north into the hub
East arm          banks 0 to 3 in R0 and MX as two facing pairs, channels running west into the hub
South row         the two drain FIFO macros side by side, pins facing north into the drain channel
South edge        drain port pins and clk_drn beside the FIFO macros
East edge         ts_gray, clk_ts, register port, clk_reg and rst_reg_n on the lower arm
North edge        scan ports and test_mode on the north arm
================  =====================================================================================

Every macro pin lies on one long edge, on Metal2, and the macros obstruct
Metal1 to Metal4. A pair of banks faces one channel, which holds both banks'
write and read registers. A wire from the hub to the far end of an arm is
registered at both ends: the crossbar output register in the hub and the
bank write register in the channel.

Power
-----

Metal1 follow-pin rails carry the standard cells' supply, and vertical
TopMetal1 straps 4 um wide at a 100 um pitch are the block's supply pins.
TopMetal2 is left to the chip. Each strap reaches the rails through a via
stack three cuts wide, which keeps Metal2 to Metal5 free for routing beside
it. Over the flat macros, horizontal Metal5 straps cross the SRAM supply
pins on Metal4 and join the TopMetal1 straps. The upright banks' supply pins
lie east-west under the TopMetal1 straps, which reach them through stacks of
one cut row, because Metal5 is the only routing layer over those banks.

Sizes and margins
-----------------

Setup at the slow corner with 5% OCV and 0.25 ns uncertainty, after
0.37 ns of scan-flop clock to output and 0.33 ns of setup, leaves about
7.0 ns of logic and wire within one region of the 8.333 ns period. A path
across the L loses about 0.2 ns more of derate on its unshared clock path,
which leaves 6.85 ns. The bank read (5.15 ns clock to output at the slow
corner) is the longest fixed path, so the read register sits in the bank's
channel.

Hold gets one budget of 8% of the standard-cell area. The bank inputs need
up to 1.05 ns of hold at the slow corner and 0.41 ns at the fast one. The plan ties
the bit masks, clock the macros 0.2 to 0.4 ns ahead of the mean register
arrival, and expect about one delay cell for each remaining macro input.
Between the tree and the extracted routed layout the macro inputs lost up
to 0.17 ns of hold at the fast corner, against 0.08 ns elsewhere (run
signoff-3). The flow's repair sessions therefore scale the macros' hold
checks by 1.2, which adds 0.08 to 0.17 ns of margin there on top of the
0.1 ns that every endpoint gets. The sign-off constraints keep the kit's
figures.

Estimated wires come out short. At the global route the nets over 50 fF had
1.15 to 1.21 times as much capacitance once extracted, at the median (run
eco-2), so from the global route on the flow scales estimated wire
resistance and capacitance by 1.2, on top of the kit's 20 ohm cuts and the
sign-off's corner capacitance (1.12 times nominal at slow, 0.88 at fast).
The routed ECO repairs setup to 0.1 ns of margin, because even then a
round's extraction read up to 0.09 ns below its own estimate (run eco-3).

The skew limit of 0.6 ns counts the SRAM clock pins with the registers of
their clock. With the macros 0.2 to 0.4 ns ahead of the mean register
arrival, the latest register may arrive at most 0.2 ns after the mean, and
the earliest register no earlier than the earliest macro pin, at every
corner after routing. Run route-4e did not reach that split at global
route: at the slow corner its clk_cap registers arrived from 0.38 ns before
to 0.36 ns after their mean, and the macro pins 0.09 to 0.41 ns before it,
for 0.768 ns in all.

After routing the registers alone spanned 0.45 ns at slow, from 0.17 ns
before to 0.28 ns after their mean (trial clk-7 of run clk-1), so with a
macro lead of 0.3 ns or more the limit cannot hold. The routed ECO's first
round therefore reads each macro clock pin's lead on the extracted
parasitics and, where it is more than 0.25 ns, puts buffers in series
before the pin's buffer until it comes to 0.22 ns (``ECO_MACRO_LEAD``),
the low end of the planned lead. The earliest macro pin then lies about
0.22 ns before the mean and the latest register about 0.3 ns after it,
which leaves some 0.08 ns of the limit. A pin that leads by less is left,
since a later macro clock costs no skew, and routed hold is met with it.

The global router keeps a clock net on Metal4 and Metal5 only while the
net holds no register or macro clock pin; any such net is routed on the
signal layers. The tap stage therefore hangs each macro clock pin
through a buffer beside the pin, so that every long clock wire belongs to a trunk
net, and it takes tree buffers whose loads lie more than 300 um away to the
middle of those loads (run clk-1). A macro's lead after the tree is no
promise for the routed design: the north banks' grew from 0.37 ns after the
tree to 0.457 ns routed in release 1.0, and with the pin buffers the leads
moved by up to 0.09 ns either way from the tree to global route (trial
clk-7 of run clk-1).

Metal4 is blocked over the flat east banks and Metal5 runs across them, so
a clock net from one east channel to the next has to go round a bank pair:
up to 1,100 um of wire where the channels lie 260 um apart, and 0.23 to
0.42 ns of slew at slow on six trunk nets (run clk-1). Signals, clocks
among them, stay on Metal1 to Metal5; TopMetal1 is the grid's. With those
nets on TopMetal1 a trial passed every own clock check (signoff-10), which
confirms the cause but misses the layer target, so it was not kept.
Within Metal5 the routed ECO cuts each such wire: a session of its own on
the detailed route, before the first round, drives the far sinks of every
clock net over 0.225 ns of slew through a repeater of the driver's cell,
placed halfway along the net's global route when that is longer than
500 um, and moves a far dummy load of the tree builder beside its driver.
A repeater makes its far sinks about 0.1 ns later and the driver's other
loads about 0.1 ns earlier at slow (trial clk-14 of run clk-1), so it comes
before the first round, whose macro lead step reads the new arrivals
extracted, and it takes only nets within 5 ps of the limit or over it:
with a threshold of 0.20 ns, a repeater on a net at 0.221 ns made the
latest clk_cap registers 0.105 ns later (run signoff-12).

Clock pins must see a slew of 150 ps at the typical corner. In the kit's
tables a buffer's output slew at the slow corner is 1.54 times that at
typical, and the wire's share changes little, so both SDCs limit clock
paths to 0.23 ns (``set_max_transition -clock_path``), which the slow corner
binds.

The ingress depth moves the size most. It is set in ``fca_pkg`` from the
first synthesis, counted by unit in runs/. Synthesis gives 35,050 logic cells
at depth 1, 38,877 at depth 2 and 45,822 at depth 3 (run synth-depth). Depth
1 loses every other fail of a site that fails on every vector, so depth 2 is
the nearest to the planned 31,000 among the depths that lose nothing there.
The crossbar is the largest unit (about 16,500 cells), because its selects
map to AND-OR trees.

The box is 2,000 um square, fixed at RTL freeze, so the L covers 3.0 mm2.
The macros and their 10 um halos take 1.231 mm2 of it, which leaves
1.769 mm2 of free area. The first routed pass placed 889,207 um2 of
standard cells (run signoff-3), 50.3% of that free area, so timing closure
has about 1.7 points before the utilization target of 52% is reached. At
this box the macro placement leaves:

=============================  ==========  ===================================================================
Place                          Size (um)   How it follows from the box
=============================  ==========  ===================================================================
East arm channels              101.9       height between the drain channel and the inner corner, less four banks and their halos, in two
North arm channels             120         set; the stack of 735.1 is centred in the 940 between the west strip and the inner corner
North banks above the corner   203.8       bank bottom at 1,193.8, inner corner at 990
South row                      1,591.3     end of the FIFO row, against the core edge at 1,990
=============================  ==========  ===================================================================

Each macro is shifted by less than half a track so that the Metal2 tracks
along its pin edge pass through every pin.
