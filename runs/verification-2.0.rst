Verification of release 2.0
===========================

Release 2.0 builds ``LANES`` = 24 with the version 2 function: six
memories, 48 cells and 168 input bits per module, six objects per
partition per cycle and ``TRUNC_COUNT`` at 0x0014. The bench, model and
vectors of version 2, which release 1.2 kept as patches beside the
committed sources, are now the committed ones, and the vectors of both
benches are made again at 24 lanes by ``model/gen_cases.py`` and
``model/gen_part_cases.py``. Run at 16 lanes, both generators still write
release 1.2's vectors byte for byte.

Every case and run of release 1.2 is kept. The bench checks ``TRUNC_COUNT``
wherever it checks ``STATUS`` and has the run ``+test=trunc_count``. We
added the cases that only 24 lanes allow.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Case
     - Bench
     - What it covers
   * - ``middle_row``
     - top, directed
     - Nine layouts of the 4 x 3 grid, each in every module alone so that
       all its objects reach the slots: north pairs from the south row into
       the middle row and from the middle row into the top row, a cold
       column of three, a middle super-cell taken from below so that its
       west neighbour goes north, the row of 40, 50, 30 and 20 in the middle
       row, and every super-cell cold. Then 16 random cold-heavy frames on
       the middle row and one neighbouring row
   * - ``table_saturation``
     - top, directed
     - Every estimate of class 1 in all six memories driven to 65535 or to
       0 with a step of 255, held there for several visits, a density of
       exactly 65535 from 48 estimates at 65535, and a running sum that
       wraps past 2^24. All class 1 words and every sum are read back
   * - ``class_table``
     - top, directed
     - Classes 1 to 15 with ranges of 16 bunches, so that each class visits
       every module and lane half twice, with distinct estimates in every
       word of all six memories and a step direction of its own for each
       cell. The whole table is read back, class 0 included, which gets no
       input and must stay empty
   * - ``objects``
     - partition
     - Eleven more merge layouts in and across the middle row, four pairs
       with all their energy at the far end that end in the top row or lie
       in the middle row, and the saturation edge in the top row's
       super-cells

We also gave the vector lines of the partition's bench the widths of 24
lanes (42 digits of ``cell_in``, 36 of ``obj_data`` and 21 of
``tap_cells``), wrote the three ``WSEL`` registers wherever the runs wrote
two, and kept every code below 128 where the runs walk through all codes.

Review row E7
-------------

The register block now asserts the rule of review row E7: when a truncated
frame is counted at the edge that takes a clearing write to
``TRUNC_COUNT``, the count is 1 after that edge. A cover of the same case
prints a line in the simulator. The assertion is read by the simulator and
by Verilator, and synthesis drops it: the top's synthesis script, run on a
copy with the kit's view of the SRAM, writes the same netlist with and
without it (22,336 cells).

The port-level bench cannot see which edge takes a write, so the run
``+test=trunc_count`` now sends four trains of 40 truncated frames, one
frame at every other edge, and five clears back to back during each. About
half of the clears meet a counted frame. After each train the count must
lie in the range that the last clear allows.

``make e7-fault`` runs ``+test=trunc_count`` in the simulator on ``rtl/``
and on a copy with ``tests/faults/e7_clear_wins.patch``, in which the
clear wins. It passes only if the first run passes and reaches the case,
and the second fails on the assertion::

   PASS e7 rtl: the trunc_count run passed and met a frame and a clearing write at one edge 11 times
   PASS e7 fault: the assertion failed on the planted fault (exit 1, BENCH PASS): ERROR: .../fault/rtl/top/stc_regs.sv:182: TRUNC_COUNT reads 0 after a counted frame met a clearing write

The bench itself passes on the fault, as expected. With the assertion
taken out of ``rtl/`` the target fails on both runs.

Runs
----

