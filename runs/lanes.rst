Lane count from the first synthesis
===================================

The plan sets ``LANES`` to the legal value whose partition comes nearest
16,000 cells at the first synthesis. We synthesised ``stc_part`` with the
flow's own synthesis script (12.5 ns at ss_100C_1v60, registers kept, no
scan) at both legal values.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ns)
   * - 24
     - 23,376
     - 3,395
     - 205,354
     - +0.02
   * - 16
     - 16,373
     - 2,323
     - 141,359
     - +0.05

At 24 the partition is 46% above the plan, and most of the excess is adder
speed-up: the same RTL gives about 15,600 cells at a 25 ns clock. At 16 it
is 2% above, so ``LANES`` is 16. The lane-dependent parts follow from it
(design review R5): four SRAMs hold the table exactly, and the top's own
logic fell from 20,908 to 15,944 cells, most of it in the compaction,
which now picks 8 of 32 objects.

The placed partition at 24 met 12.5 ns at ss with 0.447 ns to spare, and at
16 with 0.592 ns, so timing did not decide the choice. The RTL, the model
and the bench still build and pass their checks at 24 (``make lint-lanes``).
