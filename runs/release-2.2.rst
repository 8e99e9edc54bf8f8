Release 2.2
===========

Release 2.2 is commit a148dc7: version 3 of the design (``STATUS.PHASE_LOST``,
``ID`` 0x5354_0318) as a metal-only fix on the routed top of release 2.1,
with the spare cells of its base layers. The partitions, the SRAMs, the
outlines, the pins and the die goals are those of release 2.1, and every
cell stands where it stood. This record holds the layouts of the fix tried
on the way, the release run on commit a148dc7 (``make signoff`` in a fresh
clone of that commit with an empty build folder, then the sign-off command
with ``--release`` on the three configurations in the same clone) and CI in
another fresh clone, and the questions carried over from release 2.1.
Release 2.1 is rebuilt from its own commit, 0f258bb
(``runs/release-2.1.rst``).

Runs
----

The release run started on commit a148dc7 in a fresh clone with an empty
build folder at the default 8 threads. The three ``--release`` runs ran side
by side in that clone after it, on 4 threads each. CI ran in another fresh
clone of the same commit with an empty ``HOME``, at the same time as ``make
signoff``. The fixed top's DEF of the release run is byte for byte that of
the working build, and so is release 2.1's top.

``lock`` is not applicable in a clone. In the working checkout ``signoff
lock`` gives LOCK PASS. ``rebuilt`` is not applicable to release 2.1's top,
since the committed hand-off views are now those of the fixed top, which
``stc_top_eco2`` compares. The release run's hand-off manifest names a
dirty tree, because ``--record`` rewrote ``runs/signoff.csv`` in the clone
before ``make handoff`` ran; that file is committed with this record.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Result
   * - ``make signoff``
     - 23:43:27
     - 01:04:05
     - exit 0, 80.6 minutes
   * - ``signoff run signoff/stc_part.toml --release``
     - 01:07:33
     - 01:16:35
     - exit 0, 9.0 minutes
   * - ``signoff run signoff/stc_top.toml --release``
     - 01:07:34
     - 01:37:30
     - exit 0, 29.9 minutes
   * - ``signoff run signoff/stc_top_eco2.toml --release``
     - 01:07:35
     - 01:36:08
     - exit 0, 28.6 minutes
   * - ``bash .ci/run`` (empty ``HOME``)
     - 23:43:29
     - 00:05:43
     - exit 0, 20 passed, 0 failed, 22.2 minutes

The verdict lines:

::

   make signoff:
   SIGNOFF PASS stc_part: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
   SIGNOFF PASS stc_top: 30 passed; not applicable: lock, frozen, rebuilt, record
   SIGNOFF PASS stc_top_eco2: 31 passed; not applicable: lock, faults, record
   with --release:
   SIGNOFF PASS stc_part: 29 passed; not applicable: lock, frozen, macros, levels, faults
   SIGNOFF PASS stc_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS stc_top_eco2: 32 passed; not applicable: lock, faults

``signoff/pending`` is empty.

Layouts of the fix
------------------

Each layout below is the fix on release 2.1's routed top, built by the
stages of ``flow/stc_top_eco2`` from the committed files of its step, and
judged by the sign-off command with ``--only`` on the classes that the
fix can break, then whole.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Layout
     - What changed
     - Result
   * - First
     - The flag, its logic and its read-data terms as planned, the flop in
       ``spare_72`` with the clear logic. Every tapped net held, and each
       new pin given a branch net to the tapped net's nearest pin, with
       that pin's contacts and landing met1 left out of the routing
       session. Bit 4 of read data ORed into the input of its register's
       a22o
     - ``frozen``, ``structure``, ``antenna``, ``parasitics`` and ``slack``
       pass, and ``make eco2-eq`` proves the layout equal to the patched
       RTL. ``electrical`` fails: the ``nand4_1`` that fed the a22o drives
       the new wire to ``spare_67`` and reaches 0.920 ns of slew at ss
       against 0.75 ns. ``routing`` fails with seven markers at the tap
       pins: three new contacts on top of old ones (``Cut Short``), two
       beside them (``Cut Spacing``) and two met1 spacings
   * - Second
     - Bit 4 takes ``answer & status_hit & flag`` after the a22o instead,
       with a ``buf_4`` back to the D pin. A tapped net on met1 to met3
       keeps its wiring as its own in the routing session, so the router
       joins the new pin to its wires. The two tapped nets with met4
       wiring are held and branched from a pin whose contact alone is left
       out
     - ``electrical``, ``routing``, ``slack``, ``frozen`` and the rest pass.
       ``clocks`` fails: the flop's branch is 124 um of new wire on the
       ``core_clk`` leaf of ``u_regs.trunc_seen``, and all 16 pins of that
       leaf reach 162.2 ps of slew at tt against 150 ps (108.3 ps in
       release 2.1)
   * - Third, the release
     - Clusters picked by their distance to the anchor nets' wiring, and
       the flop in a group of its own, anchored on the clock leaf:
       ``spare_54``, 99 um of branch. A ``buf_2`` and a ``buf_4`` drive the
       wires between the flop and its logic in ``spare_72``
     - ``clocks`` passes with 145.8 ps at tt. The whole run gives 32 passed
       and only ``record`` failed, for want of a row in ``runs/signoff.csv``

