Release history
===============

This record keeps what the README said of the releases before 2.2, as it
stood at release 2.1 (commit 60a06de). Each release is rebuilt from its
own commit, which is named below.

Releases 2.0 and 2.1
--------------------

This is release 2.1, commit 0f258bb (``runs/release-2.1.rst``): the
layouts of release 2.0 with spare cells in the base layers of both levels,
so that a later change of function can be made in metal and vias alone.
Each level carries clusters of a flop with reset, NAND2, NOR2, XOR2,
MUX2, AOI21, OAI21 and inverters and buffers of drive 2 and 4, with every
input tied low through the cluster's tie cell and every output open: 40
clusters (440 spares) in each partition and 78 (858) in the top, within
100 um and 150 um of every logic cell outside the blocked channels
(``doc/plan.rst``, "Spare cells"; ``doc/integration.rst``, "Spare cells
and metal-only fixes"). The RTL, the function, the outlines, the pins and
the die areas are those of release 2.0.

Release 2.0 (commit 55770bf) builds the planned 24 lanes per partition (48
cells and 168 input bits per module, six objects per partition per cycle,
12 cells updated per cycle) with version 2 of the design (the register
``TRUNC_COUNT``, ``ID`` 0x5354_0218). The top registers every object as it
arrives and compacts it a cycle later, so the latency is 11 cycles, the
specification's limit. The RTL was frozen at commit e3cdf05, and a third
scan chain of the top was the one change after it. ``make signoff`` in a
fresh clone rebuilds both levels to GDS and writes the hand-off, and the
sign-off command gives the verdicts under "Status", whole and with
``--release``. Releases 1.0 to 1.2 built 16 lanes (see "Releases").


RTL freeze
~~~~~~~~~~

The RTL of release 2.0 is frozen at commit e3cdf05. After it an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The one such change is commit 112ba55, the top's third
``core_clk`` scan chain on ``scan_in[11]`` and ``scan_out[11]`` (review row
D6). The freeze fixes two outlines, which the locked limits of each level
(``signoff/*.limits.toml``) hold as die-area goals:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Die area (um2)
   * - ``stc_part``
     - core 454.02 x 908.48 um (987 sites by 334 rows), 49.9% of the frozen
       synthesis's 205,970 um2 of cells, with a margin of 10 sites and 2
       rows: die 463.22 x 919.36 um
     - 425,866
   * - ``stc_top``
     - four partitions in a row with 39.56 um channels, six SRAMs in two
       rows of three, bands around them: die 2,003 x 2,187 um
     - 4,380,561

Cells of the 2.0 top
~~~~~~~~~~~~~~~~~~~~

The placed core holds twice the specification's estimate of cells. The
partition's synthesis is 47% above its estimate at 24 lanes, mostly adder
speed-up (``runs/lanes.rst``), and the top adds about 14,000 cells in
placement and repair, most of them repeaters on the long wires of a
2 mm die. ``make top-census`` on the closure layout of release 2.0 splits
that top's 35,231 placed cells as follows (taps and fill left out); it has
not been run on the 2.1 layout, whose top adds 858 spares and 78 tie cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - Synthesised cells kept (of 20,890; repair rebuilt or removed the rest)
     - 18,341
   * - Repeaters of timing and design repair
     - 9,478
   * - Logic rebuilt by timing repair
     - 3,693
   * - Hold buffers
     - 421
   * - Load and slew buffers
     - 1,042
   * - Port buffers
     - 866
   * - Clock tree cells
     - 879
   * - Antenna buffers and diodes
     - 175 and 242
   * - Ties and others
     - 72 and 22

Both levels stay inside the locked ceilings, which sign-off applies to
the synthesised netlists.

Status at release 2.1
~~~~~~~~~~~~~~~~~~~~~

Release 2.1, commit 0f258bb (``runs/release-2.1.rst``). Closed:

- **SIGNOFF PASS** for ``stc_part`` (28 checks) and ``stc_top`` (31
  checks) from ``make signoff`` in a fresh clone of commit 0f258bb with an
  empty build folder (34.9 minutes, exit 0), and again with ``--release``
  (29 and 32 checks). ``signoff/pending`` is empty.
- Spare cells in both levels as a flow stage after global placement
  (``flow/common/spares.tcl``), held in place after detailed placement and
  dont-touch: 40 clusters (440 spares, 40 ties) in the partition, worst
  reach 93.6 um against 100 um, and 78 clusters (858 spares, 78 ties) in
  the top, worst reach 142.2 um against 150 um, none in a blocked channel.
  ``scripts/check_spares.py`` measures them on the placed DEFs in CI
  (``make floorplan-check-part floorplan-check``) and on the routed DEFs
  (``make spare-check-routed``), and ``make spare-check-fault`` shows it
  failing on planted faults.
- The spares change no function: sign-off's ``structure``, ``equiv`` and
  ``rtl`` pass at both levels, and the placed and routed netlists of both
  levels are proved equal to the RTL (``make part-eq part-eq-routed
  top-eq-layout``).
- Every margin of release 2.0's closure table holds on the 2.1 layouts:
  flat setup and hold, insertion and skew, the port budgets in all four
  copies, static IR, the 14 scan chains, the four-state benches on the RTL
  and the routed netlists, the port detours, and the pin plan with its
  planted fault (targets table above). The flat-timing check leaves only
  the spare flops' tied clock pins untimed, and ``make
  flat-timing-fault`` shows it refusing a functional flop clocked from a
  spare tie net.
- Partition mutant 103 is caught: the interface's test-mode section says
  that ``scan_en`` holds every clock gate of the partition open, and the
  partition bench checks it with a shift of zeros (30 of 30 mutants, 20 of
  20 of the control logic).
- The channel between the SRAM rows is 75.8 um, taken from the south
  band: global routing ends its first route 934 tracks over the adjusted
  capacity, against release 2.0's 769, and its stage's repairs 667 over,
  with no gcell edge short of free tracks at any point, and detailed
  routing ends with no violation. Route repair removes buffers left without a load.
- The pins are release 2.0's: every signal pin shape of the top's LEF is
  where 2.0 had it, and the side pins are centred 130 um above the
  partitions.
- The top's layout times the partitions' data arcs 1.4 times late, the
  ratio of the budgeted output arc to the view's, so that its repair works
  against the port budgets and not against the partitions' actual outputs
  (``constraints/stc_top/flow.sdc``).
- The hand-off of 2.1 is in ``views/``, and its parasitics equal
  sign-off's at every corner at both levels (``make handoff-parasitics``).
- CI (``bash .ci/run``) passed 17 of 17 checks on commit 0f258bb in a
  fresh clone with an empty ``HOME``, in 12.1 minutes.

Open in release 2.1, with the reason:

- Top mutants 16, 91 and 99 survive; each changes only what the
  specification leaves open, with the reasons in
  ``runs/verification-2.1.rst``.
- The first route of the top's layout before the derate above was 4,488
  tracks over. Why the derate lightened global routing so much was not
  traced, and no congestion map of the released layout was drawn.
- The placed core holds about twice the specification's estimate of
  cells, as in release 2.0 ("Targets and results").

History of release 2.0:

Closed at the freeze:

- 24 lanes with version 2 as the committed design. The RTL, model, vectors
  and benches of release 1.2's ECO are part of the sources, the lint runs at
  16 and 24, and the benches of both levels reach 100% of lines and
  branches. The vector generators add cold merges in and across the middle
  super-cell row, all six memories at saturation and the class table
  across six memories (``runs/verification-2.0.rst``).
- An assertion in the register block checks that a frame counted at the
  edge of a clearing write wins, and ``make e7-fault`` sees it fail on a
  planted fault.
- A review of the plan at 2.0 (rows D1 to D8). D1 to D4 are fixed, D5 in
  part.
- The last RTL change the runs called for: the compaction runs a cycle
  behind the partitions, on an arrival register, because the first layout
  could not carry the late objects from the partitions through the
  compaction in one cycle with the budgets' margins.
- Both levels from a clean checkout to GDS by ``make signoff``, which
  repeats the layouts exactly. ``stc_part`` ends SIGNOFF PASS (28 checks)
  under the budgets derived from the top, and every project check of the
  assembled core passes but the detour check.
- CI (``bash .ci/run``) passed 16 of 16 checks on commit a732239 in a
  fresh clone with an empty ``HOME``, in 12.5 minutes.

Closed at closure (``runs/release-2.0-closure.rst``, which gives each
class's cause with the report lines that show it and the layouts tried):

- **SIGNOFF PASS** for ``stc_part`` (29 checks) and ``stc_top`` (32
  checks) from ``make signoff`` in a fresh clone of commit d5f2e2c (37.5
  minutes, exit 0), and again with ``--release``. ``signoff/pending`` is
  empty.
- DRC: the 34 ``ct.1_b`` markers were router vias beside the contacts that
  ``sdfstp`` flops draw under their met1 ``SET_B`` pin, which the cell LEF
  does not show. The top's flow reads a copy of the cell LEF with those
  contacts as obstructions.
- Clocks: each SRAM clock pin has a leaf-level buffer at the pin, so no
  register leaf drives a long branch to an SRAM.
- Electrical: slew and load are repaired on the extracted wires after
  detailed routing, in rounds until nothing changes. The load limit of the
  partition's outputs in its timing views counts the pin's own
  capacitance.
- Port detours: ``scan_en`` and ``test_mode`` reach the partitions through
  nets of their own, and ``make port-detours`` passes.
- A third ``core_clk`` scan chain in the top (review row D6): the top's
  chains hold 1,782, 1,782 and 1,781 flops, and a load takes 71.3 us in
  place of 107 us (``runs/top_scan_chains.rst``).
- Repair keeps 0.5 ns of setup in hand, and every margin of the table
  above holds on the closure layout.
- CI (``bash .ci/run``) passed 16 of 16 checks on commit d5f2e2c in a
  fresh clone with an empty ``HOME``, in 13.3 minutes.

Open, with the reason:

- Global routing of the top ends 769 tracks over the adjusted capacity,
  with no gcell edge short of free tracks, mostly at the ends of the
  channel between the SRAM rows and in the south band under the
  compaction (pictures ``doc/images/stc_top_congestion_freeze.png`` and
  ``doc/images/stc_top_congestion_closure.png``, from
  ``make top-congestion-map``). It is the table read-back and update
  traffic of the middle column. Pairing the memories in columns cut it in
  the freeze's flow but not in the closure's, so it is not in the layout.
  Detailed routing ends without a violation.
- The early port-budget margin is 0.108 ns against 0.10 ns, the closest
  margin to its limit.
- Three mutants of the top (16, 91 and 99) and one of the partition (103)
  survive. Each changes only what the specification leaves open
  (``runs/verification-2.0.rst``). No mutant of the draw lands on the
  arrival register, so its timing rests on the bench's runs against the
  old compaction, which fail.
- Metal density fill and the density rules are not run.
- The SRAMs have a typical-only timing view, so every SRAM timing, power
  and IR figure is an estimate with the 10% derate.
- Layouts of the top move by tenths of a nanosecond and by hundreds of
  tracks of overflow when an input changes. A layout repeats exactly for
  the same inputs, on 4 or 8 threads.

Rebuilding the releases
-----------------------

Release 2.1 is commit 0f258bb, the one this README describes
(``runs/release-2.1.rst``). Release 2.0 is commit 55770bf, and a checkout
of it rebuilds 2.0, without spares: its fresh-clone ``make signoff`` and
the sign-off command with ``--release`` give SIGNOFF PASS at both levels
(``runs/release-2.0.rst``), and CI passed on it in 13.5 minutes.

Releases 1.0 to 1.2 built 16 lanes with four SRAMs and are rebuilt from
their commits: release 1.0.1 is commit 527a599, release 1.1 commit bec696f
and release 1.2 commit 3ecec25 (``make signoff`` in a checkout of each).
Their records are ``runs/release-1.0.rst``, ``runs/release-1.1.rst`` and
``runs/release-1.2.rst``. A checkout of one of them carries the 16-lane die
goals in its limits files, so its sign-off ``lock`` check no longer matches
the limits of the 2.0 work; the rest of its sign-off is unchanged.

