Verification of release 2.1
===========================

Release 2.1 adds spare cells to the layouts of both levels and keeps the
RTL of release 2.0, which stays in the lock. The benches therefore run on
the same design as in release 2.0. The one change to the specification is
in the partition's test mode (Interface, "Partition ``stc_part``", "Test
mode"), which now says what ``scan_en`` does to the partition's clock gates.
The partition's bench checks it, and with that check it catches the last
surviving mutant of the partition (103).

``scan_en`` and the partition's clock gates
-------------------------------------------

Every clock gate of the partition takes ``scan_en`` or ``test_mode`` on its
test pin, so ``scan_en`` = 1 opens every gate, and every register is clocked
at each ``core_clk`` edge whatever its enable. Before this release the
specification left the partition unspecified while ``scan_en`` was 1, and
mutant 103, which holds ``scan_en`` at 0 in the gate of ``COLD``, changed
nothing that it specified.

The chains are stitched only in the layout, so what a register loads while
``scan_en`` is 1 differs between the RTL, where it takes its functional
input, and the routed netlist, where it takes the register before it on its
chain. The specification now gives only what the two share. After a shift,
every value that a clocked register holds is unknown until it is loaded
again, and the rules for the outputs say which cycles that touches. The one
known case is a shift of zeros. When ``scan_en`` has been 1 for at least as
many cycles as the longer chain has flops (1,698, Design plan, "Scan"), with
``scan_in`` and ``cfg_wdata`` at 0 throughout, every partition register
holds 0. In the RTL the open gates load 0 from ``cfg_wdata``, and in the
routed netlist the chains have shifted in zeros from ``scan_in``. A gate
that stays shut keeps its register's old value, which ``cfg_rdata`` then
shows.

The run ``+test=test_mode`` now ends with such a shift. We write every
partition register with a nonzero word, read all five, and then hold
``scan_en`` at 1 and ``test_mode`` at 0 for 2,048 cycles with random cells,
beats and densities, ``cfg_wdata`` at 0, no write and no reset. The shift is
longer than the chain so that a chain a few flops longer in a later layout
still fills. After the shift we read all 16 addresses, which must read 0,
send crossings with ``COLD`` and the weights at 0, configure the partition
again and drain. The run grows from 327 to 2,457 cycles. The vector lines
carry ``scan_en`` in bit 0 of the control byte, which was always 0 before,
and the bench drives it from there.

Because the check looks at the registers only after a shift of zeros, it
should hold on the routed netlist too, where sign-off's ``gatesim`` repeats
the bench. We did not run that here (see "Not run or open").

The model follows the new rules. A row is unknown when ``scan_en`` is 1 in
its cycle or the next, the products after an edge with ``scan_en`` in either
of the two cycles before it, the held row after one with ``scan_en`` in any
of the three cycles before it, ``tap_cells``, ``cfg_rdata`` and
``obj_data`` for two, one and six cycles, and the partition registers unless
the shift was one of zeros as long as the longer chain. Five new model tests
check a shift of zeros of exactly that length, one a cycle shorter, shifts
with nonzero ``cfg_wdata`` (with and without ``test_mode``) and a short one.
A copy of the model that ignores ``scan_en`` in the registers fails all
five.

Only ``tests/part_cases/test_mode.hex`` changes. Its first 315 lines, up to
the end of the test-mode stretches, are the same as before. Set to 16 lanes,
the generator still writes release 1.2's partition vectors byte for byte,
except ``test_mode.hex``, which gains the shift.

Mutant 103 in the simulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We applied the mutant by hand to a copy of ``rtl/``, tying the test input
of the ``COLD`` gate to 0 in ``stc_part_config``:

