Release 2.3
===========

Release 2.3 is commit fe4e1ce: version 3 of the design (``STATUS.PHASE_LOST``,
``ID`` 0x5354_0318) built from its RTL at both levels, with the core's power
brought down from 181.7 to 166.8 mW. The outlines, pins, pin plan, port
budgets and die goals are those of releases 2.1 and 2.2, and the spare
cells follow release 2.1's rules (their count follows the cells, see "Open").
This record holds the baseline, the attempts on the way with their power and
margins, the release run on commit fe4e1ce (``make signoff`` in a fresh
clone with an empty build folder, then the sign-off command with
``--release`` on both configurations in the same clone) and CI in another
fresh clone. Release 2.2 is rebuilt from its own commit, a148dc7
(``runs/release-2.2.rst``).

Runs
----

The release run started on commit fe4e1ce in a fresh clone with an empty
build folder at the default 8 threads. The two ``--release`` runs ran side
by side in that clone after it, on 4 threads each. CI ran in another fresh
clone of the same commit with an empty ``HOME``, at the same time as ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Result
   * - ``make signoff``
     - 06:30:29
     - 07:17:19
     - exit 2, 46.8 minutes (two project checks failed, below)
   * - ``signoff run signoff/stc_part.toml --release``
     - 07:10:27
     - 07:17:41
     - exit 0, 7.2 minutes
   * - ``signoff run signoff/stc_top.toml --release``
     - 07:18:57
     - 07:40:24
     - exit 0, 21.5 minutes
   * - ``bash .ci/run`` (empty ``HOME``)
     - 06:30:29
     - 06:48:56
     - exit 0, 20 passed, 0 failed, 18.5 minutes

Verdict lines of the release run::

    SIGNOFF PASS stc_part: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
    SIGNOFF PASS stc_top: 31 passed; not applicable: lock, frozen, record
    with --release:
    SIGNOFF PASS stc_part: 29 passed; not applicable: lock, frozen, macros, levels, faults
    SIGNOFF PASS stc_top: 32 passed; not applicable: lock, frozen

``lock`` is not applicable in a clone. In the working checkout ``signoff
lock`` gives LOCK PASS, and ``signoff/pending`` holds no row.

``make signoff`` exits with an error because two of the project's own checks
fail on the release layouts; both are open items below. Every other step
passes.

- ``make port-detours``: ``FAIL port detours``, 3 of 2,136 connections
  listed (see "Open").
- ``make handoff-timing``: ``FAIL partition budgets func ss_100C_1v60
  late_margin 0.282 early_margin 0.149`` and the same in scan, at copy 3's
  ``scan_out[0]``; its flat timing passed at every corner (see "Open").
- The last step of ``make signoff`` at fe4e1ce was one make call, so it
  stopped at ``handoff-timing`` and did not run ``pin-plan-check``,
  ``pin-plan-fault``, ``pin-positions-check`` and ``pin-positions-fault``.
  They were run by hand in the same clone afterwards and all passed
  (``PASS pin plan: 493 pins match the LEF within 0.01 um, and 1972 pins of
  4 copies meet their top nets where the plan puts them``, ``PASS pin
  positions: 493 pins with the direction, side, layer and position of
  tests/pins/stc_part_pins_2.2.tsv`` and both planted faults refused). The
  Makefile now runs each of these steps on its own.

Every other step of ``make signoff`` passed: flat timing and its fault,
clock insertion and skew, scan shift, the four-state run on the RTL and
the netlists, the spare checks, the equivalence of both levels' netlists
(``part-eq``, ``part-eq-routed``, ``top-eq-layout``), ``f4-fault``,
``partition-budgets``, the hand-off and its parasitics. The release run's
layouts (``6_final.def`` of both levels) are byte for byte those of the
candidate build of 94c3177.

The pictures of the release run's routed layouts are
``doc/images/stc_top_2.3.png`` (``make top-routed-picture``) and
``doc/images/stc_part_2.3.png`` (``make part-routed-picture``).
``runs/signoff.csv`` holds the figures that ``--record`` wrote in the
release run, and ``signoff/pending`` is empty.

Baseline
--------

The baseline is version 3 rolled into the sources with the flow of release
2.2 and nothing else changed (commit e183c8b), built and signed off whole in
a fresh clone. Its partition is release 2.1's, cell for cell (26.456 mW, as
in release 2.2). Its top is a new layout of the version 3 netlist, and it
missed timing: sign-off setup -0.449 ns at ss (``u_compaction.second`` to
``u_compaction.slots_q[65]``), flat setup -0.451 ns, and the port budgets
0.276 ns late and -0.025 ns early. The flow's own report after global
routing already showed -1.18 ns there, so the top's layout, not the power
work, is where release 2.3's route repair gained its setup step.

