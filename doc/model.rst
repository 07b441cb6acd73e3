Ordering models
===============

The ring is the part of hornshark-fca that can lose, repeat or reorder a
record, so its rules are checked in two small Murphi models before the
allocator, bank and drain RTL. ``make model`` builds and runs both with
rumur (four threads, C compiled with ``-O2 -mcx16``) in ``build/model``.
It is not part of CI. Every run must end with "No error found" within five
minutes.

Both models check the same four things:

* slot ownership: no write onto an unread record, no read of an unwritten
  slot or drain FIFO entry, one access a cycle on a bank port;
* data: every record is held in exactly one place and arrives unchanged;
* order: records leave in capture-cycle order;
* progress: no reachable state stops with records held while the drain is
  able to accept them.

Message model
-------------

``model/fca_messages.m`` treats the ring and the drain FIFO as messages
between units that run in any interleaving. The allocator sends record n to
bank n mod 2 while the drain count it last saw leaves a free slot. The bank
writes it, reads ahead into its read register, and the drain copies the
register in sequence order into the FIFO and sends the bank a take. The
drain count, the take, and the two FIFO pointers each reach the other side
after any delay. A record is its sequence number, so the port checks each
record against the next number it expects. A write, read or take that
meets a slot, register or entry in the wrong state is an error.

=====================  ==========================================
Size                   Value
=====================  ==========================================
banks                  2, two words each (ring of 4)
write lane per bank    2 records in flight
drain FIFO             2 entries
output stage           3 records, one port B read in flight
=====================  ==========================================

It leaves out the epoch queue and the grant rule, which the pipeline model
covers, and the clocks. It found no fault. It shows that an old drain count
at the allocator and old pointers on either side of the FIFO are safe,
because each only makes the other side wait.

Pipeline model
--------------

``model/fca_pipeline.m`` repeats the allocator, crossbar, banks and drain
cycle by cycle, with one rule per clk_cap edge. Every register is computed
from the values before the edge, as in the RTL:

* ingress push and ``at_risk`` from the FIFO fill and ``grant_q``;
* the budget (two, the free slots from ``write_count - drain_count``, and
  the cap of one below the low-water mark with no site at risk);
* grants from the oldest epoch, then from the next one without the sites
  just granted, and the k-th grant to bank ``(write_count + k) mod 2``;
* the crossbar register, the bank write register, the write one edge
  later, and the read-ahead with write priority and local counts;
* the sequence-order take and the registered ``take`` pulse.

Fails at each site, the drain FIFO's room and its low-water flag are free
inputs in every cycle, so all traffic and every drain FIFO level are
covered. A scoreboard picks one captured record and tags every other record
as older, of the same cycle, or younger. The tracked record must arrive
unchanged, after every older record and before every younger one. Picking
every record in turn covers every pair.

The model is run in two configurations, because one with the scoreboard and
two words a bank did not finish in five minutes.

==============  =====  =====  =====  =======  ==========  =========  =========
Run             Sites  Banks  Words  Ingress  Scoreboard  States     Time
==============  =====  =====  =====  =======  ==========  =========  =========
ring            3      2      2      2        no          410,792    36 s
order           3      2      1      2        yes         1,445,452  170 s
message model          2      2                           156,240    under 1 s
==============  =====  =====  =====  =======  ==========  =========  =========

Times are for four threads. With one word a bank a bank is never written
while it holds an unread slot, so write priority and a lagging read-ahead
are only covered by the ring run, and data and order only by the order run.

The pipeline model leaves out:

* the round-robin pointer, which is held at site 0 (it only moves the wait
  among the sites of one epoch, and it tripled the state space);
* the drain FIFO and output stage, which the message model covers;
* time, vector and mask fields, quotas and stops.

Findings and decisions
----------------------

The read-ahead rule must count a read in flight as a full read register.
The wording "the read register is empty or is emptied at that edge" allows
a second read in the cycle after the first, because the register is still
empty then. The second read then lands on the first record in the cycle
that the drain takes it, the take clears the register, and the drain waits
for ever on a record that is gone. The model stopped with "pipeline
stalled while holding records" after six cycles; the trace is kept in
``model/read_in_flight.trace``. The rule is therefore: a bank
reads at an edge at which it is not written, its write count differs from
its read count, and neither a record nor a read in flight occupies the read
register, unless a take is high in that cycle. The counterexample is also a
planted fault of the sign-off configuration (``tests/faults/read_in_flight.patch``):
with the literal rule in a copy of the RTL, every testbench run fails.

With this rule the read-ahead also covers a lagging bank. A bank that is
written in every cycle falls behind the others, but the allocator counts
free slots only from the drain count, and the drain moves record n only
after its bank has read it. Both runs hold the ring at exactly its slots
and find no write onto an unread record.

The model also settles:

* ``take`` is a registered pulse. The bank treats its read register as empty
  in the cycle in which ``take`` is high and reads at the edge that ends it,
  so the long wire from the hub feeds only the read enable.
* The drain FIFO counts an entry readable from the edge of its macro write,
  so port B reads it at the next clk_drn edge at the earliest.
* The output stage reads port B only when its three registers can hold
  every record already held or in flight. It needs no prediction from
  ``drn_ready``, and a fall of ``drn_ready`` can never overflow it.