The first layout's read-data wire had an estimate of 0.583 ns at ss from
the placement and 0.920 ns once routed, because the router ran it round
the held wiring on met3. In the released layout the ``buf_2`` wire to the
flop was estimated at 0.374 ns and routed at 0.528 ns. The estimates of
``reports/eco_slew_estimate.rpt`` run 30 to 40% low, and the routed
figures below are the ones that count. The router's first attempt on the
third layout found no access point on the pin of ``u_regs.range_first[100]``
that the branch of the ``acc_wdata[4]`` copy was to start from, and the make
rule took the next nearest, ``u_regs.range_first[16]``.

Figures against release 2.1
---------------------------

Each figure of the README against the release run, with release 2.1's
from its own release run (``runs/release-2.1.rst``). "Fixed top" is
``stc_top_eco2``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.1
     - Release 2.2
     - Source in the release run
   * - Flat setup at ss, func / scan
     - +0.170 / +1.145 ns
     - +0.170 / +1.145 ns
     - ``make flat-timing``
   * - Flat hold at ff, both modes
     - +0.097 ns
     - +0.097 ns
     - ``make flat-timing``
   * - Clock insertion, ss / ff
     - 4.235 / 1.560 ns
     - 4.236 / 1.560 ns
     - ``make clock-insertion``
   * - Skew, ss / ff
     - 0.410 / 0.172 ns
     - 0.410 / 0.172 ns
     - ``make clock-insertion``
   * - Sign-off setup / hold, top
     - +1.002 / +0.119 ns
     - +1.002 / +0.119 ns (fixed top)
     - sign-off ``slack``
   * - Sign-off setup / hold, partition
     - +0.171 / +0.100 ns
     - +0.171 / +0.100 ns
     - sign-off ``slack``
   * - IR drop, top / partition
     - 0.219% (3.95 mV) / 0.009%
     - 0.219% (3.95 mV) / 0.009%
     - sign-off ``ir``
   * - Clock slew at tt, top
     - 131.4 ps
     - 145.8 ps at ``spare_54_flop`` and the other 15 pins of its leaf
     - sign-off ``clocks``
   * - Worst data slew at ss, fixed top
     - 0.595 ns (SRAM address pin)
     - 0.595 ns (SRAM address pin); 0.528 ns on the fix's nets
     - sign-off ``electrical``, ``make eco2-paths``
   * - Power at tt, workload
     - 181.6 mW
     - 181.6 mW
     - sign-off ``power``
   * - Port budget margins, late / early
     - 0.984 / 0.196 ns
     - 0.983 / 0.196 ns (hand-off timing 0.983 / 0.151 ns)
     - ``make partition-budgets``, ``make handoff-timing``
   * - Scan chains
     - 14, clean
     - 14, clean; ``PHASE_LOST`` on none
     - ``make scan-shift``
   * - Four-state reset
     - none unknown
     - none unknown, patched RTL and fixed netlists
     - ``make fourstate-eco2``
   * - Cells moved / added / removed / resized
     - -
     - 0 / 0 / 0 / 0
     - sign-off ``goals``, ``frozen``
   * - Nets rerouted
     - -
     - 29 (13 new, 6 cut, 10 tapped)
     - sign-off ``goals``
   * - Layers changed
     - -
     - mcon, met1, via, met2, via2, met3
     - ``make eco2-layers``
   * - Spares used / left in the top
     - 0 / 858
     - 13 / 845
     - ``flow/stc_top_eco2/fix.tcl``, ``eco_gates.txt``
   * - Synthesis, top without macros
     - 21,023 cells
     - 20,897 cells (version 3 reference)
     - sign-off ``size``
   * - Placed cells, top / partition
     - 36,747 / 30,485
     - 36,747 / 30,485
     - sign-off ``placement``
   * - Coverage of the top's bench, lines / branches
     - 653 / 273, 100%
     - 660 / 277, 100%
     - sign-off ``coverage``
   * - Mutants, top, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - sign-off ``mutants``
   * - Latency, throughput
     - 11 cycles, 2.0 cycles per crossing
     - 11 cycles, 2.0 cycles per crossing
     - top bench, workload run
   * - Hand-off SPEF against sign-off's
     - +0.00%
     - +0.00% at every corner
     - ``make handoff-parasitics``