``make power-report`` on the baseline gives the split that every change
below names. Power at tt on each level's workload, in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Clock
     - Registers
     - Logic
   * - Partition (own run)
     - 26.456
     - 5.006
     - 11.003
     - 10.447
   * - Top's own cells
     - 21.416
     - 9.106
     - 9.205
     - 3.106
   * - Core (4 partitions, 6 SRAMs at 9.078 mW, top)
     - 181.708
     -
     -
     -

The partition's units were divider 5.290, sums 5.374, subtract 3.950, merge
2.930, tap 1.307, products 1.094, input 0.866, config 0.771, pairing 0.350
and the clock tree above any gate 4.523 mW. The register groups that load
every cycle though a later stage does not always use them:

.. list-table::
   :header-rows: 1

   * - Register group
     - Registers
     - Power (uW)
     - Gate
     - Share of cycles loaded
   * - ``divider.remainder``
     - 264
     - 934.7
     - none
     - 1.000
   * - ``divider.triple_divisor``
     - 144
     - 518.9
     - none
     - 1.000
   * - ``merge.object_moment_x``, ``_y``
     - 132 + 132
     - 474.6 + 465.6
     - none
     - 1.000
   * - ``divider.upper_quotient``
     - 36
     - 154.4
     - none
     - 1.000
   * - ``pileup_products.density_sample``
     - 16
     - 89.0
     - none
     - 1.000
   * - ``merge.object_whole_x``, ``_y``; ``divider.shape``
     - 12 + 12; 12
     - 68.1 + 63.1; 46.2
     - none
     - 1.000
   * - ``u_compaction.arrived`` (top)
     - 576
     - 1,836.2
     - none
     - 1.000
   * - ``u_compaction.early_object``, ``late_stored`` (top)
     - 24 each of 24
     - 38.3 each
     - ``u_early_gate``, ``u_late_gate``
     - 0.500

The super-cell sums (3.729 mW of registers), ``subtract.energies`` (1.572
mW), the divisor, the object energy and the output word load every cycle
and stay so (review rows G1, G2). A position's object energy is nonzero in
45.6% of the partition workload's cycles (66 to 88% for the even
positions, which start most pairs, 16 to 18% for the odd ones), measured by
a counting probe on the RTL in the simulator; ``shape`` marks a position as
empty in only 43%, so the energy is the enable. A gated register at that
share costs about 1.7 uW against 3.5 uW free-running (``sums.held``, gated
at 50%, measures 1.72 uW).

Attempts
--------

Each attempt put every change that the previous one justified into one
build of both levels.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Changes
     - Partition (mW)
     - Core (mW)
     - What limited it
   * - 1
     - gates on the merge's moments and the divider's first stage
       (partition built alone)
     - 25.231
     - about 176.8, estimated from the partition
     - registers fell 1.45 mW; the new gates and their enables added
       0.2 mW; no logic or clock saving
   * - 2
     - attempt 1, the density sample's gate, the compaction's gates, power
       recovery after the tree at both levels and on the routed wires of
       both
     - 23.934
     - not measured
     - recovery on the routed top changed 6,610 cells, and route repair was
       still changing 11 cells in its sixth round (FLW-0941); recovery at
       the top now runs after the tree only
   * - 3
     - attempt 2, the partition's leaves aimed at 0.21 ns of slew with
       32-sink clusters, the top's tree aimed at 0.2 ns
     - 23.395
     - 165.5
     - top: setup -0.218 ns, a clock net's slew 0.7535 ns at ss (limit
       0.75), skew 1.059 ns at ss (limit 0.7), 4 port detours, and control
       mutants 65%, because the compaction's gated bits were read as
       memories that the mutant prover cannot model
   * - 4
     - attempt 3 without the top's tree change, and setup repair to 0.5 ns
       in route repair
     - 23.395
     - not measured
     - route repair took all ten rounds, chasing 15 compaction paths near
       0.42 ns with 1,498 buffers, and a removed buffer left 16 nets
       without wires
   * - 5 (release)
     - attempt 4 with setup repair to 0.2 ns without buffer removal, nets
       without wires routed again, the gated bits as registers of their own
       generate blocks
     - 23.395
     - 166.830
     - goal met; 3 port detours, and one hand-off timing margin (below)

Attempt 5 ran first as a candidate build of commit 94c3177 in a fresh clone;
the release run of fe4e1ce repeated its layouts, and the commits between
them changed only checks and the committed views.

