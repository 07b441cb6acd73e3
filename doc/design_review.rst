Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan. Each worked concrete cases through it and reported the faults that it
could show. The table keeps every fault that held, with its fix and the test
or run that covers it. Cases R1 to R12 come from the first round and S1 to S5
from the second, which read the plan after the first fixes. Cases E1 to E5
come from a third reading, of the plan for release 1.4, the PEAK register
made as an ECO on release 1.3's layout. Cases P1 to P3 come from a reading
of release 1.3's register port against the reset rules, and were mended in
release 1.3.1.

Severity is high where records are lost or corrupted or the block cannot
meet a target, and medium where a corner case or a budget is wrong.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - From empty, k sites fail on every vector. The writes take banks wp to
       wp+k-1 and the drain may read only bank r mod 8 when it is free. The
       port gives 850 to 0 permille for k = 5 to 8 while the ring holds
       records.
     - high
     - Every bank reads ahead into its own read register when it is not
       written, the drain merges the eight read registers in sequence order,
       and below a drain FIFO mark the allocator grants at most seven a cycle.
       At eight records a cycle the cap gives way to S3, so the drain waits
       until the ring fills and nothing is lost.
     - Bench runs ``bursts_small`` (k = 5 to 8) and ``workload``
       (drain_permille); pipeline model progress check.
   * - R2
     - Sites 0 to 8 fail on two of every three vectors. Granting only from the
       oldest epoch gives 8, 1, 8, 1 and loses 81 of 360 records at depth 2
       with the ring 80% empty.
     - high
     - Grant up to eight from the two oldest epochs, the oldest first, leaving
       out sites already granted in that cycle.
     - Bench run ``bursts_large``; both models check order.
   * - R3
     - Site 5 fails on every vector alone. With a two-cycle loop, depth 1
       drops every other fail, and a quota of 100 stops the site with 50
       records.
     - high
     - The FIFO pushes at the edge at which it pops, the loop latency is
       stated, and the depth is chosen only among depths at which this case
       loses nothing.
     - Bench run ``single_site``.
   * - R4
     - With horizontal north banks, a 95.5 um corridor beside the notch has
       about 277 north-south tracks for at least 556 bank wires.
     - high
     - Banks 4 to 7 turned R90 and R270 as two facing pairs with channels
       running straight into the hub.
     - First global route congestion map of the north arm; CI floorplan check
       of macro orientation.
   * - R5
     - With the first arrangement no box reaches 52% utilization.
     - high
     - Turned north banks, a narrow west strip, the FIFO macros on a south
       row, and the box derived from the cell area and both arm stacks.
     - Utilization figure of the placed and routed design; outline fixed at
       RTL freeze.
   * - R6
     - With the ring full, a dropped fail at site 3 is pushed with its epoch,
       and serving it writes a stale record or takes a later one early.
     - medium
     - The epoch mask holds only records written into an ingress FIFO.
     - Bench run ``overflow``; message model.
   * - R7
     - The drain FIFO returns data a cycle after its read. With one read in
       flight, drn_ready low for two cycles overwrites a record behind a
       single skid register.
     - medium
     - The output stage registers drn_ready and holds three records, and
       issues a read only where it has room for the data.
     - Bench run ``ready_random``.
   * - R8
     - At depth 1, all 16 sites failing in two consecutive cycles lose 8 of
       32 records, against none at depth 2.
     - medium
     - The specification states which bursts lose fails at the chosen depth.
     - Bench run ``bursts_large`` against the reference model's loss
       figures. With the specification's two-cycle loop the model gives 16
       of 32 lost at depth 1, and none at the chosen depth 2.
   * - R9
     - A reset of the clk_ts domain clears many Gray bits at once, and the
       synchronizers can see a mix of old and new halves.
     - medium
     - The clk_ts domain has no reset, and its sampling register only ever
       holds values one Gray step apart.
     - Every bench run checks each record's time window and that stamped
       times never go backwards, across both resets; sign-off crossings.
   * - R10
     - rst_cap_n falls 0.1 ns after the divider rises, and an asynchronous
       reset gives a 0.1 ns clk_drn pulse.
     - medium
     - The divider is reset synchronously and stops after a full high phase.
       S2 tightens this further.
     - Bench run ``reset_drn``: every clk_drn phase checked with rst_cap_n
       falling in each phase.
   * - R11
     - The locked ceiling of 62,000 cells lets a 93,000-cell netlist pass the
       size check.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half, and the design is held to 31,000 by the
       sizing rule.
     - Cell count by unit at every synthesis, in runs/.
   * - R12
     - The first budget left out 0.7 ns of scan flop clock to output and
       setup, and 0.2 ns of derate on unshared clock paths.
     - medium
     - 7.0 ns within a region and 6.85 ns across the L.
     - Placed timing at the slow corner with scan flops, clock gates, OCV and
       uncertainty.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A count of slots freed by bank reads is not in sequence order. With
       bank 0 unable to read record 8 while the other banks read ahead, the
       allocator counts 40 free slots when only 39 are usable in sequence, and
       record 2,056 overwrites the unread record 8.
     - high
     - The allocator counts slots free from the drain count, which advances
       strictly in sequence order. A record that the drain has moved has been
       read from its bank.
     - Pipeline model (a lagging bank); bench run ``overflow``.
   * - S2
     - The reset that stops the divider asserts asynchronously. If it falls
       inside the divider's setup window, the divider can go metastable and
       send a short pulse on clk_drn. Simulation and static timing do not see
       it.
     - medium
     - The divider and the clk_drn registers are reset from a plain two-stage
       synchronizer of rst_cap_n with no asynchronous clear, so both edges of
       the reset are synchronized to clk_cap.
     - Bench run ``reset_drn`` (clk_drn phases); the sign-off crossing check
       holds the divider's run level to synchronizer structure. Simulation
       cannot show metastability, so the structure is the real cover.
   * - S3
     - From an idle block the drain FIFO is below its mark, and the cap of
       seven grants lets the backlog of an eight-site burst grow by one record
       a cycle until fails are lost, with nearly 2,000 slots free.
     - high
     - The cap gives way to eight whenever a site is at risk, that is when its
       ungranted records plus its next fail would fill its FIFO.
     - Bench run ``bursts_small`` with eight sites on every vector: no loss
       while the ring has room.
   * - S4
     - rst_reg_n alone clears the held address and data of a transfer whose
       request has already crossed, so clk_cap can write 0 or a partial value.
       rst_cap_n can likewise clear read data that clk_reg is about to return.
     - high
     - Address, direction, write data and read data are held in registers
       without reset that load only for a new transfer. Only the handshake
       control is reset.
     - Bench run ``reset_transfer``: each reset in each cycle of a register
       transfer.
   * - S5
     - Clearing a stop, or writing a quota below the count, has several
       readings, and each changes the records and fail_stop.
     - medium
     - The specification settles it: a clear zeroes the counts and the stop, a
       fail stops the site when the new count is at least a nonzero quota, and
       a register write takes effect before a fail decided at the same edge.
     - Bench run ``registers``; reference model.