.. code-block:: diff

   -      .scan_en   (scan_en),
   +      .scan_en   ((r == COLD_ADDRESS) ? 1'b0 : scan_en),

We then ran ``+test=test_mode`` in the simulator on both. On ``rtl/`` it
passes (103,176 output bits checked in 2,457 cycles). On the copy, the first
read of ``COLD`` after the shift shows the value written before it, and the
objects that follow are merged with that threshold::

   ERROR cycle 2392 differs in cfg_rdata[20] cfg_rdata[19] cfg_rdata[18] ...
     cfg_rdata 0x001de816 expected 0x00000000 mask 0x00000000
   ERROR cycle 2398 differs in obj_data object 5 obj_data object 4 ...
   BENCH FAIL 33 differing cycles, 0 other errors

In sign-off's draw, mutant 103 is now caught by ``test=test_mode``, so the
partition catches all 30 mutants and 20 of 20 in control logic.

Surviving mutants of the top
----------------------------

The draw is the same as in release 2.0, because the RTL is the same. The
three survivors of the top still change only what the specification leaves
open, and we added no test for them. For each we give the reason from
Verification of release 2.0, "Surviving mutants", with what we found this
time.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no bench can catch it
   * - 16
     - The clock of the gate of ``RANGE10`` inverted
     - ``RANGE10`` loads the same data half a cycle early, which is the
       write taken one ``core_clk`` edge earlier. The specification leaves
       that edge open, and the classes of the next two crossings after a
       ``RANGEk`` write are not specified (Interface, "AHB-Lite slave" and
       "Requests that meet"). New finding, from the RTL: in test mode the
       gate is open in both, and a read of ``RANGE10`` returns the write
       data of the read's own transfer in both, because the core takes that
       data at the edge that accepts the read, before either form of the
       register loads it.
   * - 91
     - The core's copy of the address loaded in every cycle, not only
       when it accepts a request
     - The slave holds the address from the start of a transfer until the
       transfer ends, so the copy differs only after ``hresetn``.
       New finding, in figures: the core can take a request up to three
       ``core_clk`` edges (37.5 ns) after ``hresetn`` falls, and a write
       uses the address for two more edges, so it is done 62.5 ns after the
       fall. A read cut so is not answered, and its later use of the
       address shows nowhere. The slave's address register can change no
       earlier than the first ``hclk`` edge after ``hresetn`` rises, 100 ns
       after the fall at the minimum length of 80 ns (Interface, "Resets").
       The bench's runs ``reset_ahb`` and ``reset_sweep`` cut register and
       table transfers with ``hresetn`` in every ``hclk`` cycle, each
       followed by a transfer in the first cycle after, and the mutant
       passes them.
   * - 99
     - The core's view of ``hresetn`` held high
     - The slave clears its request with ``hresetn`` and raises it no
       earlier than two ``hclk`` edges after ``hresetn`` rises. The request
       and ``hresetn`` cross through synchronisers of the same depth and the
       same reset, so without metastability the core sees the request drop
       at the same edge as ``hresetn``, and the view of ``hresetn`` never
       decides alone. New finding: it differs only when the two first stages
       resolve on different edges, and the mutant then abandons the
       handshake one edge later, within the three ``core_clk`` edges that
       "Requests that meet" allows for ``hresetn``.

Runs
----

All runs used 4 threads and a build folder of their own. Another layout
build ran on the machine at the same time, and the load was about 4 to 7.
The last column gives the times of Verification of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Command
     - Result
     - Time
     - Release 2.0
   * - ``make model-test``
     - 70 passed
     - 0.2 s
     - 0.4 s
   * - ``make cases-check``
     - vectors equal to the generators' output
     - 7.5 s
     - 7.5 s
   * - ``make part-bench``
     - design, bench (9 runs) and coverage pass
     - 10 s
     - 11.5 s
   * - ``make part-mutants``
     - 30 of 30, 20 of 20 control
     - 17 s
     - 23 s
   * - ``make bench``
     - lock, design, bench (10 runs) and coverage pass
     - 67 s
     - 78 s
   * - ``make mutants``
     - 29 of 30, 18 of 20 control
     - 282 s
     - 321 s
   * - ``+test=test_mode`` in the simulator, on ``rtl/`` and on mutant 103
     - passes on ``rtl/``, fails on the mutant with 33 differing cycles
     - 0.1 to 0.2 s
     -

The four bench and mutant steps took 376 s (6.3 minutes) in one
``make`` call, against 7.2 minutes in release 2.0. The same two
partition steps took 9.7 s and 20 s before the change on the same
machine, and the top's mutants 283 s. The partition's runs take 0.073 s of
processor time in all (``rtl_simulation_s``), and ``test_mode`` takes
0.018 s of it.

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
     - 20 of 20
   * - Cycles per crossing, latency
     - 2.0, 11 cycles
     -

Changes since release 2.0
-------------------------

- Interface, "Partition ``stc_part``", "Test mode": what ``scan_en`` does
  to the clock gates, the values that a shift leaves unknown, and the shift
  of zeros that clears every partition register.
- The partition model and its tests follow those rules.
- The partition's generator drives ``scan_en`` from bit 0 of the control
  byte and ends ``test_mode`` with the shift. The partition's bench drives
  ``scan_en`` from the vectors.
- Partition mutant 103 is caught. The top's figures are unchanged.

Not run or open
---------------

- Gate-level runs of the partition's bench (sign-off ``gatesim``) need the
  routed layout and were not run. The new check in ``test_mode`` rests on
  the chains shifting zeros from ``scan_in`` through every register without
  an inversion, which the stitching (``Q`` to ``SCD``) gives, and on a shift
  of 2,048 cycles filling the longer chain of 1,698 flops. It should be run
  once on the routed partition of release 2.1.
- Three mutants of the top (16, 91 and 99) survive, for the reasons above.
- Mutant 103 sits in the gate of ``COLD``. The bench reads every partition
  register after the shift, so the same fault in the gates of ``WEIGHTS``
  or ``WSEL`` would fail it too, but no mutant of the draw lands there or
  in the gates of the products and the held row. A fault in those two gates
  would show only in objects that the specification leaves unknown after a
  shift.
- ``make lint-lanes``, ``make e7-fault`` and ``make fourstate`` were not run
  again, because nothing that they read has changed.
