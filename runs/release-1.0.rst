Release 1.0
===========

The release run was made on commit bc832f9, in a fresh clone with an empty
build folder, in this order:

1. ``make signoff``: both levels to GDS and their hand-off views, the
   sign-off command on the partition and then on the top, both with
   ``--record``, then flat timing, clock insertion and skew, the scan shift,
   the four-state bench, the partition's port budgets, and the whole
   hand-off with its own flat timing and pin-plan checks. It ended with
   status 0 after 20 minutes.
2. ``signoff run signoff/stc_part.toml --release``, then ``signoff run
   signoff/stc_top.toml --release``.
3. ``make handoff``.

``runs/signoff.csv`` is the file that step 1 recorded. The release commit
that follows bc832f9 adds only this record, the recorded figures, the
README, the documents' figures and the picture. Release 1.0 is that
commit, c4b8b3a.
The layouts of the clean run are byte for byte those of the working build
that the last budget round (``partition_budgets.rst``, round 8) made, at
4 and at 8 layout threads.

Verdicts
--------

As the command printed them, in ``make signoff`` and then with
``--release``::

   SIGNOFF PASS stc_part: 29 passed; not applicable: frozen, macros, levels, faults, record
   SIGNOFF PASS stc_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS stc_part: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS stc_top: 33 passed; not applicable: frozen

The ``record`` check has nothing to compare while a run records, and
compares the figures with ``signoff.csv`` in the release runs. The top's
``levels`` check reads the partition's own verdict, and its ten planted
faults of the project's own checks all failed as they should.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_part
     - stc_top
   * - Setup slack, ss_100C_1v60, worst of both modes (ns)
     - +0.152 (``obj_data[81]`` output)
     - +0.400 (``hresetn`` to its synchroniser)
   * - Hold slack, ff_n40C_1v95, both modes (ns)
     - +0.079
     - +0.118
   * - Synthesised cells
     - 16,470
     - 16,132
   * - Placed cells without tap and filler cells
     - 20,094
     - 27,851 (108,227 in the core)
   * - Die (um2, goal)
     - 294,982 (296,031)
     - 3,708,166 (3,713,248)
   * - Router violations, DRC, LVS, antennas
     - 0, clean, clean, clean
     - 0, clean, clean, clean
   * - Power on the workload, tt (mW)
     - 17.77
     - 123.33 (107.38 in the SRAMs and partitions, estimate)
   * - Static IR drop (%, limit)
     - 0.0067 (1.0)
     - 0.153 (2.0)
   * - Bench: cycles per crossing, latency (cycles)
     -
     - 2.0, 10
   * - Coverage, lines / branches (%)
     - 100 / 100
     - 100 / 99.2
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 29 of 30 / 18 of 20

The project's own checks, from step 1::

   PASS flat timing func ss_100C_1v60 setup_wns 0.223 setup_tns 0.000 hold_wns 0.287 hold_tns 0.000 boundary_setup 0.896 boundary_hold 0.896 sinks 13351
   PASS flat timing func ff_n40C_1v95 setup_wns 2.392 setup_tns 0.000 hold_wns 0.110 hold_tns 0.000 boundary_setup 6.089 boundary_hold 0.293 sinks 13351
   PASS flat timing scan ss_100C_1v60 setup_wns 0.400 setup_tns 0.000 hold_wns 0.287 hold_tns 0.000 boundary_setup 4.192 boundary_hold 0.896 sinks 13351
   PASS flat timing scan ff_n40C_1v95 setup_wns 2.392 setup_tns 0.000 hold_wns 0.110 hold_tns 0.000 boundary_setup 8.060 boundary_hold 0.293 sinks 13351
   PASS clock insertion func ss_100C_1v60: 3.998 ns at u_update.g_slice[1].u_slice.write_data[27]$_DFF_P_/CLK (core_clk), limit 6.0
   PASS clock skew func ss_100C_1v60: 0.409 ns on core_clk, from g_part[3].u_part/merge.object_moment_y[15]$_DFF_P_/CLK at 3.589 to u_update.g_slice[1].u_slice.write_data[27]$_DFF_P_/CLK at 3.998, limit 0.7
   PASS clock insertion func ff_n40C_1v95: 1.492 ns at u_update.g_slice[0].u_slice.write_data[12]$_DFF_P_/CLK (core_clk), limit 6.0
   PASS clock skew func ff_n40C_1v95: 0.165 ns on core_clk, from g_part[3].u_part/config_registers.weights[27]$_SDFF_PP0_/CLK at 1.327 to u_update.g_slice[0].u_slice.write_data[12]$_DFF_P_/CLK at 1.492, limit 0.7
   PASS scan shift stc_part: 2 chains, 0 wrong
   PASS scan shift stc_top: 11 chains, 0 wrong
   PASS fourstate seed 1: 1746 core_clk and 1091 hclk samples, 241 frames, 462 cycles with objects, 0 unknown
   PASS partition budgets func ss_100C_1v60 late_margin 0.717 early_margin 0.349 timed 1420 constant 20 untimed 0 open 0
   PASS partition budgets func ff_n40C_1v95 late_margin 2.351 early_margin 0.205 timed 1420 constant 20 untimed 0 open 0
   PASS partition budgets scan ss_100C_1v60 late_margin 0.717 early_margin 0.349 timed 1416 constant 20 untimed 4 open 0
   PASS partition budgets scan ff_n40C_1v95 late_margin 2.351 early_margin 0.205 timed 1416 constant 20 untimed 4 open 0
   PASS pin plan: 361 pins match the LEF within 0.01 um, and 1444 pins of 4 copies meet their top nets where the plan puts them
   PASS pin plan fault: the check refused a LEF with cell_in[0] moved by 2 um

