Release 2.1
===========

Release 2.1 is the layouts of release 2.0 with spare cells
in the base layers of both levels, for a later fix in metal and vias
alone. The RTL and the function are those of release 2.0 (``ID``
0x5354_0218), and the outlines, pins and die areas do not change. This
record holds the layouts tried on the way and a release run on commit
a708637: ``make signoff`` in a fresh clone of that commit with an empty
build folder, then the sign-off command with ``--release`` at both levels
in the same clone, and CI in another fresh clone. The release run did not
pass at the top (below), so release 2.1 is not made yet. Release 2.0 is rebuilt from its own commit,
55770bf (``runs/release-2.0.rst``).

Runs
----

The release run started on commit a708637 in a fresh clone with an empty
build folder (``build`` a link to an empty folder) at the default 8
threads. CI ran in another fresh clone of the same commit with an empty
``HOME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Result
   * - ``make signoff``
     - 15:02:35
     - 15:45:04
     - exit 2, 42.5 minutes: the steps listed under "Release run" failed
   * - ``signoff run signoff/stc_part.toml --release``
     - 15:45:04
     - 15:52:24
     - exit 0, 7.3 minutes
   * - ``signoff run signoff/stc_top.toml --release``
     - 15:52:24
     - 15:52:25
     - exit 2: its ``--out`` folder held files of an earlier start of the
       same chain, which had been stopped; run again with another
       ``--out``, see below
   * - ``bash .ci/run`` (empty ``HOME``)
     - 15:02:38
     - 15:16:17
     - exit 0, 17 passed, 0 failed, 13.6 minutes

Release 2.1 layouts
-------------------

Every layout below is built with 8 threads from the committed sources of
its step; the figures of global routing are the router's own, from the
log of the global-route stage. "First route" is the end of the stage's first
``global_route``; "stage end" is after its repairs of design, timing,
power and antennas, the last incremental route included. Release 2.0's
first route ended 769 tracks over the adjusted capacity, with no gcell
edge short of free tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - What changed
     - Result
   * - Spares, first layout
     - Spare clusters after global placement, each flop's clock on the
       tree
     - Flat skew at ss 1.215 ns against 0.7 ns: the tree gave the spare
       flops in the strip under the partitions branches of their own, 0.44
       to 0.56 ns ahead of the earliest register. First route 3,575 tracks
       over, no edge short of free tracks. The flops' clocks are tied since
       (design plan, "Spare cells").
   * - Spares tied
     - Every spare input tied low through the cluster's tie cell, flop
       clocks too; spares held in place after detailed placement, since
       later legalisation had spread one cluster up to 122 um
     - Partition: one routed slew miss (a hold buffer driving 135 um, 0.789
       ns), mended by the partition's own route repair (4 cells in its
       first round, none in its second). Top, with the new partition
       views: first route 2,210 tracks over with 24 edges short of free
       tracks, stage end 29 short; detailed routing with no violation.
   * - Trials on that top
     - Sites 60 um from blocked areas; no spares in the row channel; no
       spares at all; a whole ``global_route`` after the repairs;
       routability target 0.75
     - Stage end 21, 31, 72, 41 and 27 edges short of free tracks. The
       spares are not the cause: without any, 72 edges stayed short.
   * - Final spare stage, two-row clusters
     - The stage as released, covering the logic only
     - First route 1,533 tracks over, 25 edges short; stage end 82 edges
       short, near (759.0, 1738.8) um. Of the 1,400 tracks over at the
       stage's end, 1,016 lie in the channel between the SRAM rows,
       against 244 in the south band and none in the north band. The
       crowded edges carry long nets between the update slices' estimate
       registers in the channel and their logic beside memory 1 and in
       the south band, turning at the mouth of the gap between columns 0
       and 1.
   * - Channel from the north band
     - Row B two grid steps up: channel 75.8 um, north band 48.6 um, the
       die unchanged
     - On an experiment copy: first route 649 tracks over, stage end 641,
       no edge short of free tracks at any point. Adopted with the spare
       stage's free-row cover (below): first route 2,296 tracks over and
       stage end with 1 edge short; the spare check then also passed.
       Memory 3 stood 48.6 um from the core's north edge, under the
       plan's 60 um, and the floorplan check failed it.
   * - Channel from the south band (released)
     - Row A two grid steps down: south band 307.4 um, channel 75.8 um,
       north band 62.2 um, the die unchanged
     - First route 5,251 tracks over the adjusted capacity on 4,329
       edges, every one with free tracks; stage end 4,825 tracks on 3,802
       edges, every one with free tracks; worst slack at global route
       +0.49 ns with the flow's 0.5 ns margin; detailed routing with no
       violation.

The released layout ends global routing with more tracks over the
adjusted capacity than release 2.0 (5,251 against 769), but none of its
gcell edges is short of free tracks, where each 2.1 layout with the 2.0
floorplan left 21 to 82. The adjusted capacity holds back 10 to 20% of
each layer for the detailed router, which then ends with no violation.

Two faults of the spare stage were found on the way and mended in it:

- A repair buffer landed 157 um from the nearest cluster in the top's east
  margin: repair adds cells after the stage, so the stage now covers
  points of the free rows (every 20 um along every eighth row) as well as
  the logic.
- Legalisation moved a cluster's flop one row into the soft blockage at an
  outer corner of row A: a site keeps 10 um from a soft blockage across
  the rows now, and 4.5 um from a macro's halo, which takes no moved cell.