New paths
~~~~~~~~~

``make eco2-paths`` times every output of a used spare and every new pin on
a tapped net in the functional mode, on the hand-off parasitics of the
release run. Setup and hold are the worst slacks through the pin; slew is
the worst at the pin and its loads.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 11 11 11 11

   * - Gate
     - Spare
     - Net driven
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Slew, ss (ns)
     - Slew, ff (ns)
   * - set_n
     - ``spare_64_nand2``
     - ``eco2_phase_set_n``
     - +6.890
     - +0.587
     - 0.485
     - 0.161
   * - phase_lost
     - ``spare_54_flop``
     - ``eco2_phase_lost``
     - +9.383
     - +0.472
     - 0.089
     - 0.036
   * - flag_out
     - ``spare_54_buf4``
     - ``eco2_phase_lost_read``
     - +9.383
     - +0.472
     - 0.317
     - 0.122
   * - clear_n
     - ``spare_72_nand2``
     - ``eco2_clear_n``
     - +5.570
     - +0.723
     - 0.137
     - 0.049
   * - keep_n
     - ``spare_72_oai21``
     - ``eco2_keep_n``
     - +4.328
     - +0.603
     - 0.242
     - 0.094
   * - next
     - ``spare_72_aoi21``
     - ``eco2_phase_lost_next``
     - +4.328
     - +0.587
     - 0.261
     - 0.109
   * - next_out
     - ``spare_72_buf2``
     - ``eco2_phase_lost_d``
     - +4.328
     - +0.587
     - 0.528
     - 0.200
   * - read4_n
     - ``spare_67_nand2``
     - ``eco2_read4_n``
     - +5.181
     - +0.472
     - 0.148
     - 0.050
   * - hold4_n
     - ``spare_67_inv2``
     - ``eco2_rdata4_v2_n``
     - +2.982
     - +0.584
     - 0.078
     - 0.030
   * - next4
     - ``spare_67_oai21``
     - ``eco2_rdata4_next``
     - +2.982
     - +0.472
     - 0.252
     - 0.100
   * - drive4
     - ``spare_67_buf4``
     - ``eco2_rdata4_d``
     - +2.982
     - +0.472
     - 0.088
     - 0.035
   * - read8_n
     - ``spare_67_nor2``
     - ``eco2_rdata8_n``
     - +3.170
     - +0.672
     - 0.341
     - 0.143
   * - read8
     - ``spare_67_inv4``
     - ``eco2_rdata8``
     - +3.170
     - +0.672
     - 0.102
     - 0.041

