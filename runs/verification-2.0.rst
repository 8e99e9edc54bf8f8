Verification of release 2.0
===========================

Release 2.0 builds ``LANES`` = 24 with the version 2 function: six
memories, 48 cells and 168 input bits per module, six objects per
partition per cycle and ``TRUNC_COUNT`` at 0x0014. The bench, model and
vectors of version 2, which release 1.2 kept as patches beside the
committed sources, are now the committed ones, and the vectors of both
benches are made again at 24 lanes by ``model/gen_cases.py`` and
``model/gen_part_cases.py``. Run at 16 lanes, the partition's generator
still writes release 1.2's vectors byte for byte. The top's writes the same
inputs, configuration and readbacks, with every frame one cycle later (see
"Latency of 11 cycles").

Release 2.0 also spends the spare cycle of the latency budget on the
compaction, so the model, the vectors and the bench now expect the frame
at *T* + 11 and *T* + 12 instead of *T* + 10 and *T* + 11.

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

   PASS e7 rtl: the trunc_count run passed and met a frame and a clearing write at one edge 13 times
   PASS e7 fault: the assertion failed on the planted fault (exit 1, BENCH PASS): ERROR: .../fault/rtl/top/stc_regs.sv:182: TRUNC_COUNT reads 0 after a counted frame met a clearing write

The bench itself passes on the fault, as expected. With the assertion
taken out of ``rtl/`` the target fails on both runs.

Latency of 11 cycles
--------------------

The top now registers the objects of all four modules as they arrive and
compacts them a cycle later. The frame of the crossing with beat 0 in cycle
*T* is therefore at the pins in cycles *T* + 11 and *T* + 12, 11 cycles
after the last beat, which is the specification's limit. After a BCR that
moves the phase in cycle *c* the pins are blank in cycles *c* + 5 to
*c* + 18, and the first frame starts in cycle *c* + 19 (Interface, "Fast
command and the beat phase" and "Output frames"). A truncated frame is
still counted at the edge that ends its first cycle at the pins.

The model places every frame and the blanked cycles one cycle later. Seven
of its tests name the cycle of a frame or the edge that counts it, and all
nine of their cases at both lane counts fail when the model is given the
old timing. The generator keeps
every stream long enough for the last frame to end inside it, so ``no_bcr``
grows to 129 cycles, and its check of ``r8_phase_move`` looks at the new
edges of the blanked cycles. In the vectors made again only the output
files move, each by one cycle, and the line that drops off the end of each
stream holds no object. The bench blanks cycles *c* + 5 to *c* + 18 in its
frame rules and expects the first frame in *c* + 19. Its trains of full
and patterned crossings expect their frames a cycle later, and the
workload's latency figure and the latency probe must both give 11.

We ran the bench once on a copy of the project whose ``rtl/`` is that of
commit acc2fe1, with the compaction before the arrival register, and once
ran the bench of that commit on the new RTL. Both fail in every run that
sends frames.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Bench
     - RTL
     - Result
   * - this one
     - new compaction
     - 10 of 10 runs pass
   * - this one
     - compaction of acc2fe1
     - 8 of 10 runs fail (workload 32,926 errors, directed 143,008), and
       ``reset_sweep`` and ``test_mode``, which send no frame, pass. The
       frame comes a cycle early in every case. The workload's figure and
       the probe both give 10
   * - that of acc2fe1
     - new compaction
     - the same 8 of 10 runs fail (workload 32,927 errors, directed
       143,028), with ``slot_first`` a cycle late in every frame

On the old compaction both latency checks of the workload run fail::

   ERROR 405560.309 ns: latency 10 cycles from the BCR at line 1, the specification gives 11
   ERROR 406312.501 ns: latency probe gives 10 cycles, the specification gives 11

Runs
----

All runs used 4 threads and a build folder of their own, on the new
compaction, one after another. The machine's load was about 1.3 to 2.5
between the runs and rose to about 8 during the top's mutants. The last
column gives the times at latency 10, from the quietest round before the
change (load about 2 to 3).

.. list-table::
   :header-rows: 1
   :widths: 26 46 14 14

   * - Command
     - Result
     - Time
     - Latency 10
   * - ``make lint-lanes``
     - both levels at 16 and 24 with no error, the model at both
     - 3.8 s
     - 3 s
   * - ``make model-test``
     - 65 passed
     - 0.4 s
     - 1 s
   * - ``make cases-check``
     - vectors equal to the generators' output
     - 7.5 s
     - 8 s
   * - ``make bench``
     - lock, design, bench (10 runs) and coverage pass
     - 78 s
     - 76 s
   * - ``make mutants``
     - 29 of 30, 18 of 20 control
     - 321 s
     - 368 s
   * - ``make part-bench``
     - design, bench (9 runs) and coverage pass
     - 11.5 s
     - 11 s
   * - ``make part-mutants``
     - 30 of 30, 19 of 20 control
     - 23 s
     - 23 s
   * - ``make e7-fault``
     - both runs as required
     - 3.5 s
     - 3 s
   * - ``make fourstate``
     - seeds 1 to 3 pass, no control output unknown
     - 0.9 s
     -
   * - bench on the compaction of acc2fe1 (design and bench only)
     - 8 of 10 runs fail, as required
     - 36 s
     -

The four bench and mutant steps take 7.2 minutes, against 8.0 before. The
top's mutants take most of it. The runs of the top's bench take 9.0 s of
processor time in all (``rtl_simulation_s``), under sign-off's aim of 40 s.
The longest are ``directed`` (2.6 s) and ``trunc_count`` (1.7 s, most of it
the 65,538 frames of the saturation train). In a round at latency 10 on a
busier machine one mutant run ended with an error of the sign-off command
itself ("Text file busy" when it started a run script), and the same step
run again passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``stc_top``
     - ``stc_part``
   * - Lines covered
     - 100% (653 of 653)
     - 100% (197 of 197)
   * - Branches covered
     - 100% (273 of 273)
     - 100% (69 of 69)
   * - Mutants caught, all
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control
     - 18 of 20 (3 more proved equivalent)
     - 19 of 20
   * - Cycles per crossing, latency
     - 2.0, 11 cycles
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
at 0) and is caught, but none lands in ``TRUNC_COUNT`` itself. The only
other mutant in the compaction (a bit of an early object stuck at 0) is
caught too, and none lands in the arrival register or its counts.

Not run or open
---------------

- Only the planted fault of ``make e7-fault`` measures the assertion. The
  bench under sign-off runs in Verilator, which checks the assertion but
  does not print the cover, so the number of same-edge clears is read only
  from the simulator's run.
- Gate-level runs of the bench (sign-off ``gatesim``) were not run here,
  since they need the routed layouts.
- No mutant of the draw lands in the arrival register of the compaction,
  so only the runs on the old compaction above show that the bench sees
  its timing.
