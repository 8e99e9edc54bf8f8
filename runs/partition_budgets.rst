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