Release run
-----------

The verdict lines:

::

   make signoff:
   SIGNOFF PASS stc_part: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
   SIGNOFF FAIL stc_top (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, record
   with --release:
   SIGNOFF PASS stc_part: 29 passed; not applicable: lock, frozen, macros, levels, faults

``lock`` is not applicable in the clone, which has no lock beside it;
``signoff lock`` in the working checkout on the same commit gives
``LOCK PASS`` (0 of 32 locked files missing or changed).

Release 2.1 is therefore not signed off at the top, and the release is
not made. What failed, with its cause:

- Flat timing, in all four sessions::

     FAIL flat timing func ss_100C_1v60: 234 register clock pins without exactly one clock arrival

  The 234 pins are the clock pins of the spare flops (40 in each of the
  four partitions and 74 in the top), which are tied low by design. The
  project's flat-timing script counted them as unclocked. The partition
  budgets, which read the same sessions, then gave no verdict, and
  sign-off's ``faults`` check failed on its two faults that run these
  commands (``flat_timing_at_a_shorter_period``,
  ``reset_budget_too_tight``: "the command fails without the fault").
  Commit 63beb69 counts a spare flop's clock pin apart where its net is
  the cluster's tie net, and times every other register. On the same
  layout (an experiment copy whose routed DEFs are byte for byte those of
  the release run) flat timing then passes: setup +0.170 ns (``func``,
  ss) and +1.099 ns (``scan``, ss), hold +0.073 ns (ff) in both modes,
  19,023 clock sinks, 234 spare flops counted apart; the partition
  budgets pass with 0.673 ns late and 0.151 ns early margin. On that
  copy, ``signoff run signoff/stc_top.toml --only faults`` with the
  mended script gives ``PASS faults 10 of 10 items passed`` (``SIGNOFF
  PARTIAL``, since the other checks were left out). The mended check has
  not yet been seen to fail on a bad input of its own.
- Port detours::

     ERROR g_part[2].u_part/obj_data[118]: net net28232 after max_cap32330/X has no load

  A load buffer of global routing's repair, ``max_cap32330``, drives only
  the antenna diode ``ANTENNA_287``: the loads it was added for were
  served by other buffers afterwards. No function is lost (the routed top
  is proved equal to the RTL), but the buffer and its diode are dead, and
  the detour check cannot measure the port's path. Not yet mended; the
  cure is to remove buffers left without a load after the stage's
  repairs.

Passed in the same run: sign-off of ``stc_part`` whole and with
``--release``; at the top every check but ``faults`` (30 passed, DRC,
LVS, antennas and routing clean); clock insertion 3.953 ns at ss and
1.442 ns at ff, skew 0.545 ns and 0.242 ns; the scan shift through the
2 partition and 12 top chains with 0 wrong; the four-state benches on the
RTL (three seeds) and on the routed netlists; the spare check on both
routed DEFs; equivalence with the RTL of the placed and routed partition
and of the placed and routed top (``make part-eq part-eq-routed
top-eq-layout``). The last step of ``make signoff`` (the hand-off with
its parasitics and flat timing, and the pin plan with its planted fault)
stopped on the failed flat timing and did not run its checks.

Spare cells of the release layouts
----------------------------------

From ``make spare-check-routed`` in the release run:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares and ties
     - Worst reach (limit)
     - Logic cells in blocked areas
   * - ``stc_part``
     - 40
     - 440 and 40
     - 93.6 um, ``inv4`` (100 um)
     - none
   * - ``stc_top``
     - 74
     - 814 and 74
     - 143.8 um, ``xor2`` (150 um)
     - 1,217, up to 382.5 um (clock buffers in the gaps between the
       partitions, repeaters in the channels between the SRAM columns)

Power and placed cells against release 2.0
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 (release run)
   * - Power at tt on the workload (sign-off ``power``, top)
     - 182.9 mW
     - 181.7 mW (181.74)
   * - Placed cells of the top, without taps and fill
     - 35,231
     - 36,791 (888 of them spares and ties)
   * - Placed cells of the partition, without taps and fill
     - 29,887
     - 30,485 (480 of them spares and ties)
   * - Placed cells of the core
     - 154,779
     - 158,731
   * - Sign-off setup / hold, top
     - +0.808 / +0.138 ns
     - +0.853 / +0.073 ns
   * - Sign-off setup / hold, partition
     - +0.215 / +0.103 ns
     - +0.171 / +0.100 ns

The placed cells are from ``scripts/count_cells.py`` on the routed DEFs of
the release run. The spares draw no dynamic power, since every input is
tied; the power figure moves with the layout's repair buffers.

Figures of the README
---------------------

The README's targets table gives the figures of this release run, and of
the experiment copy for flat timing and the budgets (named there), since
the release run's flat timing failed as above.

Open at the end of this session
-------------------------------

- ``stc_top`` is not signed off: ``faults`` failed in the release run
  through the flat-timing script, mended since on commit 63beb69; on the
  same layout sign-off's ``faults`` alone then passes 10 of 10, but no
  whole sign-off run has been made on that commit.
- The port detour check fails on a load buffer without a load.
- The release commit's ``--release`` run of the top was started again and
  its verdict is not part of this record.
- No release is made; release 2.0 (commit 55770bf) stays the signed-off
  release.
