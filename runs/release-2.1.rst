Release 2.1
===========

Release 2.1 is commit 0f258bb: the layouts of release 2.0 with spare
cells in the base layers of both levels, for a later fix in metal and
vias alone. The RTL and the function are those of release 2.0 (``ID``
0x5354_0218), and the outlines, pins and die areas do not change. This
record holds the layouts tried on the way, three release attempts that
did not become the release, and the release run on commit 0f258bb: ``make
signoff`` in a fresh clone of that commit with an empty build folder,
then the sign-off command with ``--release`` at both levels in the same
clone, and CI in another fresh clone. Release 2.0 is rebuilt from its own
commit, 55770bf (``runs/release-2.0.rst``).

Runs
----

The release run started on commit 0f258bb in a fresh clone with an empty
build folder (``build`` a link to an empty folder) at the default 8
threads. CI ran in another fresh clone of the same commit with an empty
``HOME``, at the same time.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Result
   * - ``make signoff``
     - 19:36:12
     - 20:11:05
     - exit 0, 34.9 minutes
   * - ``signoff run signoff/stc_part.toml --release``
     - 20:11:05
     - 20:16:25
     - exit 0, 5.3 minutes
   * - ``signoff run signoff/stc_top.toml --release``
     - 20:16:25
     - 20:40:57
     - exit 0, 24.5 minutes
   * - ``bash .ci/run`` (empty ``HOME``)
     - 19:36:13
     - 19:48:18
     - exit 0, 17 passed, 0 failed, 12.1 minutes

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
   * - Channel from the south band (first release attempt, a708637)
     - Row A two grid steps down: south band 307.4 um, channel 75.8 um,
       north band 62.2 um, the die unchanged
     - First route 5,251 tracks over the adjusted capacity on 4,329
       edges, every one with free tracks; stage end 4,825 tracks on 3,802
       edges, every one with free tracks; worst slack at global route
       +0.49 ns with the flow's 0.5 ns margin; detailed routing with no
       violation. The port detour check failed on a buffer without a load
       (below).
   * - Buffers without a load removed (commit 270ad39)
     - Route repair removes each buffer whose output drives nothing but
       antenna diodes, and stops the stage if one is left
     - Global routing as in the row above, byte for byte. Route repair
       removed ``max_cap32330`` and its diode in its first round; detailed
       routing with no violation; the port detours pass. The east and west
       pins of this layout lie 10.2 um below release 2.0's (below).
   * - Side pins at release 2.0's positions (commit 7689a2b)
     - The side pins centred 130 um above the partitions, as in 2.0
     - First route 4,488 tracks over on 3,862 edges, stage end 3,671 on
       3,173, every edge with free tracks; detailed routing with no
       violation. Flat timing passes, but one partition port budget
       fails (below).
   * - Partition data arcs timed at their budgets (released, commit f8575cb)
     - The layout's constraints time the partitions' data arcs 1.4 times
       late
     - First route 934 tracks over the adjusted capacity on 896 edges,
       stage end 667 on 633, every edge with free tracks; detailed routing
       with no violation; flat setup +0.170 ns and hold +0.097 ns; budget
       margins 0.984 ns late and 0.196 ns early

The side pins of the layouts up to commit 270ad39 were centred on the
nominal south band, so taking the row channel from that band moved every
east and west pin 10.2 um down (``hclk`` from y 1,069.98 to 1,059.78
um), though release 2.1 keeps the pins of 2.0. Commit 7689a2b centres
them 130 um above the partitions, which puts all 892 signal pin shapes of
the top's LEF back where 2.0 had them.

That layout then left one port of copy 2 short of its budget margin::

   FAIL partition budgets func ss_100C_1v60 late_margin 0.029 early_margin 0.248 timed 1948 constant 20 untimed 0 open 0
   g_part[2].u_part  obj_data   out  144   9.5 -0.15   0.029   0.647  0.341 113.9  FAIL late at obj_data[4]

