Release 1.2
===========

Release 1.2 is version 2 of the design: release 1.1 with the register
``TRUNC_COUNT``, made as a functional ECO on release 1.1's routed top. The
partition, the floorplan and every start cell of the top are kept. The
release run was made on commit 3ecec25 in a fresh clone with an empty
build folder:

1. ``make signoff`` (34 minutes, status 0, with ``--record``).
   It built both levels of release 1.1, the ECO top, the hand-off views,
   ran the sign-off command on ``stc_part``, ``stc_top`` and
   ``stc_top_eco1``, and the project's checks on the assembled core as the
   ECO leaves it.
2. ``signoff run ... --release`` on the three configurations.
3. ``make handoff handoff-parasitics handoff-timing``.

Verdicts::

   SIGNOFF PASS stc_part: 29 passed; not applicable: frozen, macros, levels, faults, record
   SIGNOFF PASS stc_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS stc_top_eco1: 33 passed; not applicable: record
   SIGNOFF PASS stc_part: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS stc_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS stc_top_eco1: 34 passed

The ``--release`` run's report gives the figures cells_added 240,
cells_moved 0, cells_removed 0 and nets_rerouted 814. Lines of that run and
of the project's checks in ``make signoff`` (some cut short)::

   PASS  frozen       7 of 7 items passed, 92 s
           note: clock_tree: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 6 s
   PASS moved: 0 start cells
   PASS removed: 2523 start cells, all of them fill
   PASS added: 240 logic cells of at most 400, and 2388 fill cells
   PASS flat timing func ss_100C_1v60 setup_wns 0.145 setup_tns 0.000 hold_wns 0.504
   PASS flat timing func ff_n40C_1v95 setup_wns 2.368 setup_tns 0.000 hold_wns 0.124
   PASS clock skew func ss_100C_1v60: 0.400 ns on core_clk, limit 0.7
   PASS scan shift stc_top: 11 chains, 0 wrong
   PASS partition budgets func ss_100C_1v60 late_margin 0.838 early_margin 0.307
   PASS partition budgets func ff_n40C_1v95 late_margin 2.26 early_margin 0.145

Release 1.1's base top is signed off as before, and its figures in
``runs/signoff.csv`` did not change.

Method
------

The design plan, "Functional ECO", describes the patch and the stages. In
short, the RTL, model, vector and testbench changes are patches in
``eco/eco1`` that the build applies to a copy of the sources. The patched
RTL is synthesised by the top's own script, and that netlist is the
reference (``files.synth``). The routed netlist gets the counter's fan-in
cone copied from the reference (16 registers and 77 gates,
``scripts/eco_cone.py``), 33 gates in front of the D pins of
``u_ahb_core.rdata[15:0]`` and ``u_regs.acc_error`` that make their next
state that of version 2, and 24 buffers beside the start registers that
the patch reads. The equivalence check proves the ECO top equal to the
reference register by register, so the hand-made gates need no other
proof. The ECO takes the wires off the 293 nets that its cells touch and
routes them again. Sign-off counts 814 nets rerouted: the global router
also moved nets round the congestion that the new wires made, and the
detailed router moved some neighbours' wires.

Attempts
--------

Every attempt started from the same routed database of release 1.1 and was
judged by ``signoff run signoff/stc_top_eco1.toml --only`` with the layout
groups and ``make eco1-targets``. Each stage takes under a minute.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - What the checks found
     - Fix in the next
   * - 1. Cells at the mean of their pins, repair on placement estimates,
       antenna repair with the base layout's 30% margin
     - The antenna repair put jumpers on 637 start nets and 92 diodes in,
       because the margin applies to every net of the design
     - Antenna repair without margin, on the rerouted nets' violations only
   * - 2. As 1, repair on the incremental global route's estimates
     - ``frozen`` failed: ``rebuffer12124`` moved one site (0.46 um) in a
       legalisation. Slew 0.77 ns at ``eco1_d8/B1``: the old next-state net
       of ``rdata[8]`` ran 100 um to a gate placed between the registers
     - Start cells locked for the whole ECO. A gate that drives a start
       register is placed at it
   * - 3. As 2
     - ``frozen`` passed, no start cell moved. Slew 0.93 ns at the Q pin of
       ``u_sums.tbl_rdata[8]``, a one-x flop of release 1.1 now driving
       600 um to the patch
     - A buffer beside each start register that the patch reads
   * - 4. As 3
     - Slew over on four pins of new nets: the incremental global route had
       no route yet for the patch's own nets, so repair saw them as short
     - Repair on placement estimates again
   * - 5, 6. As 4, and with decoders placed at their inputs
     - 36 and 42 pins over the 0.75 ns slew limit, worst 0.93 and 0.88 ns.
       The placement estimates read the routed slews of these long nets
       about a third low
     - Repair keeps half of each limit in hand, where the base keeps a fifth
   * - 7. As 6
     - Electrical, slack, clocks, ``frozen`` and equivalence pass, 240
       logic cells added. The whole sign-off then found 50 nets with partial
       parasitics and a power run that could not pair a net: the new
       registers' names held raw brackets, which the written netlist reads
       as bus bits
     - New instances keep their brackets escaped, as the base's do
   * - 8. As 7, the release
     - Every check of the three configurations passes, in the whole run and with ``--release``
     -

