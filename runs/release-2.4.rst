Release 2.4
===========

Release 2.4 is commit 2ab26de: release 2.3 with the AHB slave mended
(Design review, row K1) and the Interface's additions of the same release.
The slave takes its view of ``core_rst_n`` from a two-flop synchroniser
without reset, and every state but BUSY clears the request. The top is
laid out again from its RTL, with three changes to its flow found on the
way (below). The partition's sources and flow did not change: its
rebuilt LEF, timing views and constraints equal release 2.3's committed
views, and its sign-off figures are release 2.3's. This record holds the layouts on the way,
the release run on commit 2ab26de (``make signoff`` in a fresh clone with an
empty build folder, then the sign-off command with ``--release`` on both
configurations in the same clone) and CI in another fresh clone.

The fault
---------

In release 2.3 the slave's view of the core reset came from a reset
synchroniser that ``core_rst_n`` cleared directly, and that view fed the
next state of the slave's state, request and write-data registers, which
only ``hresetn`` resets. A fall just before an ``hclk`` edge could leave the
request flop at 1 (the "core up" value) while the state register took
ERROR_FIRST, and BUSY alone cleared the request. The core domain then made
the refused write once it left reset, and the next transfer ended at once
with that write's answer. No simulation without delays shows the split, so
the new bench places it by a deposit right after the edge. Run with
``SLAVE_PROBES`` on a copy of ``rtl/`` that holds release 2.3's slave, its
deposit trials fail (seed 1, 50 errors, seed 2, 49), for example::

    split trial 1 point 1: first ID read after the release ended OKAY with 0x00000055, expected 0x53540318
    STEP after the core reset (0x0010) reads 0x00000055, expected 0x00000001

On the mended slave both seeds pass, and the planted fault that drops the
new clear of the request fails (``make top-directed`` in the release run's
CI: ``PASS directed stc_top fault ahb_request_left_up_outside_busy ...
(exit 1, BENCH FAIL 63 errors)``). The locked top bench, coverage, the
four-state runs and every other bench pass on the new RTL.

Layouts on the way
------------------

Every layout below is of the mended RTL with release 2.3's partition, which
no change touched. Only the top was laid out again. Slack is the
flow's own setup at ss with its constraints (the 1.4 derate on the
partitions' arcs included) unless it says flat. Each row names the fix that
the next layout carried.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Layout
     - What it showed
     - Fix carried by the next
   * - 1
     - The slave's first text, with its assertion inside a synthesis guard.
       Global route overflowed by 5,434 tracks, 1,351 gates of the
       compaction stood in the strip east of the SRAM columns, 300 to
       700 um from the slot registers, and on global-route parasitics
       ``u_compaction.second`` to ``slots_q[52]`` missed by 3.50 ns,
       through nets of 0.4 to 0.6 pF led round the SRAM corner. Route
       repair stopped with FLW-0941 after ten rounds
     - None to the flow. The committed text of the slave gave another
       synthesis and placement (overflow 3,120, -0.16 ns on global-route
       parasitics). No placement fix was tried, so the compaction's spill
       into the east strip is open (below)
   * - 2
     - Route repair did not settle: ``slots_q[54]`` stood at 0.177 ns
       against the 0.2 ns margin, and setup repair in every round kept
       none of its trials but took the wires off the 18 nets that it had
       tried, so every round found unwired nets (FLW-0941)
     - Setup repair stops after the first round that changes no cell
       (commit 9fe2f02). The top then settled in its sixth round
   * - 3
     - Flat skew 0.905 ns at ss against 0.7: SRAM 5's ``clk0`` and the
       register leaf beside it hung on a ``buf_1`` of the tree's delay
       chain, which drove 154 um of wire to the SRAM's clock driver with
       1.0 ns edges
     - A parent of drive 1 or 2 of an SRAM clock driver takes drive 8
       (95a1704)
   * - 4
     - Flat skew 0.731 ns at ss, from ``u_sums.operand[21]`` (3.330 ns)
       to a register of copy 0 (4.061 ns): the fixed pair of buffers
       ahead of each partition clock pin now left the partitions after
       every top register. Flat hold at ff 0.023 ns, one port detour
     - Buffers go ahead of a partition clock pin only while each brings
       its registers closer to the top's mean (da5d36e); no pin keeps one
   * - 5
     - Flat skew 0.688 ns, flat hold 0.108 ns, no detour, but ``make
       partition-budgets`` failed: copy 3's ``tap_sel`` kept 0.219 ns of
       its 6.5 ns budget against 0.50 ns, on drive 2 and 4 cells across
       the south band
     - ``tap_sel``, ``beat`` and ``density`` bounded at 4.5 ns from their
       register, in ``constraints/stc_top/flow.sdc``
   * - 6
     - With the bound from placement on, the placement moved: overflow
       6,579 tracks, a compaction path 0.38 ns short of the margin, and
       route repair changing one cell in every round (FLW-0941)
     - The bound moved to ``constraints/stc_top/route.sdc``, read by route
       repair alone
   * - 7
     - Route repair saw ``tap_sel`` 0.675 ns short of the bound and its
       margin, and kept none of its trials: the margin stayed 0.209 ns
     - Route repair gives drive 8 to the buffers and inverters ahead of a
       bounded pin that still misses (858c50c)
   * - 8 (release)
     - Ten cells sized up in the first round, settled in the fifth:
       ``tap_sel`` 0.649 ns, every figure of layout 5 otherwise unchanged
     -

