Runs
====

One row per run that decided something. The RTL freeze of release 2.0 is
commit e3cdf05 (that of releases 1.0 to 1.2 was dc5818b): after it an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Slack is setup at ss_100C_1v60 in
the functional mode, hold at the fast corner after the clock tree, or with
ideal clocks where the stage has none. Overflow is the global router's
estimate in tracks. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - top-2.0-first
     - stc_top
     - GDS, sign-off run whole
     - -0.009 (flat and sign-off)
     - -0.009
     - +0.111
     - not recorded
     - 14 (ct.1_b)
     - 4,404,201 die, 33,322 top cells placed
     - release-2.0-freeze.rst
   * - part-2.0-first
     - stc_part
     - GDS, sign-off run whole
     - +0.128 (sign-off)
     - 0
     - +0.107
     -
     - 0
     - 425,444 die, 29,152 cells placed
     - release-2.0-freeze.rst
   * - top-2.0-arrival
     - stc_top
     - GDS
     - +0.042 (flat)
     - 0
     - +0.117
     - 3,812
     - 0 (router)
     - 4,404,201 die
     - release-2.0-freeze.rst
   * - top-2.0-sram-clocks
     - stc_top
     - GDS
     - +0.212 (flat)
     - 0
     - +0.127
     -
     - 0 (router)
     - 4,380,561 die
     - release-2.0-freeze.rst
   * - freeze-2.0
     - both
     - GDS and the checks of the assembled core
     - +0.206 (flat)
     - 0
     - +0.110
     - 972
     - 0 (router)
     - 4,380,561 and 425,866 die, 37,262 top and 4 x 29,887 cells placed
     - release-2.0-freeze.rst
   * - top-2.0-third-chain
     - stc_top
     - GDS, flat timing, budgets and scan shift
     - +0.210 (flat)
     - 0
     - +0.046
     - 428
     - 0 (router)
     - 4,380,561 die, 36,658 top cells placed
     - top_scan_chains.rst
   * - top-2.0-closure-e
     - stc_top
     - GDS, flat timing, budgets
     - -1.098 (flat, scan)
     - -92.5
     - +0.100
     - 
     - 0 (router)
     - 4,380,561 die
     - release-2.0-closure.rst
   * - top-2.0-closure-h
     - stc_top
     - GDS, flat timing
     - -1.882 (flat)
     - -25.5
     - +0.099
     - 844
     - 0 (router)
     - 4,380,561 die
     - release-2.0-closure.rst
   * - closure-2.0
     - both
     - GDS, sign-off run whole and with ``--release``, the checks of the
       assembled core
     - +0.210 (flat), +0.808 (sign-off)
     - 0
     - +0.056 (flat), +0.138 (sign-off)
     - 769
     - 0
     - 4,380,561 and 425,866 die, 35,231 top and 4 x 29,887 cells placed
     - release-2.0-closure.rst
   * - release-2.0
     - both
     - the closure layouts rebuilt from commit 55770bf, sign-off whole and
       with ``--release``, the checks and the hand-off
     - +0.210 (flat), +0.808 (sign-off)
     - 0
     - +0.056 (flat), +0.138 (sign-off)
     - 769
     - 0
     - as closure-2.0, byte for byte
     - release-2.0.rst
   * - top-2.1-spares
     - stc_top
     - GDS (the 2.0 floorplan with the final spare stage)
     - +0.40 at global route
     - 0
     - not run
     - 1,533 first route, 82 edges short of free tracks at the stage's end
     - 0 (router)
     - 4,380,561 die
     - release-2.1.rst
   * - release-2.1-attempt
     - both
     - GDS on commit a708637: partition SIGNOFF PASS whole and with
       ``--release``; top SIGNOFF FAIL (``faults``, through the flat-timing
       script), port detours FAIL
     - +0.853 (sign-off, top), +0.171 (sign-off, partition)
     - 0
     - +0.073 (sign-off, top), +0.100 (sign-off, partition)
     - 5,251 first route, no edge short of free tracks
     - 0
     - 4,380,561 and 425,866 die, 36,791 top and 4 x 30,485 cells placed
     - release-2.1.rst
   * - release-2.1-second-attempt
     - both
     - GDS on commit 270ad39: SIGNOFF PASS at both levels whole, and with
       ``--release`` for the partition; the top's ``--release`` run failed
       ``faults`` on a file missing from the check's copy; side pins 10.2
       um below 2.0's
     - +0.170 (flat), +0.851 (sign-off, top)
     - 0
     - +0.073 (flat and sign-off, top)
     - 5,251 first route, no edge short of free tracks
     - 0
     - 36,792 top and 4 x 30,485 cells placed
     - release-2.1.rst
   * - release-2.1-third-attempt
     - both
     - GDS on commit 493aead (the layout of 270ad39): SIGNOFF PASS at both
       levels whole and for the partition with ``--release``; the top's
       ``--release`` run stopped unfinished once the side pins were found
       moved
     - as release-2.1-second-attempt
     - 0
     - as release-2.1-second-attempt
     - as release-2.1-second-attempt
     - 0
     - as release-2.1-second-attempt
     - release-2.1.rst
   * - top-2.1-pins
     - stc_top
     - GDS, project checks (commit 7689a2b, side pins at 2.0's positions)
     - +0.170 (flat)
     - 0
     - +0.048 (flat)
     - 4,488 first route, no edge short of free tracks
     - 0
     - partition budget FAIL: late margin 0.029 at copy 2's obj_data[4]
     - release-2.1.rst
   * - release-2.1
     - both
     - GDS on commit 0f258bb: SIGNOFF PASS at both levels whole and with
       ``--release``; flat timing, budgets, port detours, spares and
       hand-off PASS
     - +0.170 (flat), +1.002 (sign-off, top), +0.171 (sign-off, partition)
     - 0
     - +0.097 (flat), +0.119 (sign-off, top), +0.100 (sign-off, partition)
     - 934 first route, no edge short of free tracks
     - 0
     - 4,380,561 and 425,866 die, 36,747 top and 4 x 30,485 cells placed
     - release-2.1.rst
   * - eco2-first
     - stc_top (fix)
     - the fix's GDS, sign-off with ``--only`` on its layout and timing
       classes; ``electrical`` FAIL (0.920 ns at ss on the read-data wire),
       ``routing`` FAIL (7 markers at tap pins)
     - +1.002 (sign-off)
     - 0
     - +0.119 (sign-off)
     - not run (the fix's own scratch route only)
     - 7 (router's checker)
     - 13 spares used, 0 cells moved
     - release-2.2.rst
   * - eco2-second
     - stc_top (fix)
     - the same; ``clocks`` FAIL (162.2 ps of slew at tt on the new flop's
       leaf), the rest of those classes PASS
     - +1.002 (sign-off)
     - 0
     - +0.119 (sign-off)
     - not run
     - 0
     - 13 spares used, 0 cells moved
     - release-2.2.rst
   * - release-2.2
     - all three
     - GDS on commit a148dc7: SIGNOFF PASS on ``stc_part``, ``stc_top`` and
       ``stc_top_eco2`` whole and with ``--release``; flat timing, budgets,
       port detours, layer comparison and hand-off PASS on the fixed top
     - +0.170 (flat), +1.002 (sign-off, fixed top)
     - 0
     - +0.097 (flat), +0.119 (sign-off, fixed top)
     - release 2.1's
     - 0
     - 29 nets rerouted, 0 cells moved, 6 masks changed
     - release-2.2.rst
   * - base-2.3
     - both
     - GDS on commit e183c8b (version 3 with release 2.2's flow), whole
       sign-off: top FAIL on ``slack``; 181.708 mW
     - -0.451 (flat), -0.449 (sign-off, top)
     - -8.06 (flat)
     - +0.100 (flat)
     - not read
     - 0
     - 37,292 top cells
     - release-2.3.rst
   * - power-2.3 attempts 1 to 4
     - both
     - partition alone to sign-off power (1); both levels to GDS or to a
       failed route repair (2 to 4)
     - top -0.218 (sign-off, attempt 3)
     - not read
     - not read
     - not read
     - 0 where routed
     - partition 25.231 to 23.395 mW, core 165.5 mW (attempt 3)
     - release-2.3.rst
   * - release-2.3
     - both
     - GDS on commit fe4e1ce: SIGNOFF PASS on ``stc_part`` and ``stc_top``
       whole and with ``--release``; flat timing, budgets, equivalence and
       pin positions PASS; port detours and hand-off timing FAIL
     - +0.152 (flat), +0.502 (sign-off, top), +0.205 (partition)
     - 0
     - +0.074 (flat), +0.123 (top), +0.131 (partition)
     - not read
     - 0
     - 164,540 placed, 40,816 top cells; 166.830 mW
     - release-2.3.rst
   * - top-2.4 layouts 1 to 7
     - stc_top
     - GDS or a failed route repair, with flat timing and the project's
       checks on the routed ones
     - -3.50 (global-route parasitics, layout 1); +0.152 (flat, routed ones)
     - not read
     - +0.023 to +0.108 (flat)
     - 3,120 to 6,579 tracks (first route)
     - 0 where routed
     - flat skew 0.905, 0.731 and 0.688 ns; ``tap_sel`` late margin 0.219
       and 0.209 ns
     - release-2.4.rst
   * - release-2.4
     - both
     - GDS on commit 2ab26de: SIGNOFF PASS on ``stc_part`` and ``stc_top``
       whole and with ``--release``; every project check of ``make
       signoff`` PASS
     - +0.152 (flat), +0.615 (sign-off, top), +0.205 (partition)
     - 0
     - +0.108 (flat), +0.108 (top), +0.131 (partition)
     - 3,257 tracks, 232 edges short (first route)
     - 0
     - 164,299 placed, 40,575 top cells; 167.001 mW
     - release-2.4.rst
   * - part-l24-place
     - stc_part
     - detailed placement
     - +0.447
     - 0
     - +0.264 (ideal)
     -
     -
     - 205,354 (synthesis)
     - lanes.rst
   * - part-l16-place
     - stc_part
     - detailed placement
     - +0.592
     - 0
     - +0.264 (ideal)
     -
     -
     - 141,359 (synthesis)
     - lanes.rst
   * - top-l16-place
     - stc_top
     - detailed placement
     - +1.678
     - 0
     - -0.330 (ideal, removal from hresetn)
     - 1,451
     -
     - 245,880 (cells), 3.65 mm2 die
     - stc_top_route.rst
   * - top-l16-route
     - stc_top
     - GDS, whole sign-off OPEN (slew at partition outputs listed)
     - +0.926
     - 0
     - +0.121
     - 0
     - 0
     - 263,515 (cells), 3.70 mm2 die
     - stc_top_route.rst
   * - part-l16-route
     - stc_part
     - GDS, whole sign-off OPEN (control mutants)
     - +0.264
     - 0
     - +0.089
     - 0
     - 0
     - 167,110 (cells), 294,630 die
     - stc_part_route.rst
   * - signoff-84df189
     - stc_part
     - GDS, whole sign-off OPEN (control mutants)
     - +0.439
     - 0
     - +0.088
     - 0
     - 0
     - 179,236 (cells), 296,031 die
     - signoff.rst
   * - signoff-84df189
     - stc_top
     - GDS, whole sign-off OPEN (levels)
     - +0.414
     - 0
     - +0.124
     - 17 over the derated capacity on 16 edges, none short of tracks
     - 0
     - 259,820 (cells), 3.71 mm2 die
     - signoff.rst
   * - budgets-round-1
     - both
     - GDS, sign-off and flat timing; partition budgets FAIL, die over its goal
     - +0.404 (flat)
     - 0
     - +0.114 (flat)
     -
     - 0
     - 3,722,016 die
     - partition_budgets.rst
   * - budgets-round-2
     - both
     - GDS, sign-off and flat timing; partition budgets FAIL on output loads
     - +0.315 (flat)
     - 0
     - +0.073 (flat)
     -
     - 0
     - 3.71 mm2 die
     - partition_budgets.rst
   * - signoff-dbfa30c
     - stc_part
     - GDS, whole sign-off OPEN (control mutants)
     - +0.315
     - 0
     - +0.085
     - 0
     - 0
     - 176,777 (cells), 296,031 die
     - signoff.rst
   * - signoff-dbfa30c
     - stc_top
     - GDS, whole sign-off OPEN (levels); partition budgets PASS
     - +1.405
     - 0
     - +0.114
     - 0
     - 0
     - 261,316 (cells), 3.71 mm2 die
     - signoff.rst
   * - margins-round-4 to 7
     - both
     - GDS, flat timing and budgets; budgets FAIL at the new floors, then a
       slew of 1.506 ns from a detour along the south edge
     - +0.223 (flat)
     - 0
     - +0.110 (flat)
     - 378 tracks left along the die's south edge (round 7)
     -
     - 3,708,166 die from round 7
     - partition_budgets.rst
   * - margins-round-8
     - both
     - GDS, sign-off of both levels (record aside) and budgets PASS
     - +0.223 (flat)
     - 0
     - +0.110 (flat)
     - 6 over the derated capacity
     - 0
     - 264,168 (cells), 3,708,166 die
     - partition_budgets.rst
   * - release-1.0
     - stc_part
     - GDS, whole sign-off PASS, and PASS with ``--release``
     - +0.152
     - 0
     - +0.079
     - 3 over the derated capacity
     - 0
     - 178,019 (cells), 294,982 die
     - release-1.0.rst
   * - release-1.0
     - stc_top
     - GDS, whole sign-off PASS, and PASS with ``--release``; flat timing,
       budgets and hand-off PASS
     - +0.400
     - 0
     - +0.118
     - 6 over the derated capacity
     - 0
     - 264,168 (cells), 3,708,166 die
     - release-1.0.rst
   * - release-1.0.1
     - both
     - GDS, whole sign-off PASS and PASS with ``--release`` on both levels;
       hand-off parasitics equal to sign-off's, hand-off flat timing and
       budgets PASS
     - +0.152 / +0.400
     - 0
     - +0.079 / +0.118
     - as release 1.0
     - 0
     - layouts of release 1.0
     - release-1.0.1.rst
   * - top-recovery attempts 1 to 5
     - stc_top
     - global route, and detailed route for attempts 3 to 5
     - +0.146 (release)
     - 0
     - +0.124 (release)
     - 6 to 17,563
     - 0 where routed
     - 25,384 to 28,543 top cells
     - release-1.1.rst
   * - release-1.1
     - both
     - GDS, whole sign-off PASS and PASS with ``--release`` on both levels;
       flat timing, budgets and hand-off PASS
     - +0.152 / +0.146
     - 0
     - +0.079 / +0.124
     - 188 over the derated capacity (top)
     - 0
     - 3,447,290 die, 26,130 top cells
     - release-1.1.rst
   * - eco1 attempts 1 to 7
     - stc_top (ECO)
     - GDS of the ECO top, sign-off's layout and timing groups
     - +0.144 to +0.146
     - 0
     - +0.122 to +0.126
     - 34 to 58 over the derated capacity where the incremental route ran
     - 0
     - 178 to 240 logic cells added, 0 start cells moved
     - release-1.2.rst
   * - release-1.2
     - all three
     - GDS, whole sign-off PASS and PASS with ``--release`` on ``stc_part``,
       ``stc_top`` and ``stc_top_eco1``; flat timing, budgets and hand-off
       PASS on the ECO top
     - +0.152 / +0.145
     - 0
     - +0.079 / +0.124
     - 58 over the derated capacity where the ECO's route ran
     - 0
     - 3,447,290 die, 26,370 top cells, 240 added by the ECO
     - release-1.2.rst
