Release 1.1
===========

Release 1.1 recovers area and power from the top of release 1.0.1. The
partition, its outline, its GDS and its port budgets are those of release
1.0. The release run was made on commit bec696f in a fresh clone:

1. ``make signoff`` on commit 7453a63 ended with status 2: the top's
   ``ir`` check found no wire under the IR feed points, which still named
   the strap ends of the old die. Commit bec696f reprints them from the
   routed layout (``make top-power-sources``) and changes nothing else.
2. ``make signoff`` on bec696f in the same build folder (17 minutes,
   status 0, with ``--record``). No layout stage ran again, since none of
   their inputs had changed, and every sign-off and project check ran
   anew.
3. ``signoff run ... --release`` on both levels, then ``make handoff
   handoff-parasitics handoff-timing``.

Verdicts::

   SIGNOFF PASS stc_part: 29 passed; not applicable: frozen, macros, levels, faults, record
   SIGNOFF PASS stc_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS stc_part: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS stc_top: 33 passed; not applicable: frozen

The top's ``goals`` check now also bounds the die at 3,450,000 um2 and the
power at 121.7 mW, and both hold. The third target, at most 22,000 placed
cells in the top, is missed and listed in ``signoff/pending``.

Causes
------

``top_repair_causes.rst`` gives the census of the release 1.0 top. In
short, about 8,600 of its 11,700 repair cells exist because of wire
length, the wires are long because each unit lay between anchors across
the die, and the die carried 25.7 um of unused reserve and a south band
sized for 900 nets across its centre where 580 crossed. Of the top's own
15.95 mW, 7.1 went into the clock pins of its registers, 1.46 mW of that
into the 384 bunch-range bits, which change only when written.

Attempts
--------

Each floorplan was judged at global placement and global routing before it
was routed. Cells are the top's, without taps, fillers and decaps; power is
the top's own share on the workload at tt plus the 107.38 mW of the SRAMs
and partitions, from ``signoff run --only power``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 12 20

   * - Attempt
     - Die (um)
     - Cells
     - Overflow
     - Power (mW)
     - Outcome
   * - Release 1.0
     - 1,694 x 2,189
     - 27,851
     - 6
     - 123.33
     -
   * - 1: smaller bands, no reserve, density 0.55
     - 1,694 x 2,027
     - 28,282 (global route)
     - 62
     -
     - more repair than before
   * - 2a: every unit fenced at its data for global placement, density
       0.55
     - 1,694 x 2,027
     - 25,942 (tree)
     - 17,563
     -
     - global routing failed
   * - 2b: fences resized, compaction by the partitions and the sums above
       it
     - 1,694 x 2,027
     - 25,724 (tree)
     - 5,206
     -
     - failed, compaction packed to 158% of its routing
   * - 2c: compaction fence of 37%
     - 1,694 x 2,027
     - not counted
     - 9,912
     -
     - failed at the same place
   * - 3: attempt 1 at density 0.40
     - 1,694 x 2,027
     - 25,683
     - 11
     - 122.80
     - routed, power over the goal
   * - 3 and repair that gives slack back for power
     - 1,694 x 2,027
     - 25,733
     - 17
     - 122.73
     - setup down to +0.55 ns, dropped
   * - 3 with the placer's repair kept only late
     - 1,694 x 2,027
     - 28,543
     - 109
     -
     - dropped
   * - 4: attempt 3 with the range registers gated and no rebuilt logic
     - 1,694 x 2,027
     - 25,682
     - 71
     - 120.83
     - routed
   * - 4 with the partition's views on sign-off's parasitics
     - 1,694 x 2,027
     - 25,384
     - 38
     - 120.38
     - routed, budgets 0.621 / 0.132 ns
   * - 4 with a channel and north band of 60 um, as every macro needs
     - 1,694 x 2,035
     - 26,137
     - 20
     - 121.24
     - ``obj_data`` late margin 0.428 ns, FAIL
   * - 5: as above, slot registers held at the objects' middle (release)
     - 1,694 x 2,035
     - 26,130
     - 188
     - 121.25
     - signed off

