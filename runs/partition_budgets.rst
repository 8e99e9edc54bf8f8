Partition port budgets in the routed core
=========================================

The partition is signed off alone against the port budgets of its own SDC,
and the top must honour them in each of its four placed copies. The first
cut of the budgets came from distances on the floorplan. ``make
partition-budgets`` measures them in the flat sessions of the routed core,
against the mean clock arrival of each instance's own registers, in both
modes at ss and ff.

First measurement
-----------------

On the clean sign-off run of commit 84df189 most port groups missed. The
reports of that run are not kept, and the figures here are those that were
written into the partition's constraints from it. The configuration bus
reached the farthest copy by 5.7 ns against a budget of 2.0, the module
cells by 7.1 against 5.5 and ``scan_in`` by 6.0 against 4.0, and the top
loaded the outputs with more than the 20 fF that the partition was closed
with. The floorplan had counted the wire along the south band but not the
buffer trees that spread one register's output to all four copies.

Three rounds
------------

Rounds 1 and 2 rebuilt both levels from an empty build folder on the
working tree, ran both sign-off runs, flat timing and the budget check.
Round 3 is the clean ``make signoff`` run of commit dbfa30c
(``signoff.rst``), whose figures equal those of its trial on the working
tree.

1. Budgets set to the worst copy plus about 0.5 ns, and each output's load
   to the largest seen plus 15%. The larger loads grew the partition's
   synthesis to 142,299 um2, which widened the outline, then derived from
   each synthesis, by two sites. The die became 1,698 um wide and missed
   the die-area goal (3,722,016 um2 against 3,713,248). In the new top
   ``beat`` reached copy 0 0.35 ns late and the reset copy 2 0.05 ns late,
   and the output loads grew to 126 fF.

2. The outline is fixed at its RTL-freeze size (819 sites by 278 rows), and
   the south-band inputs get 4.5 ns and the reset 5.0 ns. All arrivals then
   met their budgets, but the loads grew again, to 217 fF on ``obj_data``
   and 184 fF on ``cfg_rdata``. The partition's stronger output drivers
   let the top leave nets unbuffered: ``obj_data[79]`` of copy 0 ran 847 um
   from the partition's north edge to the compaction at x = 1,120 um with
   no repeater.

3. The partition's timing views give each output's load as its maximum
   capacitance, and the top's repair then buffered 136 nets in placement.
   The first try of this kept the old placement, because the top's layout
   stages ran again only when the synthesis or the LEF changed. They now
   also depend on the views of all three corners.

.. list-table::
   :header-rows: 1

   * - Round
     - Die (um)
     - Worst late margin (ns)
     - Largest output load (fF, budget)
     - Verdict
   * - 1
     - 1,698 x 2,192
     - -0.346 (``beat``, copy 0)
     - 126 (70, ``obj_data``)
     - FAIL
   * - 2
     - 1,694 x 2,192
     - +0.245 (``beat``, copy 0)
     - 217 (145, ``obj_data``)
     - FAIL
   * - 3
     - 1,694 x 2,192
     - +0.689 (``beat``, copy 0)
     - 117 (155, ``tap_cells``)
     - PASS

In round 3 the tightest margins were 0.689 ns late (``beat`` at copy 0, ss)
and 0.038 ns early (``cell_in``, ff), with the largest loads 117 fF on
``tap_cells``, 102 fF on ``cfg_rdata``, 96 fF on ``obj_data`` and 14 fF on
``scan_out``, and no slew over 0.44 ns. The planted fault that cuts the
reset's budget to 1 ns failed the check at all four copies, 1.2 to 2.2 ns
late, in a trial on the working tree, and the top's ``faults`` check of the
sign-off run saw it fail too.

The top times the partitions through their views, so the flat sessions are
the only place where the budgets meet the routed top. The views carry the
budgets only as the partition was closed against them, and a top that
moved a register by much would show up here first.

Margins that a rebuilt top keeps
--------------------------------

