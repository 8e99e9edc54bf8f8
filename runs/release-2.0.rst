Release 2.0
===========

Release 2.0 is commit 55770bf: 24 lanes, six SRAMs and version 2 of the
design (``ID`` 0x5354_0218), closed at both levels. This record is its
release run: ``make signoff`` in a fresh clone of that commit with an empty
build folder, then the sign-off command with ``--release`` at both levels
in the same clone, and CI in another fresh clone. The closure that led to
it is in ``runs/release-2.0-closure.rst``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Result
   * - ``make signoff``
     - 05:55:49
     - 06:31:32
     - exit 0, 35.7 minutes at the default 8 threads
   * - ``signoff run signoff/stc_part.toml --release``
     - 06:31:33
     - 06:37:09
     - exit 0, 5.6 minutes
   * - ``signoff run signoff/stc_top.toml --release``
     - 06:37:09
     - 07:01:41
     - exit 0, 24.5 minutes
   * - ``bash .ci/run`` (empty ``HOME``)
     - 06:03:01
     - 06:16:34
     - exit 0, 16 passed, 0 failed, 13.5 minutes

The verdict lines:

::

   make signoff:
   SIGNOFF PASS stc_part: 29 passed; not applicable: frozen, macros, levels, faults, record
   SIGNOFF PASS stc_top: 32 passed; not applicable: frozen, record
   with --release:
   SIGNOFF PASS stc_part: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS stc_top: 33 passed; not applicable: frozen

In ``make signoff`` ``record`` is not applicable, because that run writes
the figures into ``runs/signoff.csv``; with ``--release`` it compares them.
Every other step of ``make signoff`` passed: flat timing at ss and ff in
both modes, clock insertion and skew, the scan shift through all 14
chains, the four-state benches on the RTL and the routed netlists, the
port detours, the partition budgets, the hand-off with its parasitics
(equal to sign-off's, +0.00% at every corner and level), its flat timing
at ss, tt and ff, and the pin plan with its planted fault.

Against the closure run
-----------------------

The release run rebuilt the layouts of the closure run of commit d5f2e2c
exactly: the routed DEF of each level is the same file byte for byte, the
figures that ``--record`` writes into ``runs/signoff.csv`` did not change,
and of all the figures in both levels' ``report.json`` only the wall time of
the RTL simulation differs. ``make top-census`` gives the same tables. The
commits between the two change documents, the hand-off (the DEF copies and
the tt timing of the hand-off) and the partition's picture, not the
layouts.

Figures of the README
---------------------

Each figure that the README quotes, against the release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - README
     - Release run
   * - Flat setup at ss, ``func`` / ``scan``
     - +0.210 / +1.113 ns
     - +0.210 / +1.113 ns (``make flat-timing``)
   * - Flat hold at ff, own extraction / hand-off
     - +0.056 / +0.112 ns
     - +0.056 / +0.112 ns (``make flat-timing``, ``make handoff-timing``)
   * - Clock insertion at ss / ff
     - 3.82 / 1.43 ns
     - 3.817 / 1.433 ns (``make clock-insertion``)
   * - Skew at ss / ff
     - 0.44 / 0.21 ns
     - 0.440 / 0.212 ns
   * - Sign-off setup / hold, top
     - +0.808 / +0.138 ns
     - +0.808061 / +0.138138 ns
   * - Sign-off setup / hold, partition
     - +0.215 / +0.103 ns
     - +0.214659 / +0.102676 ns
   * - Static IR drop, top / partition
     - 0.221% (3.97 mV) / 0.010%
     - 0.2208% (3.974 mV) / 0.0102%
   * - DRC, LVS, antennas, router
     - clean at both levels
     - 0 violations, LVS and antenna checks passed
   * - Top clock slew at tt
     - 108 ps
     - 107.55 ps
   * - Port budget margins, late / early
     - 0.546 / 0.108 ns
     - 0.546 / 0.108 ns (hand-off), 0.116 ns early on the own extraction
   * - Scan chains
     - 2 + 12, longest top chain 1,782 flops
     - 2 + 12, 0 wrong; chains 8, 9, 11 of 1,782, 1,782, 1,781
   * - Latency / throughput
     - 11 cycles / 2.0 cycles per crossing
     - 11 / 2 (bench figures)
   * - Synthesis cells, partition / top
     - 23,535 / 20,890
     - 23,535 / 20,890
   * - Placed cells, top / partition / core
     - 35,231 / 29,887 / 154,779
     - 35,231 / 29,887
   * - Census of the top's placed cells
     - 18,341 synthesised, 9,478 repeaters, 3,693 rebuilt, 421 hold,
       1,042 load, 866 port, 879 clock, 175 and 242 antenna, 72 and 22
     - equal (``make top-census``)
   * - Coverage, mutants top / partition
     - 100%; 29 / 18 and 30 / 19
     - 100%; 96.7% (29 of 30) / 90% (18 of 20), 100% / 95%
   * - Power at tt on the workload
     - 182.9 mW (integration notes)
     - 182.949 mW

``runs/signoff.csv`` holds the 2.0 rows of both levels; the release run
wrote the same values that the closure run recorded.

Open at release
---------------

As listed in the README: the global-routing remainder of 769 tracks over
the adjusted capacity with no edge short of free tracks, the early budget
margin of 0.108 ns against 0.10 ns, the surviving mutants, no metal fill,
the SRAMs' typical-only view, and layouts that move with any input.
