Release 1.0.1
=============

Release 1.0.1 is commit 527a599. It changes the hand-off, the constraint
comments and the records of release 1.0, and nothing in the design or its
layout: both routed DEFs of the release run are byte for byte those of
release 1.0 (commit c4b8b3a), and so are the partition's LEF and timing
views, which the top's layout reads.

The release run was made on commit 527a599, in a fresh clone with an empty
build folder:

1. ``make signoff`` (21.5 minutes, status 0), with ``--record``.
2. ``signoff run signoff/stc_part.toml --release``, then the same for
   ``stc_top``.
3. ``make handoff handoff-parasitics handoff-timing``.

``runs/signoff.csv`` came out unchanged.

Verdicts
--------

::

   SIGNOFF PASS stc_part: 29 passed; not applicable: frozen, macros, levels, faults, record
   SIGNOFF PASS stc_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS stc_part: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS stc_top: 33 passed; not applicable: frozen

Every figure of release 1.0 (``release-1.0.rst``, "Main figures") came out
the same, and so did the project's own checks of the assembled core.

What changed
------------

Hand-off parasitics (review row H1)
  The hand-off SPEF came from the router's own extraction, run on the flow's
  database. Sign-off extracts with OpenROAD's extractor from the DEF, with
  the LEFs of the platform and the cut resistances of the kit's technology
  LEF. Both read the same rules file of each corner. We compared the two on
  the partition at ss, one difference at a time:

  - the extractor's process corner and the cut resistances: no change in
    capacitance (148.088 pF either way);
  - the same DEF and LEFs as sign-off, read by the router's extractor:
    148.088 pF;
  - the same database read by OpenROAD's extractor: 135.043 pF, which is
    sign-off's figure.

  So the capacitance comes from the extractor itself. The flow's database
  also holds the platform's cut resistances (via3 0.377 and via4 0.006 ohm,
  against the kit's 3.41 and 0.38), which change resistance but not
  capacitance. ``flow/common/parasitics.tcl`` now reads each level's DEF
  with sign-off's LEFs, takes the cut resistances from the kit's technology
  LEF and extracts with OpenROAD's extractor, so the hand-off SPEF of every
  level and corner equals sign-off's but for the date line. ``make
  handoff-parasitics`` (``scripts/compare_spef.py``) compares the totals
  within 1% and fails on the release 1.0 files, as shown below.

  The written mode constraints and the top's timing views were also timed
  on the router's extraction. They now read the hand-off SPEF. The mode
  constraints are written for each corner (``LEVEL_MODE_CORNER.sdc``),
  because the register nearest the mean clock arrival, to which the port
  budgets refer, differs between corners. ``make handoff-timing`` reads the
  file of its corner and now fails on any FAIL line, budget lines included.

Constraint reasons (review row H2)
  The comments of ``constraints/stc_part/ports.sdc`` and a new column of
  the plan's budget table give the latest and earliest arrivals of the
  release layout, as ``scripts/budget_arrivals.py`` reads them from the
  reports of ``make partition-budgets``. ``cell_in``, for example, arrives
  by 5.9 ns at the worst copy, where the comment still said 7.1 to 7.8 ns.
  The top's constraints quote no measured figure.

Release identity (review row H3)
  A release is named by its commit. Release 1.0 is commit c4b8b3a, and
  this one is 527a599. No tag is claimed.

Locked bench
  ``tb/``, ``tests/cases/`` and ``tests/part_cases/`` are now locked as
  they stood at c4b8b3a. The files were already equal, and sign-off's
  ``lock`` check passes in CI and in the release run.

Before and after
----------------

