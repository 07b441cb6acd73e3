Runs
====

One row for each run that decided something. Timing is at the slow corner in
the func mode unless the row says otherwise; hold is the worst of the slow and
fast corners with ideal clocks before the tree. Area is the standard-cell area
of the run's last stage. Runs up to signoff-3 are on 8 threads, later ones on 7 unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-depth
     - 676a2e8
     - synthesis at depths 1, 2 and 3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `synth-depth <synth-depth.rst>`_
   * - place-1
     - e1c8d3e
     - detailed placement
     - -4.037
     - -1989.5
     - -0.737
     - \-
     - \-
     - 804,051
     - `place-1 <place-1.rst>`_
   * - place-2
     - fd6aac9
     - detailed placement
     - -5.664
     - -280.7
     - -0.675
     - \-
     - \-
     - 806,688
     - `place-2 <place-2.rst>`_
   * - cts-1
     - bfc054f
     - global route, stopped
     - -1.668
     - -127.2
     - -0.194 (func), -2.428 (shift)
     - north arm 44,092 H and 29,291 V of the first 20,000 gcells
     - \-
     - \-
     - `cts-1 <cts-1.rst>`_
   * - place-3
     - fd6aac9 + 1004592
     - detailed placement
     - -5.386
     - -228.6
     - -0.675
     - \-
     - \-
     - 805,242
     - `place-5 <place-5.rst>`_
   * - place-4
     - d53dffa + 8b1dee0
     - detailed placement
     - -2.561
     - -25.8
     - -0.697
     - \-
     - \-
     - 800,134
     - `place-5 <place-5.rst>`_
   * - place-5
     - 8b1dee0
     - detailed placement
     - -0.623
     - -14.1
     - -0.693
     - \-
     - \-
     - 798,722
     - `place-5 <place-5.rst>`_
   * - place-6
     - 300f98f
     - detailed placement
     - -0.227
     - -2.2
     - -0.693
     - \-
     - \-
     - 804,699
     - `place-6 <place-6.rst>`_
   * - ci-1
     - ecd72fb
     - global placement (CI, clean clone, 4 min 51 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 786,334
     - utilization 49.42% of the free L area at the 1,940 um box
   * - route-1
     - 8b1dee0
     - global route after placement (no tree)
     - -0.623
     - -14.1
     - -0.693
     - 49,174
     - \-
     - 798,722
     - `route-1 <route-1.rst>`_
   * - route-2
     - 7babbde + f8c0978 flow
     - global route after placement
     - 0.071
     - 0
     - -0.711
     - 4,649
     - \-
     - 773,352
     - `route-2 <route-2.rst>`_
   * - route-3
     - 7babbde + f8c0978 flow
     - global route after the tree, stopped (GRT-0116)
     - -0.528
     - -142.5
     - -0.211
     - 166
     - \-
     - 885,336
     - `route-3 <route-3.rst>`_
   * - cts-2
     - 8b1dee0 + f8c0978 clock scripts, 6 threads
     - clock tree
     - -0.741
     - -110.8
     - 0.029 (func), -0.461 (shift)
     - \-
     - \-
     - 900,882
     - `cts-2 <cts-2.rst>`_
   * - r4a
     - 8e02e4f
     - global route after the tree, stopped (GRT-0116 after 54 minutes)
     - -6.434 (scan_in[7]; -0.699 functional)
     - -227.1
     - 0.034 (func), -0.430 (shift)
     - 409
     - \-
     - 881,309
     - `r4a <r4a.rst>`_
   * - signoff-1
     - 2fcf5d4 to 4_cts, 555d2cb from global route
     - detailed route done, stopped in its antenna repair (make signoff from a clean clone)
     - -0.270 after the tree, -1.021 at global route
     - -5.3, -46.1
     - 0.030 (func), -0.055 (shift) after the tree; -1.184 at global route
     - 230
     - 0 after 8 detailed iterations (32 min), antenna round not finished
     - 876,192
     - `signoff-1 <signoff-1.rst>`_
   * - signoff-2
     - 63fe16c, b9dcfce from the final report
     - GDS and the whole sign-off (make signoff from a clean clone)
     - -3.911 (extracted, sign-off)
     - -446.5
     - -0.160 (slow), -0.081 (fast)
     - 235
     - 0 (router), 0 (kit deck)
     - 879,300
     - `signoff-2 <signoff-2.rst>`_
   * - signoff-3
     - a80f7d5 from the tree (placement of signoff-2)
     - GDS and the whole sign-off (make signoff)
     - -2.585 (extracted, sign-off)
     - -326.9
     - -0.109 (fast), slow passes
     - 282
     - 0 (router), 0 (kit deck)
     - 889,207
     - `signoff-3 <signoff-3.rst>`_
   * - route-4a
     - working tree before d9d7c2e (7 threads)
     - global route with repair
     - -0.300
     - -6.5
     - +0.048 (fast)
     - 60
     - \-
     - 901,693
     - `route-4 <route-4.rst>`_
   * - route-4b
     - as route-4a, PLACE_DENSITY 0.60
     - first global route (stopped)
     - \-
     - \-
     - \-
     - 155
     - \-
     - 889,234
     - `route-4 <route-4.rst>`_
   * - route-4c
     - working tree before d9d7c2e (7 threads)
     - global route with repair
     - -0.071
     - -0.7
     - +0.004 (fast)
     - 25
     - \-
     - 891,456
     - `route-4 <route-4.rst>`_
   * - route-4d
     - working tree before d9d7c2e (8 threads)
     - global route, stopped in antenna repair (GRT-0232)
     - -0.034 (repair)
     - \-
     - \-
     - 19
     - \-
     - 889,936
     - `route-4 <route-4.rst>`_
   * - route-4e
     - flow of d9d7c2e up to global route
     - global route with repair
     - -0.232
     - -2.2
     - +0.092 (fast)
     - 0
     - \-
     - 896,557
     - `route-4 <route-4.rst>`_
   * - route-4f
     - as route-4e, clock wires on Metal4 and Metal5 at the tree (6 threads)
     - first global route (GRT-0116)
     - \-
     - \-
     - \-
     - 23
     - \-
     - 893,654
     - `route-4 <route-4.rst>`_
   * - eco-1
     - d9d7c2e to 6a6be6c, on the routed database of signoff-3 (4 threads)
     - routed ECO, func session
     - -0.286 (own extraction; -1.684 before)
     - -3.5
     - +0.031
     - \-
     - 0 (router)
     - \-
     - `eco-1 <eco-1.rst>`_
   * - signoff-4
     - d9d7c2e, moved to 1d58f1a before the routed ECO
     - GDS and the whole sign-off (make signoff from a clean clone)
     - -0.920 (extracted, sign-off)
     - -43.0
     - passes
     - 0
     - 0 (router), 0 (kit deck)
     - 897,312
     - `signoff-4 <signoff-4.rst>`_
   * - eco-2
     - 08556bc, on the databases of signoff-4 (4 threads)
     - extraction against sign-off; ECO sessions to repair (not written); trial G to global route
     - -0.920 (own extraction of signoff-4, equal to sign-off's); G at global route -0.309
     - -43.1; G -4.5
     - +0.058; G -0.017 (shift fast)
     - G 0
     - \-
     - G 903,232
     - `eco-2 <eco-2.rst>`_
   * - release-1.0
     - 2c25192 (clean clone, 7 threads)
     - make signoff, then signoff run --release: SIGNOFF OPEN (27 passed), release SIGNOFF FAIL (28 passed)
     - -0.920 (sign-off)
     - -43
     - +0.044
     - 0
     - 0 (kit deck)
     - 897,312
     - `release-1.0 <release-1.0.rst>`_
   * - signoff-5
     - 08556bc on signoff-4's detailed route (4 threads)
     - make eco and make signoff: SIGNOFF FAIL (26 passed; rebuilt failed, slack, clocks, electrical open); func session alone read by sign-off
     - -1.052 (sign-off); -0.619 after the func session
     - -37.8; -14.2
     - +0.057
     - \-
     - 0 (kit deck)
     - 898,553
     - `signoff-5 <signoff-5.rst>`_
   * - signoff-6
     - c43a40a without its macro-output step, on signoff-5's func session (8 threads)
     - second func round of the routed ECO, make finish, sign-off's timing, electrical and clock checks: clocks pass; 2 capacitance misses
     - -0.323 (sign-off)
     - -1.1
     - +0.047
     - \-
     - \-
     - 899,064
     - `eco-3 <eco-3.rst>`_
   * - signoff-7
     - d017444 on signoff-6 (6 threads)
     - third func round, placement estimates; sign-off's timing, electrical, clock and antenna checks: electrical, clocks and antennas pass
     - -0.036 (sign-off)
     - -0.08
     - +0.047
     - \-
     - \-
     - 899,349
     - `eco-3 <eco-3.rst>`_
   * - signoff-8
     - d017444 with 0.05 ns setup margin, on signoff-7 (6 threads)
     - fourth func round; the same checks
     - -0.037 (sign-off)
     - -0.04
     - +0.047
     - \-
     - \-
     - 899,442
     - `eco-3 <eco-3.rst>`_
   * - signoff-9
     - d017444 with 0.1 ns setup margin, on signoff-8 (6 threads)
     - fifth func round; the same checks: setup, hold, electrical, clocks and antennas pass
     - +0.030 (sign-off)
     - 0
     - +0.047
     - \-
     - \-
     - 899,489
     - `eco-3 <eco-3.rst>`_
   * - eco-3 A2
     - c43a40a with global-route estimates, from release 1.0's tree (3 threads)
     - global route with repair on the kit's vias and scaled wires, detailed route (7 threads), then the first func ECO round of 1879c2b
     - -1.029 at global route (estimates at 1.2); -0.734 routed and extracted; -0.106 after one ECO round
     - -42.9; -12.5; -0.4
     - +0.018 (shift fast); +0.061 routed; +0.063 after the round
     - 0
     - 0 router violations
     - 903,386
     - `eco-3 <eco-3.rst>`_
   * - eco-3 G3
     - c43a40a with those estimates in every stage from placement (3 threads)
     - global route; not adopted (hold misses, wider clock spread)
     - -0.899 (estimates at 1.2)
     - -16.0
     - -0.435
     - 0
     - \-
     - 910,691
     - `eco-3 <eco-3.rst>`_
   * - eco-3 scan tree
     - trial script from release 1.0's placement (4 threads)
     - global route on the platform's estimates; with A2's estimates (C1) the stage stopped on one overflowed gcell (GRT-0232)
     - -0.110
     - -1.2
     - +0.088
     - 0
     - \-
     - 893,998
     - `eco-3 <eco-3.rst>`_
   * - release-1.1
     - 1879c2b
     - make signoff from a clean clone, resumed once at the routed ECO, then the release run: SIGNOFF PASS with the new models in handoff/; own skew and clock-path slew checks fail
     - +0.046 (sign-off)
     - 0.0
     - +0.025
     - 0
     - 0 router violations, kit DRC 0
     - 905,690
     - `release-1.1 <release-1.1.rst>`_
   * - clk-1 clk-1 to clk-3
     - b597ef1's clock tap stage in its first versions, from release 1.1's placement (7 and 4 threads)
     - global route; macro pins hung through buffers; not adopted as they were (north banks 0.48 ns ahead at the tree, the divider's second buffer 0.58 ns late)
     - -0.607; -0.854; -0.532 (estimates at 1.2)
     - -31.2; -51.9; -33.5
     - +0.078; +0.072; +0.081 (fast)
     - 0
     - \-
     - 899,434; 899,447; 900,978
     - `clk-1 <clk-1.rst>`_
   * - clk-1 clk-4 to clk-6
     - splitting far tree buffers (clk-4), 0.2 ns macro lead (clk-5), clk_drn mux buffer (clk-6) (6 and 2 threads)
     - tree (clk-4, clk-6) or global route (clk-5); not adopted, except the mux buffer
     - -1.048 (clk-5)
     - -41.5
     - \-
     - 0
     - \-
     - 902,820 (clk-5)
     - `clk-1 <clk-1.rst>`_
   * - clk-1 clk-7
     - b597ef1 (6 threads; ECO on 7)
     - detailed route; its make eco was still in the first round's detailed route when these records landed
     - -0.505 at global route; -0.238 routed and extracted
     - -10.1; -0.3
     - +0.032 (fast, global route); +0.036 routed
     - 0
     - 0 router violations
     - 899,451 (global route)
     - `clk-1 <clk-1.rst>`_
   * - clk-1 clk-8
     - a0326cc's leads step alone on clk-7's detailed route (6 threads)
     - one routed ECO session: 7 macro clock buffers to other taps; clk_cap skew 0.792 to 0.738 ns (own check); not in make eco
     - -0.206 routed and extracted
     - -0.3
     - +0.036
     - 0
     - \-
     - \-
     - `clk-1 <clk-1.rst>`_
   * - clk-1 clk-10a
     - 9238eda's tree with clock nets on Metal4 to TopMetal1 and ``MAX_ROUTING_LAYER`` TopMetal1 (4 threads)
     - global route; not kept (the floorplan check holds ``MAX_ROUTING_LAYER`` to Metal5)
     - -0.842
     - -64.1
     - +0.091 (fast)
     - 0
     - \-
     - 899,396
     - `clk-1 <clk-1.rst>`_
   * - clk-1 clk-10
     - 441f786's global route on 9238eda's tree (4 threads): clock nets up to TopMetal1
     - global route; clk_cap skew 0.614 ns estimated, every clock net between the east channels under 0.19 ns of slew
     - -0.709
     - -35.1
     - +0.327 (slow)
     - 0
     - \-
     - 898,727
     - `clk-1 <clk-1.rst>`_
   * - clk-1 clk-11
     - 4075f93's ports and leads steps on clk-7's detailed route (4 threads), stopped before legalizing
     - estimate only: earliest macro pin 1.165 to 1.377 ns, clk_drn port slew 0.299 to 0.057 ns
     - -0.238 (unchanged)
     - -0.3
     - -0.007
     - \-
     - \-
     - \-
     - `clk-1 <clk-1.rst>`_
   * - clk-1 clk-12
     - 4075f93 with e8118c0's eco.tcl, make eco and make signoff from rel3's detailed route (9238eda, 7 threads)
     - sign-off: SIGNOFF FAIL 27 passed, failed clocks (divider pin 235.85 ps at typical), electrical (one SRAM input slew), rebuilt; own clk_cap skew 0.552 ns, clk_drn 0.568 ns (pass), clock-path slew 0.340 ns
     - +0.120
     - 0.0
     - +0.050
     - 0
     - 0 (kit DRC passes)
     - 50.98% utilization
     - `clk-1 <clk-1.rst>`_
   * - signoff-10
     - 441f786 moved to f168c69 (7 threads): clock nets on TopMetal1
     - stopped in the third ECO round: the layer target keeps signals on Metal1 to Metal5; second round passes every own clock check (clk_cap skew 0.441 ns, clock-path slew 0.200 ns)
     - -0.709 at global route; +0.049 after the second ECO round
     - -35.1; 0.0
     - +0.056
     - 0
     - 0 router violations
     - 898,727 (global route)
     - `signoff-10 <signoff-10.rst>`_
   * - clk-1 clk-13
     - f168c69's pins step on clk-12's routed ECO output (2 threads)
     - one routed ECO session: a buffer beside ``g_bank[6]``'s A_REN; 0 slew and capacitance misses after it
     - +0.120
     - 0.0
     - +0.050
     - 0
     - \-
     - \-
     - `clk-1 <clk-1.rst>`_
   * - signoff-11
     - b824a37, make signoff resumed from clk-12's first ECO round (7 threads)
     - sign-off: SIGNOFF FAIL 29 passed, only rebuilt failed (release 1.1's models); own skew passes (clk_cap 0.552 ns, clk_drn 0.568 ns), own clock-path slew fails (0.340 ns)
     - +0.106
     - 0.0
     - +0.070
     - 0
     - 0 (kit DRC passes)
     - 901,594
     - `signoff-11 <signoff-11.rst>`_
   * - clk-1 clk-14
     - 0948196's clock step alone on signoff-11's last routed ECO database (4 threads)
     - one routed ECO session: 4 clock repeaters, 2 dummy loads moved; own clock-path slew 0.201 ns (pass), clk_cap skew 0.667 ns (fail, the macro leads set before the repeaters)
     - +0.073 (flow's SPEF)
     - 0.0
     - +0.048
     - 0
     - 0 router violations
     - \-
     - `clk-1 <clk-1.rst>`_
   * - signoff-12
     - 2d443f5, make eco and make signoff resumed from the detailed route (7 threads): the clock session at 0.20 ns
     - sign-off: SIGNOFF FAIL 29 passed, only rebuilt failed; release run with its models SIGNOFF PASS 31 passed; own clock-path slew 0.202 ns (pass), clk_cap skew 0.607 ns (fail)
     - +0.106
     - 0.0
     - +0.059
     - 0
     - 0 (kit DRC passes)
     - 901,722
     - `signoff-12 <signoff-12.rst>`_
   * - signoff-13
     - c0b83d8, make eco and make signoff from the detailed route of a clean make signoff of 2d443f5 (7 threads)
     - release 1.3: make signoff SIGNOFF FAIL 29 passed, only rebuilt failed (release 1.2's models); release run with its models SIGNOFF PASS 31 passed; every own check passes (clk_cap skew 0.594 ns, clock-path slew 0.227 ns)
     - +0.102
     - 0.0
     - +0.060
     - 0
     - 0 (kit DRC passes)
     - 901,762
     - `signoff-13 <signoff-13.rst>`_
   * - signoff-14
     - d634563, one make signoff from a clean checkout (7 threads, empty HOME), then the release run
     - release 1.3 signed off in one run: make signoff SIGNOFF PASS 30 passed (rebuilt passes on the committed models), release run SIGNOFF PASS 31 passed; every own check passes; every stage database has signoff-13's checksum
     - +0.102
     - 0.0
     - +0.060
     - 0
     - 0 (kit DRC passes)
     - 901,762
     - `signoff-14 <signoff-14.rst>`_
   * - grt-1
     - 01e4d28
     - global route three times from one tree database
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `grt-1 <grt-1.rst>`_
   * - eco1-1
     - 737fdad, earlier state
     - PEAK ECO patch on release 1.3's detailed route, routing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `eco1-1 <eco1-1.rst>`_
   * - eco1-2
     - 39be366 (patch session)
     - PEAK ECO patch on release 1.3's final database (67dbcf7056c2), detailed route
     - 0.999 through the patch (placed)
     - \-
     - 0.086 through the patch (placed)
     - \-
     - 3 Metal2 shorts from the 14th to the 18th iteration (stopped)
     - \-
     - `eco1-2 <eco1-2.rst>`_
   * - signoff-15
     - 206e219 to ef01cc0 (12 threads), stage by stage on one build
     - release 1.3.1 from synthesis: detailed route, routed ECO (clock session, late-branch and near-repeater steps, named sizes), make signoff-run SIGNOFF PASS 30 passed, release run SIGNOFF PASS, 31 passed; every own check passes; the floorplan check's two faults mended
     - +0.108
     - 0.0
     - +0.052
     - 0
     - 0 router violations (kit DRC passes)
     - 908,519
     - `signoff-15 <signoff-15.rst>`_
   * - signoff-16
     - 10c2735 (12 threads), one make signoff from a clean checkout
     - release 1.3.1 from synthesis to the final database in 5 h 30 min, every stage database signoff-15's byte for byte (global route aside); stopped at the end of the session before the hand-off views, the sign-off and the own scripts ended, so no verdict
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `signoff-16 <signoff-16.rst>`_
   * - antenna-1
     - 2ad8b31 base (12 threads), diodes session of 5519e09 (8 threads)
     - release 1.3.1's detailed route (981111c05c86), finished with and without the SRAM diodes session, strict antenna check on each GDS
     - -0.525 (detailed route)
     - -10.0
     - +0.037
     - 0
     - 0 router violations; strict antenna check on the GDS: control 71 nets (2 at SRAM pins), trial none (diodes session: setup -0.575, 36 slew and capacitance misses)
     - \-
     - `antenna-1 <antenna-1.rst>`_
   * - close-1
     - 1bc5538 (4 threads)
     - the closing round after the diodes on antenna-1's diodes database (setup -0.575, 36 slew and capacitance misses), then the shift session; the diodes session after them stopped on a taken instance name
     - -0.033
     - -0.0
     - +0.056
     - \-
     - 1 capacitance miss
     - \-
     - `close-1 <close-1.rst>`_
   * - close-2
     - bbb4252 (4 threads)
     - the second closing round, the shift session and the diodes session after them on close-1's database (14 diodes added), make finish, strict antenna check ANTENNA PASS
     - -0.043
     - -0.0
     - +0.055
     - \-
     - no slew or capacitance miss; strict antenna check: no gate marked
     - \-
     - `close-2 <close-2.rst>`_
   * - signoff-17
     - 9f12aba to bbb4252 (12 threads), from antenna-1's detailed route
     - routed ECO with the SRAM diodes and closing repair, then make signoff; every stage database written so far is signoff-16's byte for byte; still in the routed ECO's rounds when recorded
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `signoff-17 <signoff-17.rst>`_