A clock tree search on copies of the placed databases found no other
setting that lowered the clock power of both the old and the new partition:
the tree builder's result jumps with small changes of options or netlist.
Downsizing alone saves little in the partition, since 26,824 of its logic
cells were already at drive 1. On release 2.2's partition the recovery
saved 0.337 mW after the tree and 0.284 mW on the routed wires, in a study
on copies of its databases.

Power after
-----------

``make power-report`` on the release run (mW):

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Clock
     - Registers
     - Logic
   * - Partition (own run)
     - 23.395
     - 4.327
     - 9.444
     - 9.624
   * - Top's own cells
     - 18.780
     - 8.027
     - 6.630
     - 4.122
   * - Core
     - 166.830
     -
     -
     -

The partition's units are divider 4.459, sums 5.312, subtract 3.916, merge
2.719, tap 1.302, input 0.868, config 0.756, products 0.366, pairing 0.339
and the clock tree above the gates 3.356 mW. At the top the compaction fell
from 8.518 to 6.185 mW: its registers from 4.675 to 2.102 mW, while its
logic rose from 1.993 to 3.003 mW with the enables and the gated clocks'
buffers.

Excerpt of the report::

    ============================  ========  =====  =========  =====  =======  ===========  ==========
    level                         total mW  clock  registers  logic   macros  sign-off mW  difference
    ============================  ========  =====  =========  =====  =======  ===========  ==========
    stc_part                        23.395  4.327      9.444  9.624    0.000       23.395     +0.0000
    stc_top                        166.830  8.027      6.630  4.122  148.050      166.830     +0.0000
    stc_part (sign-off's groups)    23.395  4.327      9.444  9.624    0.000
    stc_top (sign-off's groups)    166.830  8.027      6.630  4.122  148.050
    ============================  ========  =====  =========  =====  =======  ===========  ==========
    
    =================================  ======  =======  =======  ========================================
    part                               copies  mW each       mW  basis
    =================================  ======  =======  =======  ========================================
    stc_part                                4   23.395   93.581  the partition's own run
    sky130_sram_1kbyte_1rw1r_32x256_8       6    9.078   54.469  Liberty plus power.macro_mw of 6 mW each
    stc_top's own cells                                  18.780  its instances
    stc_top                                             166.830  sign-off 166.830
    =================================  ======  =======  =======  ========================================
    
    ========  ============  ========  ========  ========  =====
    unit      registers mW  logic mW  clock mW  total mW      %
    ========  ============  ========  ========  ========  =====
    input            0.667     0.201     0.000     0.868    3.7
    tap              0.323     0.979     0.000     1.302    5.6
    config           0.147     0.597     0.012     0.756    3.2
    products         0.146     0.153     0.067     0.366    1.6
    subtract         1.577     2.339     0.000     3.916   16.7
    sums             3.693     1.260     0.360     5.312   22.7
    pairing          0.000     0.339     0.000     0.339    1.4
    merge            1.037     1.460     0.221     2.719   11.6
    divider          1.855     2.293     0.311     4.459   19.1
    clock            0.000     0.000     3.356     3.356   14.3
    other            0.000     0.002     0.000     0.002    0.0
    all              9.444     9.624     4.327    23.395  100.0
    ========  ============  ========  ========  ========  =====

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis, release 2.2
     - Synthesis, 2.3
     - Placed, release 2.2
     - Placed, 2.3
   * - Partition
     - 23,535
     - 23,909
     - 30,485
     - 30,931
   * - Top (without macros)
     - 20,897
     - 21,501
     - 36,747
     - 40,816
   * - Core
     -
     -
     - 158,687
     - 164,540

The power work added 13 clock gates to each partition (6 in the merge, 6 in
the divider, 1 for the density sample) and 72 to the top (24 each for the
arrival, early and late registers). The rest of the growth comes from the
layouts' repairs and was not broken down.

Figures of the README
---------------------

Each figure of the README's targets table, as the release run printed it:

.. list-table::
   :header-rows: 1

   * - README figure
     - Release run
   * - Power 166.830 mW; 23.395 mW a partition; 54.469 and 18.780 mW
     - ``figures: ... power_mw=166.83`` of ``stc_top`` and ``power_mw=23.395``
       of ``stc_part``; ``make power-report`` (excerpt above); ``goals``
       4 of 4 passed
   * - Flat setup +0.152 / +0.502 ns, hold +0.074 ns
     - ``PASS flat timing func ss_100C_1v60 setup_wns 0.152``, ``scan
       ss_100C_1v60 setup_wns 0.502``, ``func ff_n40C_1v95 ... hold_wns
       0.074``
   * - Insertion 4.36 / 1.53 ns, skew 0.59 / 0.18 ns
     - ``PASS clock insertion func ss_100C_1v60: 4.359 ns``, ``ff_n40C_1v95:
       1.528 ns``; ``PASS clock skew ... 0.587 ns`` and ``0.181 ns``
   * - Sign-off slack, top +0.502 / +0.123 ns, partition +0.205 / +0.131 ns
     - ``setup_slack_ns=0.50223``, ``hold_slack_ns=0.123`` (top);
       ``setup_slack_ns=0.20496``, ``hold_slack_ns=0.13095`` (partition)
   * - Budgets 0.581 ns late, 0.227 ns early
     - ``PASS partition budgets func ss_100C_1v60 late_margin 0.581`` and
       ``func ff_n40C_1v95 ... early_margin 0.227``
   * - IR 0.194% (3.48 mV) top, 0.008% partition
     - ``ir`` items: ``0.19356 %``, ``3.48 mV`` (top, ``VDD``); ``0.0080556
       %`` (partition, ``VSS``)
   * - Clock slew 130.5 / 116.2 ps at tt
     - ``clocks`` items ``slew/func/tt_025C_1v80``: ``130.51 ps``
       (partition), ``116.17 ps`` (top)
   * - Latency 11 cycles, 2.0 cycles per crossing
     - ``bench_latency_cycles=11``, ``bench_cycles_per_crossing=2``
   * - Scan, 2 and 12 chains
     - ``PASS scan shift stc_part: 2 chains, 0 wrong``, ``stc_top: 12 chains,
       0 wrong``
   * - Four-state, 234 gate enables
     - ``PASS fourstate seed 1`` to ``3`` and the netlist run; the RTL runs'
       logs give ``clock gates: 234 enables watched, 0 unknown samples``
   * - 493 pins as in release 2.2
     - ``PASS pin positions: 493 pins ...`` (run by hand in the clone, above)
   * - Equivalence proved
     - sign-off ``equiv`` and ``rtl`` of both levels; ``Verdict: EQUIVALENT``
       of ``part-eq``, ``part-eq-routed`` and ``top-eq`` on ``3_place`` and
       ``6_final``
   * - Cells: synthesis 23,909 and 21,501; placed 40,816 and 4 x 30,931
     - ``synth_cells`` and ``placed_cells`` of both levels
   * - Coverage 100%, top 671 lines and 277 branches
     - ``coverage`` items of both levels
   * - Mutants top 30 / 17, partition 29 / 20
     - ``mutants`` items: top ``30 of 30`` and ``17 of 20 caught (5 others
       proved equivalent)``, partition ``29 of 30`` and ``20 of 20``

Open
----

- ``make port-detours`` lists 3 of 2,136 partition port connections:
  ``cfg_wdata[7]`` of copy 3 (1,748 um routed for 534 um),
  ``cfg_wdata[25]`` of copy 3 (1,609 um for 517 um) and ``obj_data[105]``
  of copy 1 (663 um for 216 um). Their timing and slew pass. The baseline
  top listed none. Why these routes grew is not analysed.
- ``make handoff-timing`` times the core from the hand-off views and gives
  copy 3's ``scan_out[0]`` 0.282 ns of late margin at ss in the functional
  mode, against 0.50 ns, while ``make partition-budgets`` on the same
  layouts gives at least 0.581 ns on every port. The cause is not
  analysed. In release 2.2 the two checks differed in the early margin,
  because the hand-off's mode constraints count from the mean clock arrival
  of the top's registers only (``runs/release-2.2.rst``).
- The spare clusters follow release 2.1's rules, but their count follows
  each level's cells: 41 clusters (451 spares) in the partition and 81
  (891) in the top, against 40 (440) and 78 (858) in releases 2.1 and 2.2.
  The architecture keeps the clusters of release 2.1; placing them at 2.1's
  sites was not done. The spares' reach passes (worst 92.4 um in the
  partition against 100 um, 139.4 um in the top against 150 um).
- ``u_update.pipe_idle`` held at 1 is not caught by any bench. It reaches
  only ``TABLE_READY``, and an access reaches the register block at least
  six core cycles after the write that stops updates, when the pipeline has
  drained; a probe of 300 trials measured at least 10 cycles at 20 ns of
  ``hclk`` and 6 at 7 ns. The directed run ``stc_top_table_ready_tb``
  passes on the RTL and on the mutant.
- Top control mutants 91, 102 and 109 survive (85%). 109 holds a merge
  gate's test enable low, which shows only in test mode, where the bench
  does not shift.
- Why release 2.1's layout derate lowered its first global route's overflow
  is not established.