The tapped nets, at their new pins:

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Tapped net
     - New pin
     - Slew, ss (ns)
     - Slew, ff (ns)
   * - ``net5391``
     - ``spare_67_oai21/A2``
     - 0.449
     - 0.192
   * - ``clknet_leaf_138_core_clk``
     - ``spare_54_flop/CLK``
     - 0.241
     - 0.107
   * - ``_01725_``
     - ``spare_67_nor2/B``
     - 0.377
     - 0.141
   * - ``_01524_``
     - ``spare_72_nand2/A``
     - 0.338
     - 0.136
   * - ``net141``
     - ``spare_64_nand2/A``
     - 0.506
     - 0.205
   * - ``net16755``
     - ``spare_64_nand2/B``
     - 0.438
     - 0.180
   * - ``net11542``
     - ``spare_54_flop/RESET_B``
     - 0.389
     - 0.174
   * - ``_02753_``
     - ``spare_67_nand2/A``
     - 0.503
     - 0.196
   * - ``net6365``
     - ``spare_72_oai21/A2``
     - 0.504
     - 0.210
   * - ``net12709``
     - ``spare_72_nand2/B``
     - 0.408
     - 0.173

Hold at ss and setup at ff are looser than these. The worst setup through a
new gate is +2.982 ns, on the next state of ``rdata[4]``, and the worst hold
+0.472 ns, on paths through the new flop's output. The worst slew,
0.528 ns at ss, is on the wire by which the ``buf_2`` in ``spare_72``
drives the flop's next state to ``spare_54``, about 280 um away.

Verification of version 3
-------------------------

The version 3 sources are patches under ``eco/eco2`` to release 2.1's RTL,
model, top bench and four-state bench, applied by ``make eco2-source``.

- The model's tests pass on the patched copy (80 tests), and the patched
  generator gives the committed vector cases of version 3: two cases
  change (``no_bcr_post.hex`` and ``r8_phase_move_post.hex``), both as new
  files of the bench patch.
- The run ``+test=phase_lost`` checks each item of the specification at the
  ports: no set on the first BCR or on an in-phase BCR, a set on a BCR that
  moves the phase, a write of 1 clears and a write of 0 leaves the flag,
  ``hresetn`` alone keeps it and ``core_rst_n`` clears it, and ``ID``. It
  reads ``STATUS`` 24 times across a phase move: for a BCR at the pins in
  cycle *c*, a read taken in cycle *c* + 2 or earlier returns 0 and one
  from *c* + 3 on returns 1. It then sends eight trains of phase-moving
  BCRs 9 cycles apart under 12 back-to-back clears.
- ``make f4-fault`` runs ``+test=phase_lost`` in the simulator on the
  patched RTL, where it passes and reaches the F4 cover 9 times, and on the fault copy
  ``tests/faults/f4_clear_wins.patch``, where it fails on the register
  block's assertion. The sign-off command's simulator prints no cover
  lines, so the count of covers rests on this run.
- Sign-off of ``stc_top_eco2`` runs the 11 runs of the bench on the patched
  RTL, covers 100% of the lines (660) and branches (277) of the patched RTL, and
  catches 29 of 30 drawn mutants and 18 of 20 in control logic.
  The survivors are version 2's three (16, 91 and 99,
  ``runs/verification-2.1.rst``). No drawn mutant landed in the new logic.
  Ten mutants planted by hand in it (the set, the clear, the priority, the
  read terms and ``ID``) were all caught by ``+test=phase_lost``; one of them,
  a clear from any address, only after the run also wrote ones to other
  registers.
- The workload run keeps its latency (11 cycles) and throughput (2.0 cycles
  per crossing).
- A probe with another draw of the mutants (seed 2, not part of sign-off)
  caught 27 of 30 and 18 of 20. Its five survivors (3, 20, 25, 97 and 99)
  all lie in version 2's logic. Mutant 25 holds ``u_update.pipe_idle`` at 1
  in ``TABLE_READY``, which no run tells apart, and may deserve a test.
- The four-state bench's version 3 copy finds no unknown control output
  after reset on the patched RTL and on the fixed netlists
  (``make fourstate-eco2``).

Carried from release 2.1
------------------------

**Congestion map of the released 2.1 top.** The first global route of
release 2.1's top writes ``reports/congestion.rpt`` before its repairs, and
the release run of 0f258bb kept it (its hash in the route log matches).
``make top-congestion-map``'s script draws it as
``doc/images/stc_top_congestion_2.1.png``: 934 tracks over capacity in 750
gcells, in the row channel at the ends of the middle column, at the east
column's south edge and in the south band under the compaction. This is the
pattern of the 2.0 closure layout.