A top that moves one buffer could break a budget held by 0.038 ns, so the
check now fails below 0.50 ns of late and 0.10 ns of early margin at any
pin. On the layout of the round 3 run it failed in both modes at ff:

::

   FAIL partition budgets func ff_n40C_1v95 late_margin 2.262 early_margin 0.038
     g_part[0].u_part cell_in: early at cell_in[43]
     g_part[0].u_part scan_in: early at scan_in[0]
     g_part[2].u_part obj_data: early at obj_data[13]

Every round below rebuilt the partition and the top on the working tree
and ran flat timing and the budget check, about three minutes a round.

4. Each min budget became the earliest arrival over the four copies less
   0.2 ns, rounded down to 0.05 ns and never above 0: ``cell_in`` -0.2,
   ``scan_in`` and ``obj_data`` -0.15, ``density`` and ``tap_cells``
   -0.05. The partition closed its hold against them, and every early
   margin rose to 0.128 ns or more. The rebuilt top, though, clocked the
   partitions 0.73 ns later (2.52 ns at the clock pin of copy 0 at ss,
   against 1.79) and put two hold buffers of 0.39 ns on the ``obj_data``
   pins of copies 0 and 1. Their late margin fell to 0.209 ns, and
   ``tap_cells`` of copy 3 to 0.424 ns.
5. ``obj_data`` was given 10.5 ns and ``tap_cells`` 4.5 ns. The outputs
   passed, and the next top left ``cfg_wdata`` and ``tap_sel`` of copy 0
   at 0.195 ns.
6. Each rebuilt top had moved the late margins by several tenths of a
   nanosecond, so the max budgets now give the top what the partition can
   spare while it keeps about 1 ns of its own slack: 6.5 ns for the
   south-band inputs and the reset, 7.5 ns for configuration, 6.0 ns for
   ``tap_cells`` and 7.0 ns for ``cfg_rdata``. The check passed at
   0.600 ns late and 0.192 ns early. The sign-off of that layout then
   failed the partition's locked die-area goal of 296,031 um2, which lies
   0.42 um2 under the RTL-freeze outline of 385.94 x 767.04 um, and the
   top's DRC (two ``ct.1_b`` markers).
7. The partition's core lost its last row (277 rows, 753.44 um, the whole
   row just under twice its width). ``cell_in`` of copy 0 came 0.23 ns
   late, and with 9.0 ns for ``cell_in`` the next top left a slew of
   1.506 ns on ``cell_in[61]`` of copy 3, whose net ran 2.3 mm round the
   partition. Global routing had ended with 378 tracks of overflow along
   the die's south edge.
8. The cause was in the rows under the partitions. Macro placement runs
   the halos of the two outer copies down to the core's edge, and
   legalisation pushed 48 and 62 of their 112 input buffers out to the
   channels, from where their nets ran along the south edge. The
   blockages are now removed after global placement, together with the
   102 repeaters that timing-driven placement had put between the input
   buffers and the partition pins. The overflow fell to 6 tracks, and the
   check passed at 0.717 ns late and 0.205 ns early.

.. list-table::
   :header-rows: 1

   * - Round
     - Worst late margin (ns)
     - Worst early margin (ns)
     - Verdict
   * - 3 (dbfa30c)
     - 0.689
     - 0.038
     - FAIL at the new floors
   * - 4
     - 0.209 (``obj_data``, copy 0)
     - 0.128
     - FAIL
   * - 5
     - 0.195 (``cfg_wdata``, copy 0)
     - 0.356
     - FAIL
   * - 6
     - 0.600
     - 0.192
     - PASS
   * - 7
     - 0.230, then 0.410 and a slew of 1.506 ns
     - 0.303
     - FAIL
   * - 8
     - 0.717
     - 0.205
     - PASS

The budgets and their reasons stand beside each group in
``constraints/stc_part/ports.sdc``. The flow's own extraction, which
``make handoff`` writes as SPEF, reads about 9% more capacitance on the
partition than the sign-off's, and with it the late margin of
``obj_data`` at ss is 0.44 ns. The budgets are judged on the sign-off's
parasitics.