All runs used 4 threads and a build folder of their own. The times are
wall time from the last, quietest round (load about 2 to 3), with those of
an earlier round on a busier machine (load about 4 to 8) beside them. In
the earlier round ``table_saturation`` still read back the whole table, and
not only the words of class 1.

.. list-table::
   :header-rows: 1
   :widths: 26 46 14 14

   * - Command
     - Result
     - Time
     - Busier
   * - ``make lint-lanes``
     - both levels at 16 and 24 with no error, the model at both
     - 3 s
     - 6 s
   * - ``make model-test``
     - 65 passed
     - 1 s
     - 1 s
   * - ``make cases-check``
     - vectors equal to the generators' output
     - 8 s
     - 10 s
   * - ``make bench``
     - lock, design, bench (10 runs) and coverage pass
     - 76 s
     - 136 s
   * - ``make mutants``
     - 29 of 30, 18 of 20 control
     - 368 s
     - 442 s
   * - ``make part-bench``
     - design, bench (9 runs) and coverage pass
     - 11 s
     - 24 s
   * - ``make part-mutants``
     - 30 of 30, 19 of 20 control
     - 23 s
     - 48 s
   * - ``make e7-fault``
     - both runs as required
     - 3 s
     - 6 s

The four bench and mutant steps take 8.0 minutes at 24 lanes (10.8 on the
busier machine), against 6 to 8 at 16. The top's mutants take most of it.
The runs of the top's bench take 10.0 s of processor time in all
(``rtl_simulation_s``), under sign-off's aim of 40 s. The longest are
``directed`` (3.0 s) and ``trunc_count`` (1.7 s, most of it the 65,538
frames of the saturation train). One mutant run on the busier machine
ended with an error of the sign-off command itself ("Text file busy" when
it started a run script), and the same step run again passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``stc_top``
     - ``stc_part``
   * - Lines covered
     - 100%
     - 100%
   * - Branches covered
     - 100%
     - 100%
   * - Mutants caught, all
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control
     - 18 of 20 (3 hung)
     - 19 of 20
   * - Cycles per crossing, latency
     - 2.0, 10 cycles
     -

Surviving mutants
-----------------

Each survivor changes only what the specification leaves open, so no bench
that follows it can catch one. All four survived release 1.2's draws as
well, top 16 then as number 14 and partition 103 as number 98.

- Top 16 inverts the clock of the gate of ``RANGE10``. The register then
  loads the same data half a cycle earlier, which to every other register
  is the write taken one ``core_clk`` edge earlier. The Interface leaves the
  edge that takes a write open ("AHB-Lite slave"), and the classes of the
  next two crossings after a ``RANGEk`` write are not specified ("Requests
  that meet"). The record of release 1.2, "Release 1.1's open items", gives
  the side-by-side runs.
- Top 91 makes the core load its copy of the request's address in every
  cycle instead of only when it accepts a request. The slave holds the
  address while its request is up, and after ``hresetn`` the next address
  phase comes at least 80 ns later ("Resets"), after the core has finished
  the abandoned access, so the copy is the same whenever it is used.
- Top 99 holds the core's view of ``hresetn`` high. The slave drops its
  request when ``hresetn`` falls, so the core still abandons the handshake
  through the request's own synchroniser, within the three ``core_clk``
  edges that "Requests that meet" allows for ``hresetn``.
- Partition 103 holds ``scan_en`` at 0 in a clock gate's test enable. It
  changes nothing unless ``scan_en`` is 1, and the partition's outputs are
  not specified while ``scan_en`` is 1 ("Test mode").

One mutant of the draw lands on the counter's input (``trunc_event`` stuck
at 0) and is caught, but none lands in ``TRUNC_COUNT`` itself.

Not run or open
---------------

- Only the planted fault of ``make e7-fault`` measures the assertion. The
  bench under sign-off runs in Verilator, which checks the assertion but
  does not print the cover, so the number of same-edge clears is read only
  from the simulator's run.
- Gate-level runs of the bench (sign-off ``gatesim``) were not run here,
  since they need the routed layouts.