The fences of attempt 2 are fences to this placer: it keeps every other
cell and every buffer it adds out of them, so shared gates and repair were
pushed between them. The three attempts at 22,000 cells (1, 2 and the
settings of 3) all ended above 25,000, and the release layout has 26,130;
the census of the release 1.1 top has 6,858 repeaters, still mostly on
nets inside the compaction and the update. The placements differ by
several hundred cells between settings that should not matter, so single
differences under about 500 cells in this table are not significant.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Die (um2)
     - 3,708,166
     - 3,447,290
   * - Top's placed cells
     - 27,851
     - 26,130
   * - of which synthesised and kept
     - 13,606 of 16,132
     - 13,723 of 15,563
   * - repeaters, rebuilt gates
     - 7,396, 3,661
     - 6,858, 2,710
   * - hold, load, port, clock buffers
     - 878, 705, 630, 742
     - 564, 821, 549, 619
   * - Signal wire (m, sign-off)
     - 2.59
     - 2.29
   * - Power on the workload at tt (mW)
     - 123.33
     - 121.25
   * - of which the top's own: clock, sequential, combinational
     - 6.89, 7.01, 2.05
     - 6.02, 5.66, 2.19
   * - Setup / hold slack, top sign-off (ns)
     - +0.400 / +0.118
     - +0.146 / +0.124
   * - Flat timing setup / hold (ns)
     - +0.223 / +0.110
     - +0.146 / +0.124
   * - Global-route overflow (tracks over derated capacity)
     - 6
     - 188
   * - Partition budgets, smallest late / early margin (ns)
     - 0.717 / 0.205
     - 0.862 / 0.149
   * - Clock insertion / skew at ss (ns)
     - 4.00 / 0.41
     - 3.52 / 0.40
   * - Static IR drop (%)
     - 0.153
     - 0.154
   * - Mutants caught, all / control
     - 29 / 18
     - 28 / 18

The worst setup path of the top and of the flat core is now the recovery
check from the core reset synchroniser to the update's pointer registers,
+0.146 ns: the reset also opens the 16 new clock gates. The partition's own
worst path (+0.152 ns inside, +0.223 ns flat) is unchanged.

The project's own checks, from step 2::

   PASS flat timing func ss_100C_1v60 setup_wns 0.146 setup_tns 0.000 hold_wns 0.504 hold_tns 0.000 boundary_setup 1.181 boundary_hold 0.944 sinks 13351
   PASS flat timing func ff_n40C_1v95 setup_wns 2.368 setup_tns 0.000 hold_wns 0.124 hold_tns 0.000 boundary_setup 5.455 boundary_hold 0.310 sinks 13351
   PASS clock insertion func ss_100C_1v60: 3.519 ns at u_update.class_delay[1]$_DFF_PP0_/CLK (core_clk), limit 6.0
   PASS clock skew func ss_100C_1v60: 0.400 ns on core_clk, from g_part[3].u_part/merge.object_moment_y[15]$_DFF_P_/CLK at 3.119 to u_update.class_delay[1]$_DFF_PP0_/CLK at 3.519, limit 0.7
   PASS scan shift stc_part: 2 chains, 0 wrong
   PASS scan shift stc_top: 11 chains, 0 wrong
   PASS fourstate seed 1: 1746 core_clk and 1091 hclk samples, 241 frames, 462 cycles with objects, 0 unknown
   PASS partition budgets func ss_100C_1v60 late_margin 0.862 early_margin 0.324 timed 1420 constant 20 untimed 0 open 0
   PASS partition budgets func ff_n40C_1v95 late_margin 2.267 early_margin 0.149 timed 1420 constant 20 untimed 0 open 0
   PASS pin plan: 361 pins match the LEF within 0.01 um, and 1444 pins of 4 copies meet their top nets where the plan puts them
   PASS parasitics stc_top_ss_100C_1v60: hand-off 470.634 pF on 27475 nets, sign-off 470.634 pF on 27475 nets, +0.00%

The scan mode and four-state seeds 2 and 3 pass alike. The hand-off's own
flat timing gives the same slacks, and its budget lines keep 0.711 ns late
and 0.149 ns early, the late figure lower because the written constraints
refer the budgets to a register of the top alone.

The RTL change
--------------

``stc_regs`` clocks each of the 16 bunch ranges through a gate that its
own write opens, and that test mode, scan shift and an asserted reset hold
open. ``make top-eq`` proves the top's synthesised netlist equal to the
RTL of freeze (dc5818b) in eqcheck's reset mode: both designs start from a
reset, registers are matched by behaviour rather than one to one, a clock
gate stands for the enable of its registers, a clear that ends at a clock
edge is taken as settled there, and glitches on clocks and resets are not
looked for, as with two clocks. A strict, register-by-register proof
refuses the change, because the reset reaches the gate's enable.
``make top-eq-fault`` swaps the enables of two range gates and sees
NOT-EQUIVALENT.

Open and weaker than it looks
-----------------------------

- 26,130 top cells against the target of 22,000 (``signoff/pending``).
- Mutant 14 of the top's draw survives: it inverts the clock of one range
  gate, and the locked bench writes no range in a way that shows it. The
  bench is locked, so it is listed rather than extended. Mutant 98 of the
  partition still survives, as in release 1.0.
- The late margin that the hand-off's own session reads is 0.711 ns, and
  a layout without the held slot registers had 0.428 ns on ``obj_data``:
  the budgets depend on where placement puts the compaction.
- Global routing ends 188 tracks over the derated capacity (6 in release
  1.0), mostly in the channel between the SRAM rows at the column gap.
  Detailed routing is clean.
- One input of ``cell_in`` of copy 3 arrives about 2 ns after its
  neighbours; not traced.
