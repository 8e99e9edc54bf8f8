Release 2.0 from first synthesis to the RTL freeze
===================================================

Release 2.0 builds 24 lanes with six SRAMs and version 2 of the design.
This record follows it from the first synthesis of both levels to the RTL
freeze at commit e3cdf05: the first whole pass, what failed by class, the
runs that decided the fixes, and the sign-off run of the freeze. Flat
timing, clock figures and budgets are those of ``make flat-timing``,
``make clock-insertion`` and ``make partition-budgets``. Every layout here
was made with the flow on 8 threads, and a rerun with the same inputs gave
the same layout to the last figure.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Estimate
     - Locked ceiling (synthesis at most 1.5 times)
   * - ``stc_part``
     - 23,588
     - 3,395
     - 205,581
     - 16,000
     - 32,000 (48,000)
   * - ``stc_top``, without the 10 macros
     - 20,475
     - 4,685
     - 
     - 14,000
     - 28,000 (42,000)

Both lie inside the ceilings. The partition is 47% over its estimate, as
``runs/lanes.rst`` found at the first synthesis of release 1.0, and no
function was added or cut to move the count. At the freeze, with the
arrival register, the top synthesises to 20,930 cells and 5,431 registers,
and the partition to 23,535 cells.

First whole pass
----------------

The first 2.0 layout was the 1.x flow with the outline sized from the new
synthesis: a partition core of 986 sites by 334 rows and a die of 2,001 x
2,201 um with three SRAM columns. Placed timing at ss met with 1.3 ns to
spare at the top and 0.13 ns in the partition, within the 5% of the period
that the work asked for before routing, so no RTL change was made for
placed timing. Both levels were then routed to GDS and the sign-off command
was run whole on each:

