A third core_clk scan chain in the top
======================================

At the freeze the top stitched its 5,345 ``core_clk`` registers into two
chains, 8 and 9, of 2,673 and 2,672 flops. The partitions' chains hold
1,698 flops, so the top's were 57% longer and alone set the shift time of
107 us per load at 25 MHz (Design review, row D6). We added a third
``core_clk`` chain on new ports ``scan_in[11]`` and ``scan_out[11]``, so
that the ``hclk`` chain keeps bit 10 and no other bit changes meaning.

The change
----------

The RTL ties ``scan_out[11:8]`` low, and the layout stitches chains 8, 9
and 11 from the ``core_clk`` flops (``SCAN_CHAINS``). The stitch cuts a
clock's flops into strips of equal count from west to east, so chain 8
takes the west of the core, chain 9 the middle and chain 11 the east. The
two new pins join the test pins on the west edge, which now holds 27 pins
over 177 um. The constraints time ``scan_in[11]`` and ``scan_out[11]``
against ``core_clk`` like chains 0 to 9. The equivalence proof of the
top's netlist still takes the RTL of the freeze as its reference, with
the scan ports widened to 12 bits and ``scan_out[11]`` tied low. That
makes the frozen top file equal to the present one, and every other file
stays as frozen.

The run
-------

We synthesised the top and laid it out to GDS with the flow on 4 threads,
on the routed partition of the freeze. Synthesis gives 20,900 cells and
5,431 registers. The stitch reports::

   Scan stitch: chain 8 on core_clk, 1782 flops, from u_compaction.arrived\[21\]$_DFF_P_ to ...
   Scan stitch: chain 9 on core_clk, 1782 flops, from u_compaction.arrived\[103\]$_DFF_P_ to ...
   Scan stitch: chain 11 on core_clk, 1781 flops, from u_compaction.arrived\[376\]$_DFF_P_ to ...
   Scan stitch: chain 10 on hclk, 86 flops, from u_ahb_slave.u_core_reset_sync.u_sync.first_stage$_DFF_PN0_ to ...

and ``make scan-shift`` on the routed netlists ends::

   PASS scan shift stc_top: 12 chains, 0 wrong
     chain 8, 1782 flops, 1783 bits checked, 0 wrong
     chain 9, 1782 flops, 1783 bits checked, 0 wrong
     chain 10, 86 flops, 3479 bits checked, 0 wrong
     chain 11, 1781 flops, 1784 bits checked, 0 wrong

The same simulation with chain 11 given one flop too many fails with 886
wrong bits on that chain, so the bench does shift through it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze
     - Third chain
   * - Top ``core_clk`` chains (flops)
     - 2,673 and 2,672
     - 1,782, 1,782 and 1,781
   * - Longest chain against the partitions' 1,698
     - +57%
     - +4.9%
   * - One load at 25 MHz
     - 107 us
     - 71.3 us
   * - West pins
     - 25 over 163 um
     - 27 over 177 um
   * - Flat setup at ss, ``func`` and ``scan``
     - +0.206 and +0.484 ns
     - +0.210 and +0.375 ns
   * - Flat hold at ff
     - +0.110 ns
     - +0.046 ns
   * - Clock insertion and skew at ss
     - 5.01 and 0.56 ns
     - 4.22 and 0.52 ns
   * - Partition budgets, smallest late and early margin
     - 0.510 and 0.166 ns
     - 0.833 and 0.154 ns
   * - Global routing overflow (tracks)
     - 972
     - 428
   * - Top cells placed
     - 37,262
     - 36,658

The layouts of the freeze were made on 8 threads, and layouts of the top
move by tenths of a nanosecond whenever an input changes. Only the chain
figures and the pins above are therefore due to the third chain. The rest
shows that the new layout still meets the specification's timing, clock and
budget limits, and is no measure of what the chain costs.

Sign-off was run on this layout with ``--only slack,electrical,clocks,rebuilt``.
``slack`` and ``rebuilt`` pass (setup +0.375 ns and hold +0.128 ns at
the top). ``electrical`` fails only on the load of the partitions'
``scan_out[0]`` (up to 79.98 fF against 65 fF), with no pin over the slew
limit, and ``clocks`` on the clock slew at tt (234 ps against 150 ps on 10
pins), both rows of ``signoff/pending``. The detour check lists two
branches of ``scan_en``, to copies 0 and 1 (2,638 um for 72 um and 1,808
um for 575 um), where the freeze listed ``test_mode`` and an ``obj_data``
bit. Flat timing from the written hand-off views alone (``make
handoff-timing``) passes in both modes at both corners. The rest of
sign-off, DRC and LVS among it, was not run on this layout.