The scan mode's clock insertion and skew equal the functional mode's, and
four-state seeds 2 and 3 pass like seed 1.

The hand-off's own flat timing (``make handoff-timing``) reads the
hand-off netlists, the flow's SPEF and the written constraints, and passes
in both modes at ss and ff, with setup slack of +0.006 ns at ss in
``func``. The flow's extraction reads about 9% more capacitance on the
partition than the sign-off's, and with it the session's budget lines read
0.44 ns of late margin on ``obj_data`` at ss, under the 0.50 ns floor. They
are printed for comparison only; the budgets are judged on the sign-off's
parasitics, as above.

Failures on the way
-------------------

Every class of failure met between the previous clean run (commit
dbfa30c) and this one, with the run that closed it. No violation was left
for an ECO on the routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Class
     - Seen in
     - Cause and fix
     - Closed by
   * - Early budget margin (hold across the boundary)
     - the dbfa30c layout at the new 0.10 ns floor, 0.038 ns on ``cell_in``
     - min budgets from the earliest arrivals less 0.2 ns, hold closed in
       the partition
     - budget round 4
   * - Late budget margin (setup across the boundary)
     - budget rounds 4, 5 and 7, down to 0.195 ns
     - each rebuilt top moved the margins; max budgets raised to what the
       partition can spare
     - budget round 8, and this run (0.717 ns)
   * - Partition die-area goal
     - the sign-off of round 6, 296,031.42 um2 against 296,031
     - one row less (277 rows)
     - budget round 7
   * - Top DRC, two ``ct.1_b`` markers (mcon length) at (1,456.93, 1,258.09)
     - the sign-off of round 6
     - not traced; the layouts from round 7 on are different and clean
     - the sign-off of round 8, and this run
   * - Top slew and capacitance, 16 pins over (2.175 ns at worst), and the
       2.3 mm detour of ``cell_in[61]`` of copy 3
     - a sign-off probe of round 7
     - halo blockages under the outer partitions pushed their input buffers
       into the channels; blockages and repeaters removed after global
       placement
     - budget round 8, and this run
   * - Partition gatesim, ``test=registers`` on both netlists
     - the sign-off of round 6, on the partition's bench while it was
       being written
     - not traced on that version; the finished bench passes on both
       netlists from every start
     - the sign-off of round 8, and this run
   * - ``record``
     - every run since dbfa30c (power, wire length and setup slack moved)
     - recorded again
     - this run

What stays open
---------------

- Metal density fill and the density rules are not run. The flow places
  filler cells only, and the block is delivered without fill.
- The SRAMs have a typical-only timing view, so every SRAM timing, power
  and IR figure is an estimate with the 10% derate.
- One control mutant of the partition survives, which shows only with
  ``scan_en`` at 1, where the specification leaves the outputs open (the
  README's "Status" gives the input that would show it).
- The hand-off SPEF leaves less timing margin than the sign-off's
  parasitics, as above.
- The core has 108,227 placed cells against the specification's estimate
  of about 78,000, most of the difference being timing and slew repair in
  the top.