Register port at resets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clk_cap reset state reached 34 clk_reg registers as data (the
       request, ``reg_ack`` and the ``reg_rdata`` enables), so when
       ``rst_cap_n`` fell at the edge of an acknowledge they could disagree.
       With ``reg_ack`` risen and the request kept, QUOTA[5] = 9 was written
       again after the reset and acknowledged the next transfer, and
       QUOTA[6] = 4 was lost.
     - high
     - The request register alone samples the clk_cap reset state, and
       ``reg_ack`` is the busy state with the request low, so one decision
       at one clk_reg edge sets the acknowledge, the request level and the
       read data. The crossing entry of the clk_cap reset gives that reason.
     - ``tests/reg_port_force.sh`` (the split forced for one edge) and its
       fault test on release 1.3's port; bench run ``reset_transfer``;
       crossing check with and without the entry (signoff-15).
   * - P2
     - In test mode a ``rst_cap_n`` pulse shorter than a clk_cap period left
       the request synchronizer set while it cleared the done level, so an
       acknowledged write was performed again after the pulse, and a
       request from power-up was performed after a pulse of both resets.
     - high
     - The request synchronizer clears with the clk_cap reset.
     - Bench run ``reset_alone`` (a pulse in each cycle of a write, and
       both resets in each cycle of a write); ``tests/reg_port_force.sh``
       from the power-up state.
   * - P3
     - After a short ``rst_reg_n`` with ``reg_req`` still high, a new
       transfer could start while clk_cap still held the done level of the
       one that the reset dropped, and that done level then acknowledged the
       new transfer with the old read data.
     - high
     - The done synchronizer clears with the clk_reg reset, a new transfer
       waits two clk_reg edges after that reset, and the done level rises
       only for a request that clk_cap still sees.
     - Bench run ``reset_transfer`` (``rst_reg_n`` for three cycles in each
       cycle of a write, in test mode).

