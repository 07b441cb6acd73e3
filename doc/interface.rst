hornshark-fca interface
=======================

hornshark-fca takes the fails of 16 sites from the compare logic, stamps
each one with the tester time and hands the records to the result bridge in
capture order. Software sets a quota per site over the register port, and a
site that reaches it raises its stop to the sequencer. This document lists
what can be seen at the ports and in the registers, so that a testbench can
be written from it alone. The design behind it is described in the
specification.

Ports
-----

Every synchronous port is sampled or launched on the rising edge of its
clock. The budget is the external input or output delay that the block must
meet, with 0 ns as the minimum.

================  =====  ===  ========  =====  ==========  ===============================================================
Port              Width  Dir  Clock     Side   Budget      Meaning
================  =====  ===  ========  =====  ==========  ===============================================================
``clk_cap``       1      in   \-        west   \-          capture clock, at most 120 MHz (period 8.333 ns or longer); must run during ``rst_cap_n``
``rst_cap_n``     1      in   async     west   \-          capture reset, active low, clears clk_cap and clk_drn logic
``fail_valid``    16     in   clk_cap   west   3.7 ns      bit s: site s failed in this cycle
``fail_mask``     64     in   clk_cap   west   3.7 ns      bits 4s+3:4s: failing pins of site s, pin 0 in bit 4s
``fail_vector``   24     in   clk_cap   west   3.7 ns      vector address of this cycle, shared by all sites
``fail_stop``     16     out  clk_cap   west   3.7 ns      bit s: site s is stopped
``clk_drn``       1      out  \-        south  \-          drain clock, clk_cap divided by 2 (16.666 ns)
``drn_data``      64     out  clk_drn   south  7.5 ns      record, valid with ``drn_valid``
``drn_valid``     1      out  clk_drn   south  7.5 ns      ``drn_data`` holds a record
``drn_ready``     1      in   clk_drn   south  7.5 ns      the bridge takes the record at this edge
``clk_ts``        1      in   \-        east   \-          time base clock, at most 100 MHz (period 10 ns or longer) and always slower than clk_cap, any phase
``ts_gray``       32     in   clk_ts    east   4.5 ns      tester time as a Gray count, at most one step per clk_ts cycle
``clk_reg``       1      in   \-        east   \-          register port clock, at most 25 MHz (period 40 ns or longer), any phase to clk_cap
``rst_reg_n``     1      in   async     east   \-          register port reset, active low, clears the clk_reg side
``reg_addr``      8      in   clk_reg   east   18 ns       word address, held while ``reg_req`` is high
``reg_write``     1      in   clk_reg   east   18 ns       1 for a write, held while ``reg_req`` is high
``reg_wdata``     32     in   clk_reg   east   18 ns       write data, held while ``reg_req`` is high
``reg_req``       1      in   clk_reg   east   18 ns       request level of the four-phase handshake
``reg_ack``       1      out  clk_reg   east   18 ns       acknowledge level of the four-phase handshake
``reg_rdata``     32     out  clk_reg   east   18 ns       register value before the access, valid while ``reg_ack`` is high
``scan_en``       1      in   clk_scan  north  30%         scan shift enable, low in functional mode
``test_mode``     1      in   \-        north  30%         selects the scan clock on every tree, low in functional mode
``scan_in``       8      in   clk_scan  north  30%         scan chain inputs
``scan_out``      8      out  clk_scan  north  30%         scan chain outputs, low until the chains are stitched
================  =====  ===  ========  =====  ==========  ===============================================================

The drain port is timed against ``clk_drn`` at its pin. A testbench drives
``drn_ready`` from ``clk_drn`` and samples ``drn_valid`` and ``drn_data`` at
its rising edges. Each clk_drn edge coincides with a rising edge of clk_cap.

Records
-------

=========  ======  =====================================================
Bits       Field   Meaning
=========  ======  =====================================================
63:32      time    tester time of the capture cycle, binary
31:8       vector  ``fail_vector`` of the capture cycle
7:4        site    site number, 0 to 15
3:0        mask    ``fail_mask`` bits of that site, stored as presented
=========  ======  =====================================================