The first layout's spill of the compaction into the east strip was not
traced further. Its netlist differed from the committed one only by the
text of an assertion that synthesis ignores, and the committed netlist's
layouts never showed it, so the placement of this top remains one draw of
a sensitive flow (see "Open").

Runs
----

The release run started on commit 2ab26de in a fresh clone with an empty
build folder at the default 8 threads. The partition's ``--release`` run
started once ``make signoff`` had signed the partition off, and the top's
once it had signed the top off, both on 4 threads in the same clone. CI ran
in another fresh clone of the same commit with an empty ``HOME``, at the
same time as ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Result
   * - ``make signoff``
     - 18:42:47
     - 19:35:12
     - exit 0, 52.4 minutes
   * - ``signoff run signoff/stc_part.toml --release``
     - 18:56:48
     - 19:04:34
     - exit 0, 7.8 minutes
   * - ``signoff run signoff/stc_top.toml --release``
     - 19:38:14
     - 20:06:38
     - exit 0, 28.4 minutes
   * - ``bash .ci/run`` (empty ``HOME``)
     - 18:45:09
     - 19:05:15
     - exit 0, 21 passed, 0 failed, 20.1 minutes
   * - ``bash .ci/run`` on the records commit 10da84d
     - 20:09:19
     - 20:25:52
     - exit 0, 21 passed, 0 failed, 16.6 minutes

Verdict lines of the release run::

    SIGNOFF PASS stc_part: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
    SIGNOFF PASS stc_top: 31 passed; not applicable: lock, frozen, record
    with --release:
    SIGNOFF PASS stc_part: 29 passed; not applicable: lock, frozen, macros, levels, faults
    SIGNOFF PASS stc_top: 32 passed; not applicable: lock, frozen

``lock`` is not applicable in a clone. In the working checkout ``signoff
lock`` gives LOCK PASS, and ``signoff/pending`` holds no row.

Every step of ``make signoff`` passed: flat timing and its fault, clock
insertion and skew, scan shift, the four-state run on the RTL and the
netlists, the port detour check (no connection listed), the spare checks,
the equivalence of both levels' netlists (``part-eq``, ``part-eq-routed``,
``top-eq-layout``), ``f4-fault``, ``partition-budgets``, the hand-off with
its parasitics and timing, the pin plan and pin position checks and their
planted faults. The routed DEFs of both levels are byte for byte those of
the candidate build of the same commit in the working checkout.

The picture of the release run's routed top is
``doc/images/stc_top_2.4.png`` (``make top-routed-picture``). The
partition's is release 2.3's, ``doc/images/stc_part_2.3.png``, since its
layout is the same. ``runs/signoff.csv`` holds the figures that
``--record`` wrote in the release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
   * - Core power at tt (mW)
     - 166.830
     - 167.001
   * - Top's own cells (mW): clock, registers, logic
     - 8.027, 6.630, 4.122
     - 8.178, 6.629, 4.145
   * - Flat setup at ss, func / scan (ns)
     - +0.152 / +0.502
     - +0.152 / +0.664
   * - Flat hold at ff (ns)
     - +0.074
     - +0.108
   * - Insertion at ss / ff (ns)
     - 4.359 / 1.528
     - 3.902 / 1.396
   * - Skew at ss / ff (ns)
     - 0.587 / 0.181
     - 0.688 / 0.240
   * - Sign-off setup / hold of the top (ns)
     - +0.502 / +0.123
     - +0.615 / +0.108
   * - Partition budgets, late / early margin (ns)
     - 0.581 / 0.227 (hand-off timing 0.282 late, failed)
     - 0.649 / 0.139 (hand-off timing the same)
   * - Port detours listed
     - 3 of 2,136
     - 0
   * - Mean clock arrival at the top's registers at ss, ``core_clk`` / ``hclk`` (ns)
     - 3.757 / 1.969
     - 3.381 / 1.041
   * - Top cells, synthesis / placed
     - 21,501 / 40,816
     - 21,221 / 40,575
   * - Top spare clusters
     - 81
     - 75
   * - Top mutants, all / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20

Figures of the README
---------------------

Each figure of the README's targets table, as the release run printed it:

.. list-table::
   :header-rows: 1

   * - README figure
     - Release run
   * - Power 167.001 mW; 23.395 mW a partition; 54.469 and 18.952 mW
     - ``figures: ... power_mw=167`` of ``stc_top`` (``power_mw 167 (at most
       169)`` in ``goals``) and ``power_mw=23.395`` of ``stc_part``; ``make
       power-report``: ``stc_top's own cells 18.952``, ``6 x 9.078 = 54.469``
   * - Flat setup +0.152 / +0.664 ns, hold +0.108 ns
     - ``PASS flat timing func ss_100C_1v60 setup_wns 0.152``, ``scan
       ss_100C_1v60 setup_wns 0.664``, ``func ff_n40C_1v95 ... hold_wns
       0.108``
   * - Insertion 3.90 / 1.40 ns, skew 0.688 / 0.240 ns
     - ``PASS clock insertion func ss_100C_1v60: 3.902 ns``,
       ``ff_n40C_1v95: 1.396 ns``; ``PASS clock skew ... 0.688 ns`` and
       ``0.240 ns``
   * - Sign-off slack, top +0.615 / +0.108 ns, partition +0.205 / +0.131 ns
     - ``setup_slack_ns=0.615347``, ``hold_slack_ns=0.108017`` (top);
       ``setup_slack_ns=0.204959``, ``hold_slack_ns=0.130948`` (partition)
   * - Budgets 0.649 ns late, 0.139 ns early
     - ``PASS partition budgets func ss_100C_1v60 late_margin 0.649`` and
       ``func ff_n40C_1v95 ... early_margin 0.139``, in ``make
       partition-budgets`` and in ``make handoff-timing``
   * - IR 0.194% (3.48 mV) top, 0.008% partition
     - ``ir`` items: ``0.1935 %``, ``3.48 mV`` (top, ``VDD``); ``0.0080556
       %`` (partition)
   * - Clock slew 130.5 / 113.5 ps at tt
     - ``clocks`` items ``slew/func/tt_025C_1v80``: ``130.51 ps``
       (partition), ``113.45 ps`` (top)
   * - Latency 11 cycles, 2.0 cycles per crossing
     - ``bench_latency_cycles=11``, ``bench_cycles_per_crossing=2``
   * - Scan, 2 and 12 chains
     - ``PASS scan shift stc_part: 2 chains, 0 wrong``, ``stc_top: 12 chains,
       0 wrong``
   * - Four-state
     - ``PASS fourstate seed 1`` to ``3`` and the netlist run
   * - 493 pins as in release 2.2
     - ``PASS pin positions: 493 pins with the direction, side, layer and
       position of tests/pins/stc_part_pins_2.2.tsv``
   * - Equivalence proved
     - sign-off ``equiv`` and ``rtl`` of both levels (top: ``5540 of 5540
       registers' next states proved equal to the RTL``); ``Verdict:
       EQUIVALENT`` of ``part-eq``, ``part-eq-routed`` and ``top-eq`` on
       ``3_place`` and ``6_final``
   * - Cells: synthesis 23,909 and 21,221; placed 40,575 and 4 x 30,931
     - ``synth_cells`` and ``placed_cells`` of both levels
   * - Coverage 100%, top 674 lines and 281 branches
     - ``coverage`` items of both levels (``674 of 674``, ``281 of 281``)
   * - Mutants top 30 / 17, partition 29 / 20
     - ``mutants`` items: top ``30 of 30`` and ``17 of 20 caught (5 others
       proved equivalent)``, partition ``29 of 30`` and ``20 of 20``

Open
----

- Flat skew at ss is 0.688 ns against 0.7 ns. The partitions' clock pins
  are balanced against the top's mean arrival after the tree, on
  placement estimates, and the routed wires then delay the top's tree more
  than those estimates did, so the partitions' registers come first.
- The top's placement is sensitive to its netlist (layout 1 above). No
  placement fix was made.
- The core reset bench's deposit trials and its check that the request
  drops within four edges read the slave's registers by name, so they run
  in ``make top-directed`` on the RTL only, not in sign-off's netlist,
  gate-level or mutant runs, which run the bench without ``SLAVE_PROBES``.
- The wait-state bound of 15 (17 for a transfer that a core reset ends) is
  derived in the design plan. It was checked against the RTL in a short
  simulation outside the project, which found at most 11 and 13 with a
  synchroniser model that loses an edge to a change in a 0.4 ns window,
  and no bench of the project measures it.
- The spare clusters follow release 2.1's rules, but their count follows
  each layout: 41 clusters (451 spares) in the partition and 75 (825) in
  the top, against 40 (440) and 78 (858) in releases 2.1 and 2.2. The
  spares' reach passes (worst 92.4 um in the partition against 100 um,
  139.0 um in the top against 150 um).
- ``u_update.pipe_idle`` held at 1 is not caught by any bench, as in
  release 2.3.
- Top control mutants 91, 102 and 108 survive (85%). 108 holds a merge
  gate's test enable low, which shows only in test mode, where the bench
  does not shift.
- Why release 2.1's layout derate lowered its first global route's overflow
  is not established.