Total net capacitance of each SPEF, in pF, from ``make
handoff-parasitics``. The release 1.0 files were measured with the same
script against sign-off's files of that run, which are the same::

   FAIL parasitics stc_part_ss_100C_1v60: hand-off 148.088 pF on 20990 nets, sign-off 135.043 pF on 20990 nets, +9.66%
   FAIL parasitics stc_part_tt_025C_1v80: hand-off 131.080 pF on 20990 nets, sign-off 122.041 pF on 20990 nets, +7.41%
   FAIL parasitics stc_part_ff_n40C_1v95: hand-off 116.575 pF on 20990 nets, sign-off 109.585 pF on 20990 nets, +6.38%
   FAIL parasitics stc_top_ss_100C_1v60: hand-off 502.349 pF on 29212 nets, sign-off 485.586 pF on 29211 nets, +3.45%
   FAIL parasitics stc_top_tt_025C_1v80: hand-off 449.593 pF on 29212 nets, sign-off 446.792 pF on 29211 nets, +0.63%
   FAIL parasitics stc_top_ff_n40C_1v95: hand-off 399.949 pF on 29212 nets, sign-off 399.706 pF on 29211 nets, +0.06%

and in the release 1.0.1 run::

   PASS parasitics stc_part_ss_100C_1v60: hand-off 135.043 pF on 20990 nets, sign-off 135.043 pF on 20990 nets, +0.00%
   PASS parasitics stc_part_tt_025C_1v80: hand-off 122.041 pF on 20990 nets, sign-off 122.041 pF on 20990 nets, +0.00%
   PASS parasitics stc_part_ff_n40C_1v95: hand-off 109.585 pF on 20990 nets, sign-off 109.585 pF on 20990 nets, +0.00%
   PASS parasitics stc_top_ss_100C_1v60: hand-off 485.586 pF on 29211 nets, sign-off 485.586 pF on 29211 nets, +0.00%
   PASS parasitics stc_top_tt_025C_1v80: hand-off 446.792 pF on 29211 nets, sign-off 446.792 pF on 29211 nets, +0.00%
   PASS parasitics stc_top_ff_n40C_1v95: hand-off 399.706 pF on 29211 nets, sign-off 399.706 pF on 29211 nets, +0.00%

Worst slacks of the assembled core, in ns. ``flat-timing`` uses sign-off's
netlists and parasitics and the project's constraints, ``handoff-timing``
only the hand-off files.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - make flat-timing
     - handoff-timing, 1.0
     - handoff-timing, 1.0.1
   * - ``func``, ss, setup
     - +0.223
     - +0.006
     - +0.223
   * - ``func``, ss, hold
     - +0.287
     - +0.290
     - +0.287
   * - ``func``, ff, setup
     - +2.392
     - +2.411
     - +2.392
   * - ``func``, ff, hold
     - +0.110
     - +0.117
     - +0.118
   * - ``scan``, ss, setup
     - +0.400
     - +0.423
     - +0.400
   * - ``scan``, ff, hold
     - +0.110
     - +0.117
     - +0.118
   * - Budget lines, smallest late / early margin
     - 0.717 / 0.205
     - 0.44 (FAIL) / 0.209
     - 0.717 / 0.205

Setup now agrees exactly. Hold at ff differs by 8 ps, within the 10 ps
that this release allows, and we know why: the written constraints name a
top register as the reference pin of each port budget, chosen as sign-off
chooses it on the top with the partitions as timing views, while the flat
session takes the mean over every register of the assembled core, those of
the partitions included. The ports' paths then move by up to 0.12 ns
(``boundary_hold`` at ss is 1.016 ns against 0.896 ns), and the worst hold
path at ff, from ``hresetn`` to the AHB-Lite slave, moves by 8 ps.

Open
----

- The partition's own timing views, which the top's layout reads, are
  still characterised on the router's extraction. Their arcs differ from
  views on sign-off's parasitics by up to 85 ps of clock to output
  (``obj_data``) and 130 ps of setup (``cfg_addr``) in the corners of their
  tables. They were left alone here because the top's layout depends on
  them, and they are written on sign-off's parasitics from the next layout
  of the top on.
- The hand-off is still delivered without metal fill, and the SRAM figures
  remain estimates, as in release 1.0.