A fail is ``fail_valid[s]`` high at a rising edge of clk_cap, which is called
edge 1 of that fail. A fail with an all-zero mask is still a record.

The time of a record is a value that the block's clk_ts sampling register
held at some instant between six and two clk_cap periods before edge 1.
That register takes ``ts_gray`` at every rising edge of clk_ts and is never
reset, so stamped times never go backwards, through either reset too. The
count wraps from 0xFFFF_FFFF to 0 like the time base itself.

Records leave in capture-cycle order. Records of one capture cycle share
their time and vector, and the order among them is free. No record is
delivered twice.

Drain port
----------

A record moves at a rising edge of clk_drn at which ``drn_valid`` and
``drn_ready`` are both high. ``drn_valid`` stays high and ``drn_data``
stays unchanged until the record moves. While the block holds records and
``drn_ready`` is high, one record moves every clk_drn cycle. A burst of up
to seven sites failing on every vector from an empty ring leaves no idle
drain cycle from the fourth record on. At eight records a cycle every bank is
written in every cycle, so the drain may wait until the burst ends or the
ring fills. A lone fail raises ``drn_valid`` within 13 clk_cap edges of its
edge 1 while ``drn_ready`` is high.

Register port
-------------

A transfer is a four-phase handshake on clk_reg:

1. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``.
2. The block performs the access once, at one rising edge of clk_cap, and
   raises ``reg_ack``. For any access ``reg_rdata`` holds the value that the
   register had before that edge, and stays unchanged while ``reg_ack`` is
   high.
3. The host drops ``reg_req``, and the block then drops ``reg_ack``.
4. A new request may start once ``reg_ack`` is low.

The delay from ``reg_req`` to the access edge is set by the synchronizers
and is not part of the interface. The testbench measures it by reading the
count of a site that fails on every vector. While neither reset is
asserted and clk_cap runs at 120 MHz, ``reg_ack`` rises within 10 clk_reg
cycles of ``reg_req`` (12 clk_cap cycles in test mode), including the first
transfer after ``rst_reg_n``. The clk_cap side takes about six clk_cap
cycles from the request's crossing to the done level's, so with a slower
clk_cap the delay in clk_reg cycles grows.

Registers
---------

Addresses are word addresses. An address that is not listed reads 0 and
ignores writes. A write to a read-only register is ignored and returns the
register's value.

=========  ==========  ===========  ======  ================================================================
Address    Name        Reset        Access  Bits
=========  ==========  ===========  ======  ================================================================
0x00       ID          0x4643_0002  RO      [31:0] block identifier (0x4643_0001 before release 1.4)
0x01       STOP        0            RO      [15:0] bit s: site s is stopped
0x02       CLEAR       0            WO      [15:0] 1 in bit s clears COUNT, LOST and the stop of site s; reads 0
0x03       LEVEL       0            RO      [11:0] records in the ring, 0 to 2,048; [25:16] records in the drain FIFO
                                            macros, 0 to 512; up to three more wait in the output stage and are not counted
0x04       PEAK        0            RW      [11:0] highest ring level; [25:16] highest drain FIFO level; a write of any data
                                            restarts both (release 1.4; reads 0 before)
0x10+s     QUOTA[s]    0            RW      [15:0] fail quota of site s, 0 for no limit; [31:16] read 0
0x20+s     COUNT[s]    0            RO      [15:0] fails counted at site s, saturating at 65,535
0x30+s     LOST[s]     0            RO      [15:0] counted fails of site s that were lost, saturating at 65,535
=========  ==========  ===========  ======  ================================================================

The ring field counts a record from the second edge after its grant, so
while records flow it may read up to two below the ring's occupancy. A ring
kept full while records flow reads 2,046, and PEAK with it.