.. image:: ../doc/images/stc_top_congestion_2.1.png
   :width: 400
   :alt: Global-route overflow of release 2.1's top before repair, in the channel between the SRAM rows and in the south band

**Why the derate lowered the first route's overflow.** The cause is not
established. The two layouts that differ only by the derate of
``constraints/stc_top/flow.sdc`` (7689a2b, 4,488 tracks, and f8575cb, 934)
were compared from their flow logs, since the databases of the first were
overwritten. The derated layout has more cells (36,757 against 36,134) and
more repair buffers, and slightly more routing demand (508,570 against
504,084 tracks). The raw first routes differ by only 9% (33,499 against
36,685 tracks over). The gap opens in the router's rip-up iterations: the
run without the derate stopped after 17 of 30 iterations with 357 gcell
edges short of tracks, and the derated run cleared its short edges at the
21st and went on to the 26th. The runs already part at the floorplan's
timing repair, so from there on they are two draws of the same flow.
Against the earlier candidate layout of 270ad39 (5,251 tracks) the
overflow fell by 76 to 94% in the same regions, so it did not move.
Settling it would take the released flow with and without the derate over
several placement seeds, which was not run.

**Census of the 2.1 top.** ``make top-census`` on the layout of release 2.1
counts its 36,747 placed cells (taps and fill left out) as 17,869
synthesised, 9,757 repeaters, 4,288 cells of logic rebuilt by timing
repair, 871 hold and 995 load buffers, 865 port buffers, 595 clock tree
cells, 182 antenna buffers and 287 diodes, 158 ties and 880 others, of
which 858 are spares. Against the 2.0 closure top there are 279 more
repeaters, 595 more rebuilt cells and 450 more hold buffers. Which of the
2.1 changes (the spares, the derate, the channel) added them was not
traced.

**Early budget margin, 0.151 ns against 0.196 ns.** ``make
partition-budgets`` and the hand-off timing time the same layout, netlists
and parasitics. They differ in the register that the module inputs' delays
count from. ``constraints/stc_top/ports.sdc`` sets those delays from the
register nearest the mean clock arrival. In the flat session of ``make
partition-budgets`` the mean is taken over all 18,925 ``core_clk`` registers,
13,580 of them inside the partitions, whose clock arrives later. The
hand-off's mode constraints are written on the top's own database, where the
partitions are macros, so their mean is over the top's registers alone, and
its reference register's clock arrives 0.141 ns earlier at ss. With the 5%
derate every module input then arrives 0.1335 ns earlier in the hand-off
timing, so ``cell_in`` of ``g_part[0]`` keeps 0.285 ns early in the flat
session and 0.151 ns in the hand-off's. Paths launched by the top's
registers read the same in both. The two headline figures also come from
different ports: 0.196 ns is ``density`` at ff, which does not depend on the
reference, and 0.151 ns is ``cell_in`` at ss. Both hold the 0.10 ns floor.
The hand-off's figure is the one a chip team gets from the handed-over
constraints, and ``doc/integration.rst`` says so.

Not run or open
---------------

- Why the derate of release 2.1 lowered its first route's overflow is not
  established (above).
- No drawn mutant of the sign-off command landed in version 3's logic. The
  ten mutants planted by hand there were a probe, not a check of the
  project, and the other draw's survivors (3, 20, 25, 97 and 99) are
  version 2's. Mutant 25 may deserve a test.
- The F4 cover is counted by the project's own simulation only (``make
  f4-fault``), because the sign-off command's simulator prints no cover lines.
- The slew estimate of the patch stage read one wire at 0.583 ns that
  routed at 0.920 ns. The released layout's worst new slew is 0.528 ns at
  ss, measured after routing, and the estimate stays a guide only.
- The fix was routed in a session of its own, so the top's global-route
  figures are release 2.1's, and no global congestion figure of the fixed
  top exists.
- ``PHASE_LOST`` is on no scan chain, and its logic is reached by
  functional patterns only.
- Metal fill, density rules and test patterns are not run, as in release
  2.1.
