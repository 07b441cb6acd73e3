signoff-17: the routed ECO with the SRAM diodes and closing repair, from release 1.3.1's detailed route
=======================================================================================================

signoff-17 builds the current flow's routed ECO, with the diodes session
and the closing repair after it, and then ``make signoff``. It runs in a
clean clone on 12 threads with an empty ``HOME``. Its build folder holds
the stages through the detailed route from antenna-1's base, a clean
build of 2ad8b31: those stages read no file that has changed since, and
``5_2_1_drt.odb`` has the checksum 981111c05c86, signoff-15's and
signoff-16's. One ``make signoff`` from synthesis takes longer than a
working session on this machine (runs/signoff-16.rst), so the run starts
with ``make eco`` on that detailed route and then runs ``make signoff``,
which finds no final database and makes it with ``make finish``. It is
therefore not the one ``make signoff`` from a clean checkout that
sign-off asks for.

The clone was made at 9f12aba at 21:28 UTC and moved on to 1bc5538 at
21:38 and to bbb4252 at 00:15, during the clock session and the first
round. Those commits change the sessions after the named sizes and add
steps to ``flow/eco.tcl`` that no earlier session runs. Each session
reads the flow files when it starts.

Stage databases
---------------

Checksums (first 12 hex digits of the MD5) against signoff-16's, and the
time the run wrote each database (UTC)::

   5_2_1_drt.odb        981111c05c86  (from the base)  same
   5_2_1_eco_clock.odb  155e6fb183b9  23:43            same
   5_2_2_eco_func.odb   1a81db4e6139  02:30            same

The first round's extraction read what signoff-16's did: setup -0.099 ns
(TNS -0.1), hold +0.034 ns, one slew or capacitance violation.

Run time
--------

The clock session took 2 h 12 min and the first round 2 h 45 min,
against 67 and 82 minutes in signoff-16, with trials close-1 and close-2
running beside it on 4 threads. The routed ECO's later rounds, the
diodes session, the closing repair, ``make finish`` and the sign-off
were still to run when this record was written; at that pace they take
longer than the working session had left.