PEAK keeps the highest levels that LEVEL has shown. The level at a clk_cap
edge is the value that a read of LEVEL at that edge returns. At every edge
each field of PEAK takes the higher of its value and that edge's level, so
a read of PEAK returns the highest level at any earlier edge since reset or
since the last write to PEAK. A write to PEAK, whatever its data, sets both
fields to the levels of its access edge. For example, a ring that filled to
2,048 and has drained to 900 reads 2,048 in PEAK[11:0]. A write then sets
that field to 900, and a read a few edges later returns 900 while the ring
keeps draining. PEAK is new in release 1.4 and reads 0 in earlier releases.

Fails, quotas and stops
-----------------------

Every fail is decided at its edge 2. A fail at a stopped site is ignored and
counted nowhere. Any other fail is counted in COUNT, and it is captured if
its site's ingress FIFO has room, or lost and counted in LOST if not. The
site then stops when its quota is not zero and COUNT has reached it. The
fail that reaches the quota is captured like any other. Only CLEAR and
``rst_cap_n`` lower a stop; a quota write does not.

The ingress FIFO holds ``INGRESS_DEPTH`` records (2 in this release) and
takes a new record at the edge at which one leaves. A record leaves its FIFO
two cycles after it is written, or later while the allocator is busy or the
ring is full. A fail is lost when it arrives at an edge at which its site's
FIFO is full and no record leaves it. A fail arrives at its edge 2, where it
is decided. One site failing on every vector therefore never loses a record,
and a full ring loses fails once the FIFOs are full. At every site the
records that are never delivered equal LOST exactly.

``fail_stop[s]`` rises after the third edge of the fail that stops site s,
which is within the four that the sequencer allows. A clear lowers it after
the edge that follows the access edge of the clear.

Bursts
~~~~~~

Which site loses a fail depends on the round-robin pointer. The pointer is
a register, so both epochs of a cycle are scanned from its value at the
start of the cycle, and only grants from the oldest epoch move it. With nine
sites failing on every vector this puts the losses on three sites. A fail
at site 15 that is granted alone leaves the pointer at 0, and cycles without
a grant leave it there, so a burst that follows loses a known number of
fails at each site.

The reference model gives the losses of a burst from an empty ring at
depth 2. It runs the ingress and grant rules cycle by cycle. The cap of
seven grants a cycle depends on the drain FIFO level, and the pointer at the
start of a burst depends on earlier traffic, so the model runs every choice
of both. The totals below are the same for all of them unless a range is
given, and the testbench holds each site's LOST within the model's range.

==========================================================================  =======  ==========
Burst                                                                       Offered  Lost
==========================================================================  =======  ==========
5 sites on every vector, 150 cycles                                         750      0
6 sites on every vector, 150 cycles                                         900      0
7 sites on every vector, 150 cycles                                         1050     0
8 sites on every vector, 150 cycles                                         1200     0
sites 0 to 8 on two of every three vectors                                  720      0
12 sites on two of every three vectors                                      720      0
15 sites on two of every three vectors                                      900      174
16 sites on two consecutive vectors                                         32       0
16 sites on two of every three vectors                                      640      152
12 sites on three of every four vectors                                     900      100
9 sites on every vector, 100 cycles                                         900      98
16 sites on every vector, 50 cycles                                         800      384
site 15 alone, 6 idle vectors, then 9 sites on every vector for 100 cycles  901      98
four epochs queued, then two finished in one cycle (six short sequences)    628      138 to 142
one site on every vector, 1,000 cycles                                      1000     0
==========================================================================  =======  ==========

The row of four queued epochs is six short sequences, each followed by
five idle vectors. These are the site masks (bit s for site s) of their
vectors in hex:

1. ffff da81 ffff 30bd 0840 ffff ffff 2e75 4cd4 36fc
2. 4008 ffff 82b7 ffff 0040 ffff ffff ffff ff61 0820 8100 00a0
3. 0010 0001 fca4 ffff 8001 ffff ffff ffff d70c 43a5 1002 2002
4. 0100 ffff ffff 4d5f 0208 ffff ffff 0afe b1b4 ffff
5. 8000 ffff 8bab 1800 ffff ed5c 0280 0361 ffff 0420
6. 0100 ffff 4040 ffff 72a7 0808 ffff ffff ffff ffff ffff 2200