Release 1.4 ECO
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The PEAK run and the patched files go into the root design file, which
       the frozen flow also reads. The base then synthesizes the patched RTL,
       its final database loses release 1.3's checksum, and the frozen
       configuration's bench runs the PEAK test on unpatched RTL and fails.
     - high
     - The root design file and ``rtl/`` stay as they are. ``eco/source.sh``
       applies the patches in ``eco/`` to a copy under ``build/eco1/src`` and
       writes the copy's own design file there, which the ECO's configuration
       names. The patched bench has twelve runs.
     - ``make signoff`` stops unless the base's final database has release
       1.3's checksum (67dbcf7056c2). ``make ci`` runs the bench, mutants and
       coverage of both designs.
   * - E2
     - A second configuration that includes the frozen design's limits fails
       the lock check, which wants the locked limits of its own name.
     - high
     - The ECO's configuration includes ``hornshark_fca_eco1.limits.toml``,
       the same limits under the ECO's name. Its rows in the record come from
       a ``--record`` run.
     - ``signoff lock`` and the lock check of the ECO's configuration in
       ``make ci``.
   * - E3
     - Release 1.4's views committed where the frozen configuration's
       ``[[rebuilt]]`` entries look make it compare 1.3's built models with
       1.4's committed ones, and the LEF and model checks test the base
       database.
     - high
     - Each configuration compares its own release's views. Release 1.4's are
       built into ``build/eco1/handoff`` and kept in ``handoff/eco1``, and the
       hand-off checks run on the ECO's database.
     - ``rebuilt`` in the ECO's sign-off; ``make eco1-compare`` in ``make
       signoff``, which fails if a pin of release 1.4's LEF differs from
       release 1.3's or a Liberty arc comes or goes (its fault test in
       ``make ci``).
   * - E4
     - 22 new flops hung on one clk_cap leaf near the mean give it a fanout of
       30 against the kit's limit of eight, and the added load delays every
       sink below it, with 6 ps of skew to spare.
     - high
     - The new registers join ungated clk_cap leaves with spare fanout whose
       sinks lie at least 0.05 ns inside both ends of the arrivals, a few to
       a leaf. The patch predicts the skew from the extracted arrivals before
       routing.
     - Own skew, clock-path slew and insertion checks and sign-off's
       electrical check on the ECO's database.
   * - E5
     - The chain nearest the register file can be chain 7, whose clk_reg
       registers sit beside it. Chain 7 crosses trees, and the floorplan
       check fails a clk_cap register in it. The chain change was only in
       the run record.
     - medium
     - The new flops join the chain (0 to 6) of the nearest register-file
       flop, right after it. The chain report goes into the hand-off views
       and the integration notes.
     - Floorplan and scan check and scan flush on the ECO's database.
   * - E6
     - The patch session times the patch on the start's extraction. A
       changed net's old parasitics name pins that it no longer has, or lack
       its new ones, and the patch is timed on them.
     - medium
     - The changed nets are estimated from placement and every other net
       reads the start's extraction from a copy without the changed nets
       (``eco/spef_keep.py``), in which coupling to a dropped net becomes
       capacitance to ground.
     - ``tests/spef_keep_fault.sh`` in ``make ci``; the routed ECO's rounds
       on its own extraction.
   * - E7
     - Every routed session of the ECO reroutes the block from its guides
       and takes one to two hours (trial eco1-1), so a patch that misses
       a limit costs a routed round or more.
     - medium
     - The patch session reports the worst setup and hold through the
       patch's nets and the slew and capacitance misses on them before it
       routes; a round whose input meets every limit keeps it.
     - The patch report (``eco1_patch.rpt``) and the rounds' logs in the
       ECO's record.
   * - E8
     - The patch's detailed route keeps a few violations and runs on to the
       router's default of 64 iterations, about 15 minutes each (trial
       eco1-2: 3 Metal2 shorts from the fourteenth iteration on).
     - high
     - The route stops after ``ECO1_ROUTE_END_ITER`` iterations and the
       session ends with the router's DRC report when violations are left.
       The capped run's report puts the 3 shorts among crossbar nets that
       the patch did not change, 63 um from the nearest new cell; why the
       router reroutes them is not found yet.
     - Open: eco1-2.