Before and after
----------------

Release 1.1's figures are from its release run (commit bec696f) and those
of the ECO top from this release run. Slack is the worst of both modes.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, ss, worst of func and scan (ns)
     - +0.146
     - +0.145
   * - Setup, ff (ns)
     - +2.368
     - +2.368
   * - Hold, ff (ns)
     - +0.124
     - +0.124
   * - Hold, ss (ns)
     - +0.504
     - +0.504
   * - Flat timing, setup ss / hold ff (ns)
     - +0.146 / +0.124
     - +0.145 / +0.124
   * - Clock insertion at ss, skew at ss / ff (ns)
     - 3.52, 0.40 / 0.14
     - 3.52, 0.40 / 0.15
   * - Partition budgets, smallest late / early margin (ns)
     - 0.862 / 0.149
     - 0.838 / 0.145
   * - The same in the hand-off's own session (ns)
     - 0.711 / 0.149
     - 0.686 / 0.145
   * - Power on the workload at tt (mW)
     - 121.25
     - 121.36
   * - Top's placed cells, registers
     - 26,130, 4,051
     - 26,370, 4,067
   * - Wire length (m), vias
     - 2.290, 243,982
     - 2.324, 248,574
   * - Static IR drop
     - 0.154%
     - 0.154%
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The ECO's targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Checked by
   * - No start cell moved
     - 0
     - goal ``cells_moved``, ``frozen`` placement, ``make eco1-targets``
   * - No start cell removed but fill and decaps
     - 2,523 fill cells removed, no other
     - ``make eco1-targets``
   * - At most 400 logic cells added
     - 240: 93 of the counter's cone, 33 gates at the 17 registers, 24
       buffers beside the start registers, 90 of repair; and 2,388 fill
       cells put back
     - ``make eco1-targets``
   * - At most 2,000 of the 27,475 nets rerouted
     - 814
     - goal ``nets_rerouted``
   * - Die at most 3,450,000 um2, power at most 121.7 mW
     - 3,447,290 um2, 121.36 mW
     - goals ``die_area_um2`` and ``power_mw``

Release 1.1's open items
------------------------

Mutant 14 of the top's draw inverts the clock of the gate of ``RANGE10``.
The gate then opens on the falling edge in the middle of the write cycle,
and the register loads the same data half a cycle before the design does,
because the access registers hold the write data for the whole access. To
every register on the rising edge this is the design taking the write one
``core_clk`` edge earlier. The write crosses an asynchronous handshake whose
number of wait states the specification leaves open, so no bench can know
which core edge takes it. The only effect on a class falls on the second
crossing after the write, which the specification leaves unspecified, and
read-back, test mode and both resets answer alike. A side-by-side
simulation of the design and the mutant showed this: with the same AHB
timing (12 seeds) the classes differed in one cycle per write, always in
that crossing, and with the design's requests one core edge earlier (16
seeds, 640 writes in traffic) nothing differed. The mutant is therefore
equivalent under the specification, and no test was added.

The input of ``cell_in`` of copy 3 that arrives late is ``cell_in[73]``
(from ``mod3_cells[73]``), whose port lies 22 um below the partition pin.
Timing-driven global placement put an inverter pair (``rebuffer3428`` and
``rebuffer3429``) on this net and left it about 900 um away, north of the
partition, and slew repair then buffered the detour. The net has one load
but passes seven stages and 2,866 um of wire, against two stages and 23 um
for its neighbours. It arrives at 7.96 ns at ss against 5.34 to 5.67 ns for
its neighbours (6.01 against 5.11 to 5.27 ns at ff). Its late margin is
0.961 ns at ss, above the 0.50 ns limit and above the smallest margin of
the top (0.862 ns, ``scan_in`` of copy 3), and early margins are not
affected. It matters only as 2.4 ns of lost slack on one input, and the ECO
does not touch it.

Failed, open or not run
-----------------------

- The rule that a frame counted at the same edge as a clearing write
  wins cannot be seen at the ports. The bench checks the range that the
  specification allows for a clear against a train of truncated frames,
  which catches a clear that is lost or a count that is wrong, but not a
  clear that wins. No assertion inside the core was added, so the rule
  rests on the RTL line and on the equivalence proof.
- No mutant of the ECO's draw lands in the new counter, so the mutant
  figures (28 of 30, 18 of 20 control, as on version 1) do not measure
  the new checks. The survivors are 14, 23, 91 and 99, each on a behaviour
  that the specification leaves open.
- The late margin of ``scan_in`` of copy 3 fell from 0.862 to 0.838 ns,
  because the incremental global route moved that net round the patch's
  congestion (the antenna ratio of the ``scan_in[7]`` pin in the LEF
  changed with it). The limit is 0.50 ns.
- The top's cell target of release 1.1 (22,000) stays missed, now at
  26,370.
- The incremental global route ends 58 tracks over the derated capacity on
  56 gcell edges, all with free tracks; detailed routing is clean.
- Metal fill is not run, and the SRAM figures are estimates, as in release
  1.1.
- The pictures in ``doc/images`` are the ECO stage's pictures of this run
  (``build/stc_top_eco1/stc_top_routed.png`` and ``stc_top_patch.png``),
  reduced to 64 and 32 colours with ImageMagick.