Where requests meet
-------------------

======================================================  =================================================================
Case                                                    Outcome
======================================================  =================================================================
Quota write and a fail of that site at one edge         The write takes effect first, so the fail is compared with the
                                                        new quota. A quota below COUNT stops the site at this fail,
                                                        which is captured.
Quota write below COUNT with no fail at that edge       Nothing happens until the site's next fail, which is captured
                                                        and stops the site.
Clear and a fail of that site at one edge               The clear takes effect first. The fail is captured and COUNT
                                                        reads 1 afterwards, also when the site was stopped before.
Clear at the edge where a fail reaches the quota        The clear takes effect first. COUNT becomes 1 and the site does
                                                        not stop unless its quota is 1.
Read of COUNT, LOST, STOP, LEVEL or PEAK at an update   The read returns the value before that edge.
edge
Write to PEAK at an edge where a level is a new peak    The write takes effect first, so each field holds that edge's
                                                        level, the new peak included. The other field also restarts
                                                        from its level, which may be below its old peak.
Records of one capture cycle                            Any order among them, all before the next cycle's records.
Register request while ``rst_cap_n`` is asserted        The request waits and is performed once the reset has ended,
                                                        with its own address and data. A request performed before the
                                                        reset whose ``reg_ack`` had not yet risen is performed again,
                                                        so a write lands on the cleared registers and a read returns
                                                        their value after the reset. A transfer whose ``reg_ack`` rose
                                                        before ``rst_cap_n`` fell is complete: ``reg_ack`` stays high
                                                        until ``reg_req`` falls, and a read returns the value from
                                                        before the reset.
``rst_reg_n`` during a transfer                         The host drops the transfer. A write lands once, whole, or not
                                                        at all. A read result is not returned. A ``reg_req`` that is
                                                        still high when ``rst_reg_n`` ends starts a new transfer.
``drn_ready`` while ``rst_cap_n`` is asserted           Not read. ``drn_valid`` is low.
======================================================  =================================================================

Resets
------

Both resets are active low and asserted asynchronously. They may be
asserted alone or together, at any time.

===============  ==================  ==================================================================================
Reset            Minimum length      Effect
===============  ==================  ==================================================================================
``rst_cap_n``    16 clk_cap cycles   Ring, ingress FIFOs, epoch queue and drain FIFO are emptied and their records lost.
                                     QUOTA, COUNT, LOST, PEAK and the stops read 0, ``fail_stop`` is low and
                                     ``drn_valid`` is low. Fails are ignored and ``drn_ready`` is not read. The clk_reg
                                     side and the time base carry on.
``rst_reg_n``    3 clk_reg cycles    ``reg_ack`` is low and ``reg_req`` is ignored. A transfer whose request had
                                     already crossed may be performed once, with its own address and data, or not at
                                     all. Capture, drain and registers are not affected.
===============  ==================  ==================================================================================

After ``rst_cap_n`` rises, fails sampled at the first two clk_cap edges are
ignored and those from the fourth edge on are captured. A fail at the third
edge may go either way, so the testbench drives none there. A register
request raised in the first clk_reg cycle after the reset is performed once
the block is ready. The first record after the reset is one that was
captured after it.

After ``rst_reg_n`` rises, a request may be raised at once and is
acknowledged when the block is ready.

clk_drn through a reset
~~~~~~~~~~~~~~~~~~~~~~~

clk_drn changes only at rising edges of clk_cap. While the block runs, every
high and every low phase lasts exactly one clk_cap period. After
``rst_cap_n`` falls, clk_drn gives one more full pulse, rising one clk_cap
edge after the fall (two if it falls in a high phase), and then stays low.
Within 12 clk_cap cycles of the fall, clk_drn is stopped low,
``drn_valid`` is low and no record moves. Until then a record that was
already presented may still move, and it is one captured before the reset.
After the reset clk_drn restarts with a full high phase, rising within 5
clk_cap edges of ``rst_cap_n`` rising. There is never a runt pulse.