::

   SIGNOFF FAIL stc_part (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, record
   SIGNOFF FAIL stc_top (not signed off): 27 passed; failed: drc, slack, electrical, levels, faults, record

Failures by class:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - What failed
     - Fix
   * - Bench and what runs it
     - The partition's bench, coverage, gate-level runs, power, IR and
       mutants: its vectors were still those of 16 lanes
     - Vectors of both levels made again at 24 lanes
   * - Setup
     - Top sign-off -0.009 ns, ``u_update.taps[69]`` to an update slice
     - Gone in the later layouts
   * - Electrical
     - 110 pins over the slew limit at ss, up to 1.88 ns, at antenna and
       hold buffers that drive long nets, and ``obj_data[140]`` of copy 2
       at 185 fF against the partition's 145 fF
     - Slew and load repaired again after antenna repair; the arrival
       register shortens the object nets
   * - DRC
     - 14 ``ct.1_b`` (mcon length) in the south band at x 671 to 720 um
     - Not traced; see the freeze run
   * - Clock
     - Flat skew 0.736 ns at ss against 0.7 ns
     - SRAM clocks on register leaves, partition clocks behind two
       buffers
   * - Port budgets
     - Late margin of ``obj_data`` -0.089 ns (copies 0 to 2), ``cfg_wdata``
       0.109 ns, ``scan_in`` of copy 3 -0.145 ns
     - Arrival register, and budgets set again
   * - Detours
     - ``cell_in[89]`` of copy 3 through an inverter pair 900 um away
       (831 um for 22 um), and branches of ``test_mode`` and ``scan_en``
     - Inverter pairs leave the input chains
   * - Levels, faults, record
     - Follow from the partition's failure, from project checks that
       failed without their fault, and from figures recorded for 1.x
     - Follow the others; ``make signoff`` records the 2.0 figures

Flat timing of that layout passed at ff and in scan, and failed at ss in
``func`` by 0.009 ns. The scan shift, the four-state bench on the routed
netlists and the pin plan passed.

The late objects
----------------

The partition's output register reached an object pin 1.47 ns after its
clock at ss, and the top's compaction needed 10.59 ns after the pin, 12.06
of the 12.1 ns. No split of the budget could leave both sides their margins.
Part of the top's side was a pair of hold buffers (0.6 ns) on 143 of the 576
object nets, put there by the hold repair after the tree, where the routed
layout had 0.4 ns of hold slack. The plan kept the spare latency cycle for
this case, so the top now registers every object as it arrives and compacts
a cycle later (latency 11). The review of the plan then found the early
ranks' path from the new register failing by 0.126 ns, and the counts of
nonempty objects moved ahead of the register.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Change
     - Result
   * - first
     - 1.x flow, outlines from the 24-lane synthesis
     - setup -0.009 ns, hold +0.111 ns, skew 0.736 ns, budgets fail
   * - skew bound
     - tree bound 0.15 ns in place of 0.3 ns
     - skew 0.76 ns, setup -0.150 ns: rejected
   * - slow tree
     - tree built with the slow corner alone
     - skew 1.018 ns, setup +0.141 ns: rejected
   * - tree repair
     - the router's tree repair on the routed top, bound 0.3 ns
     - 686 ps before and after its rounds: rejected
   * - arrival
     - arrival register, budgets (configuration 8.5, test 8.0 ns), slew
       repair after antennas
     - setup +0.042 ns, skew 0.524 ns, slew misses 110 to 3, ``scan_out``
       late margin 0.159 ns
   * - arrival, SRAM rows
     - SRAM rows on the first row at or above target (die 13.6 um lower)
     - setup -0.126 ns on the early ranks, skew 0.703 ns
   * - held block
     - arrival registers held beside the slot registers
     - global routing 19,000 tracks over: rejected
   * - counts ahead
     - counts ahead of the arrival register
     - setup +0.254 ns, skew 0.764 ns
   * - partition clocks
     - two buffers ahead of each partition clock pin, budgets from the
       review (configuration split, ``obj_data`` 9.5 ns)
     - setup +0.197 ns, skew 0.504 ns, ``tap_cells`` late margin 0.454 ns
   * - tap budget
     - ``tap_cells`` 6.5 ns
     - skew 0.905 ns: four SRAM read clocks 0.6 ns late
   * - no useful skew
     - tree with ``-useful_skew 0``, then with a bound of 0
     - 0.905 and 0.874 ns: the tree builder, not timing repair, delays
       the read clocks
   * - SRAM clocks
     - SRAM clock pins off the clock for the tree, then on the nearest
       register leaf
     - setup +0.212 ns, skew 0.374 ns, ``scan_in`` of copy 2 late margin
       -0.146 ns
   * - freeze
     - test inputs 9.0 ns
     - setup +0.206 ns (scan +0.484), hold +0.110 ns, insertion 5.01 ns,
       skew 0.559 ns, margins 0.510 / 0.166 ns, detours 2 (wire only)

The runs are deterministic but chaotic: the ``tap_cells`` budget alone
moved the top's clock by tenths of a nanosecond, because a new partition
view changes the placement of the whole top. Each fix above was kept only
when its cause was seen in the reports: the skew of the ``tap budget`` run
came from one branch of the tree that ran four SRAM read clocks through
15 levels of buffers, and it was the tree builder's own balance, since it
stayed when repair could not skew the tree.

Checks of the freeze layout
---------------------------

::

   PASS flat timing func ss_100C_1v60 setup_wns 0.206 setup_tns 0.000 hold_wns 0.458 ...
   PASS flat timing func ff_n40C_1v95 setup_wns 2.485 setup_tns 0.000 hold_wns 0.110 ...
   PASS flat timing scan ss_100C_1v60 setup_wns 0.484 setup_tns 0.000 hold_wns 0.458 ...
   PASS clock skew func ss_100C_1v60: 0.559 ns on core_clk ... limit 0.7
   PASS clock skew func ff_n40C_1v95: 0.223 ns on core_clk ... limit 0.7
   PASS scan shift stc_top: 11 chains, 0 wrong
   PASS partition budgets func ss_100C_1v60 late_margin 0.51 early_margin 0.284 ...
   PASS pin plan: 493 pins match the LEF within 0.01 um ...
   PASS fourstate seed 1: ... 0 unknown
   FAIL port detours

The detour check lists ``test_mode`` of copy 0 (1,348 um for 85 um, a
branch of a buffer tree that also feeds top logic; the net is constant in
both modes) and ``obj_data[137]`` of copy 1 (748 um for 238 um, to its
arrival register, with 1.17 ns of late margin). Neither costs timing.

Sign-off run of the freeze
--------------------------

``make signoff`` ran in a fresh clone with an empty build folder on commit
55dc19c (39 minutes). It rebuilt both levels and gave the freeze layouts
again figure for figure. Its partition verdict failed ``sdc`` alone, since
the configuration still held the 1.x budget of 10.5 ns on ``obj_data``
where the SDC has 9.5 ns; commit 55dc19c, which the clone took before the
top's run, writes the 2.0 budgets into the configuration. The partition
and then the top were run again in the same clone with ``--record``:

::

   SIGNOFF PASS stc_part: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
   SIGNOFF FAIL stc_top (not signed off): 28 passed; failed: drc, clocks, electrical; not applicable: lock, frozen, record

``lock`` is not applicable in a clone beside no lock folder; in the
working checkout it passes. The top's figures: setup +0.207 ns, hold
+0.110 ns, static IR drop 0.221% (3.97 mV) against 2%, 182.1 mW at tt on
the workload (an estimate, the SRAMs at 6 mW), 20,930 synthesised cells,
die 4,380,561 um2 within its goal. The top's failures by class:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - What fails
     - Cause and next step
   * - ``electrical``
     - 38 pins over the 0.75 ns slew limit at ss, worst 1.167 ns at
       ``remap21700/B1`` beside an antenna diode; ``scan_out[0]`` of all
       four copies at up to 81 fF against the partition's 65 fF
     - Long nets left after the last repair, and the scan links between
       copies routed across the die. Closure
   * - ``clocks``
     - Clock slew at tt up to 231 ps against 150 ps on 23 register pins
     - The leaves that took an SRAM clock pin up to 194 um away. A buffer
       for each moved pin
   * - ``drc``
     - 34 ``ct.1_b`` (mcon length) at x 530 to 760 um in the top's rows
     - Not traced. The first 2.0 layout had 14 in the same band

The project's checks in the same run: flat timing +0.206 / +0.110 ns,
insertion 5.01 ns and skew 0.56 ns, budget margins of at least 0.51 ns
late and 0.16 ns early, scan shift of
13 chains, the four-state bench on the RTL and the routed netlists, the pin
plan and its fault, and the hand-off with its parasitics equal to
sign-off's. The detour check failed as described above.