The path from ``obj_data[4]`` runs through two ``or4_1`` gates (1.235 and
1.413 ns) and two full adders into ``u_compaction.arrived_count``, with
+1.153 ns of slack when the partition is timed on its view. The view
gives the output 1.1 ns after the mean clock arrival at the partition's
registers, and the plan lets it come 2.6 ns after, so repair, which keeps
0.5 ns of slack on the views, let the top spend the difference. Copy 2's
``obj_data[6]`` and ``[1]`` were at 0.271 and 0.365 ns. Commit f8575cb
makes the layout time the partitions' data arcs 1.4 times late, the ratio
of the budgeted ``obj_data`` arc from the partition's clock pin (4.2 ns)
to the view's (3.1 ns), so that repair works against the budgets.
Sign-off and flat timing read the mode files, which hold no such derate.
With it the late margin is 0.984 ns, and global routing is much
lighter as well (934 tracks over the adjusted capacity at the first route against 4,488,
and 667 at the stage's end). We have not traced why the derate lightened
global routing so much; the congestion map of this layout was not drawn.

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
   SIGNOFF PASS stc_top: 31 passed; not applicable: lock, frozen, record
   with --release:
   SIGNOFF PASS stc_part: 29 passed; not applicable: lock, frozen, macros, levels, faults
   SIGNOFF PASS stc_top: 32 passed; not applicable: lock, frozen

``lock`` is not applicable in the clone, which has no lock beside it;
``signoff lock`` in the working checkout on the same commit gives
``LOCK PASS`` (0 of 32 locked files missing or changed). ``frozen`` is
not applicable because the sign-off configuration freezes no layout yet
(the base layers of 2.1 are to be frozen for the metal-only fix;
``doc/integration.rst``, "Spare cells and metal-only fixes"). ``record``
is not applicable in ``make signoff``, which writes ``runs/signoff.csv``
and does not compare it; with ``--release`` it is compared and passes.

The project's checks in the same ``make signoff``, each with its verdict:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - PASS in all four sessions: setup +0.170 ns (``func``, ss) and
       +1.145 ns (``scan``, ss), hold +0.097 ns (ff) in both modes, 19,023
       clock sinks timed, 234 spare flops with their clock pin tied
       counted apart
   * - ``make flat-timing-fault``
     - PASS: the check refused a copy of the top's netlist in which one
       functional flop (``u_ahb_core.acc_valid``) is clocked from a spare
       tie net (``FAIL flat timing func ss_100C_1v60: 1 register clock
       pins without exactly one clock arrival``)
   * - ``make clock-insertion``
     - PASS: insertion 4.235 ns at ss and 1.560 ns at ff (limit 6.0 ns),
       skew 0.410 ns and 0.172 ns (limit 0.7 ns), in both modes
   * - ``make scan-shift``
     - PASS: 2 partition chains and 12 top chains, 0 wrong
   * - ``make fourstate fourstate-netlist``
     - PASS: no control output unknown after reset, on the RTL (three
       seeds) and on the routed netlists
   * - ``make port-detours``
     - PASS: 2,136 connections, none over 3 times and 300 um above the pin
       distance, 0 errors
   * - ``make spare-check-routed``
     - PASS at both levels (table below)
   * - ``make part-eq part-eq-routed top-eq-layout``
     - EQUIVALENT (exit 0, four proofs): the placed and routed partition
       and the placed and routed top against the RTL
   * - ``make partition-budgets``
     - PASS: smallest margins 0.984 ns late and 0.196 ns early, in all
       four copies, both modes
   * - ``make handoff handoff-parasitics handoff-timing``
     - PASS: the hand-off's parasitics equal sign-off's (+0.00% of
       capacitance at ss, tt and ff at both levels); the hand-off's own
       timing sessions pass flat timing and the budgets at ss, tt and ff
       (hold +0.119 ns at ff, smallest early budget margin there 0.151 ns,
       at ss)
   * - ``make pin-plan-check pin-plan-fault``
     - PASS: 493 pins match the LEF within 0.01 um and 1,972 pins of the
       four copies meet their top nets where the plan puts them; the
       check refused a LEF with ``cell_in[0]`` moved by 2 um

First release attempt
---------------------

The first release run, on commit a708637, ended ``SIGNOFF PASS`` for
``stc_part`` (28 passed, and 29 with ``--release``) and ``SIGNOFF FAIL
stc_top: 30 passed; failed: faults``. Its causes, both mended before the
release run above:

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
  the cluster's tie net, and times every other register; commits 7dca387,
  67daba7 and 0c405ab add the planted fault that the check must refuse.
- Port detours::

     ERROR g_part[2].u_part/obj_data[118]: net net28232 after max_cap32330/X has no load

  Route repair's first round put two load buffers on the net of the
  partition's ``obj_data[118]``, and the second took every load of the
  first, ``max_cap32330``, which then drove only the antenna diode
  ``ANTENNA_287``. No function was lost (the routed top was proved equal
  to the RTL), but the buffer and its diode were dead. Commit ae89631
  makes route repair remove such buffers with their diodes and route the
  feeding net again; it found this one buffer in the top and none in the
  partition, whose layout is unchanged byte for byte.

The hand-off step of that run stopped on the failed flat timing, so its
checks did not run there; they pass in the release run.

Second release attempt
----------------------

The second release run, on commit 270ad39 (17:09 to 18:27), ended
``SIGNOFF PASS`` at both levels from ``make signoff`` (28 and 31 passed)
with every project check passing, and ``SIGNOFF PASS stc_part: 29
passed`` with ``--release``. The top's ``--release`` run failed::

   SIGNOFF FAIL stc_top (not signed off): 31 passed; failed: faults; not applicable: lock, frozen
   error upper_sram_row_not_mirrored: the command fails without the fault: stc_top: 1 failed (read)
   FAIL read: cannot read .../build/stc_top/views/sky130_fd_sc_hd_merged.lef

By then the clone was over 3 GB, and sign-off's copy for each fault leaves
out built files over 1 MB unless the fault lists them under ``needs``.
The floorplan check of the top reads the top's run-time copy of the cell
LEF (2.3 MB), which the fault did not list. Commit 493aead lists it. With
that change in the same clone, ``signoff run signoff/stc_top.toml --only
faults`` gave ``PASS faults 10 of 10 items passed``.

Third release attempt
---------------------

The third release run, on commit 493aead, ended ``SIGNOFF PASS`` at both
levels from ``make signoff`` (18:44 to 19:20) and ``SIGNOFF PASS
stc_part`` with ``--release``. While its top ``--release`` run went on,
the layouts of commits 270ad39 and 493aead were found to move the side
pins (above), so that run was stopped unfinished and has no verdict, and
the top was laid out again.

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
     - 78
     - 858 and 78
     - 142.2 um, ``mux2`` (150 um)
     - 1,304, up to 451.6 um (clock buffers in the gaps between the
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
     - 181.6 mW (181.557)
   * - Placed cells of the top, without taps and fill
     - 35,231
     - 36,747 (936 of them spares and ties)
   * - Placed cells of the partition, without taps and fill
     - 29,887
     - 30,485 (480 of them spares and ties)
   * - Placed cells of the core
     - 154,779
     - 158,687
   * - Sign-off setup / hold, top
     - +0.808 / +0.138 ns
     - +1.002 / +0.119 ns
   * - Sign-off setup / hold, partition
     - +0.215 / +0.103 ns
     - +0.171 / +0.100 ns

The placed cells are from ``scripts/count_cells.py`` on the routed DEFs of
the release run. The spares draw no dynamic power, since every input is
tied; the power figure moves with the layout's repair buffers.

Figures of the README
---------------------

Every figure of the README's targets table and of its section "Status"
on release 2.1 was read from this release run, from the file named:

.. list-table::
   :header-rows: 1

   * - README figure
     - Value
     - Read from (release run)
   * - Flat setup at ss, ``func`` / ``scan``
     - +0.170 / +1.145 ns
     - ``build/flat_timing/*/summary.txt``
   * - Flat hold at ff, both modes
     - +0.097 ns
     - ``build/flat_timing/*/summary.txt``
   * - Clock insertion and skew, ss / ff
     - 4.235 / 1.560 ns and 0.410 / 0.172 ns
     - ``make clock-insertion`` in the log of ``make signoff``
   * - Sign-off setup / hold, top and partition
     - +1.002 / +0.119 ns and +0.171 / +0.100 ns
     - ``runs/signoff.csv`` as the run wrote it
   * - Static IR drop, top and partition
     - 0.219% (3.95 mV) and 0.009% (0.16 mV)
     - sign-off ``ir`` of each level
   * - Top clock slew at tt
     - 131.4 ps
     - sign-off ``clocks`` of the top
   * - Port budget margins
     - 0.984 ns late, 0.196 ns early
     - ``make partition-budgets``
   * - Scan shift
     - 2 + 12 chains, 0 wrong
     - ``make scan-shift``
   * - Synthesised cells
     - 23,535 (partition), 21,023 (top)
     - sign-off ``size``, ``runs/signoff.csv``
   * - Placed cells
     - 36,747 top, 30,485 partition, 158,687 core
     - ``scripts/count_cells.py`` on the routed DEFs
   * - Coverage, mutants
     - 100% / 100%; top 29 of 30 and 18 of 20, partition 30 of 30 and 20 of 20
     - sign-off ``coverage`` and ``mutants``
   * - Spares and reach
     - table above
     - ``make spare-check-routed``
   * - Global routing of the top
     - 934 tracks over at the first route, 667 at the stage's end, no edge
       short of free tracks
     - the router's log of the global-route stage
   * - Power at tt
     - 181.6 mW
     - sign-off ``power`` of the top
   * - CI
     - 17 passed, 12.1 minutes
     - ``bash .ci/run`` in its own clone

The README's pictures are drawn from the routed DEFs built in the
working checkout on commit 0f258bb, which equal the release run's byte
for byte (compared with ``cmp``).

Open in release 2.1
-------------------

- Top mutants 16, 91 and 99 survive, with the reasons in
  ``runs/verification-2.1.rst``.
- The top's synthesised cells and placed cells stay about twice the
  specification's estimate, as in release 2.0.
- We did not trace why timing the partitions' data arcs at their budgets
  made global routing of the top so much lighter.