Test mode
---------

With ``test_mode`` high and ``scan_en`` low the block captures and drains as
in functional mode, except that clk_drn and the clk_ts and clk_reg roots
follow clk_cap, and ``rst_cap_n`` and ``rst_reg_n`` reach the registers
without their synchronizers. The drain port then moves up to one record per
clk_cap cycle. A ``rst_cap_n`` pulse that falls and rises between two
clk_cap edges empties the block and clears every quota, count and stop at
once. ``drn_valid`` and ``fail_stop`` are low while the pin is low, fails
sampled from the next edge on are captured, and no record from before the
pulse is delivered after it. The time path has no reset and fills in four
clk_cap edges, so after power-up the first ``rst_cap_n`` pulse must come
after the fourth edge.

Checking
--------

The testbench ``hornshark_fca_tb`` drives the ports as described here and
compares every record with the fails it drove, in any order within a capture
cycle. It checks order, time, vector, site and mask, that no record comes
twice, and that the missing records of each site equal its LOST count. The
burst losses come from ``model/fca_ref.py``, which also writes the register
map that the register run compares against. Every run also checks that
``reg_ack`` stays high until ``reg_req`` falls and the response bounds given
above.

================  ======================================================================================
Run               What it covers
================  ======================================================================================
workload          random fails well beyond the drain rate for 24,000 cycles with ``drn_ready`` high,
                  register reads alongside, time wrapping at 0xFFFF_FFFF, ``FIGURE drain_permille``
bursts_small      5 to 8 sites on every vector from an empty ring: no loss, no idle drain cycle for 5 to 7
bursts_large      9 to 16 sites on two of three vectors and similar, losses against the model, a burst
                  after a lone fail at site 15 that fixes the pointer, and sequences that queue four epochs
single_site       one site on every vector for 1,000 cycles, quotas 0, 1, 3 and 65,535, stop timing, clear,
                  COUNT saturating after 65,540 fails
overflow          ring and drain FIFO full with ``drn_ready`` low and two sites stopping, then release;
                  eight sites on every vector with the drain FIFO above its mark and the port random
ready_random      ``drn_ready`` random with low runs of one to four cycles
registers         every address after reset, written and read back; quota write, clear, clear against a
                  stop and status reads, each at the edge of a fail
reset_drn         ``rst_cap_n`` asserted in high and low phases of clk_drn at several offsets
reset_alone       each reset alone in traffic, a write held over ``rst_cap_n``, first access after each,
                  lone fails into an empty block in every bank at both clk_drn phases, then with
                  ``test_mode`` high ``rst_cap_n`` pulses between two clk_cap edges with the ring full and
                  in traffic, a 300 ps pulse in each clk_cap cycle of a write and the write after it, and
                  both resets in each cycle of a write followed by twelve fails at its site
reset_min         both resets at their minimum lengths, alone and together, from random traffic
reset_transfer    each reset in each clk_reg cycle of a write and of a read; ``rst_cap_n`` falling just
                  after, between and just before the clk_reg edges of a write and of a read, judged by
                  whether ``reg_ack`` had risen, with the next write at once or later; with ``test_mode``
                  high, ``rst_reg_n`` for three clk_cap cycles in each cycle of a write, with ``reg_req``
                  held over it or a write elsewhere raised just after
peak              (release 1.4) PEAK through a burst that fills the ring to 2,048 with ``drn_ready`` low, the
                  drain FIFO's peak, a write in mid-burst while the ring drains, a write at the edge of a
                  new ring peak, and ``rst_cap_n``
================  ======================================================================================

The peak run belongs to release 1.4's bench. On a release 1.3 block it fails,
because PEAK reads 0 there.
