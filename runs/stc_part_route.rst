Partition routed to GDS
=======================

This run took ``stc_part`` at ``LANES`` = 16 from the placed database through the clock tree,
routing, antenna repair, filler cells and the GDS, and wrote the routed views that the top
reads. It then went through three whole sign-off runs of 4 to 8 minutes each.

The clock tree has 166 buffers on 2,323 flops. Timing was repaired after the tree in our own
hook, once the port budgets had been read again against the tree's mean arrival, with a hold
margin of 0.1 ns over the slow and fast corners. Global routing on met1 to met4 left no gcell
edge beyond its tracks. Four edges above the input registers, where the 56 ``tap_cells`` wires
leave for the north edge, used one track of the margin that is kept for detailed routing. We
went on to detailed routing with that, and it ended with no violation. Antennas were repaired
after global routing with a ratio margin of 30%, which cured the 104 violations that the
guides showed, and the router mended those of its own wires. The layout holds 94 antenna
diodes, and no antenna violation is left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold at ff (ns)
     - Wires
   * - placed, estimated
     - +0.59
     - 
     - 
   * - clock tree, after repair
     - +0.51
     - +0.10
     - 
   * - global route, after repair
     - +0.19
     - +0.10
     - no edge beyond its tracks
   * - detailed route, the flow's extraction
     - +0.16
     - +0.11
     - 0 violations, 0 antenna
   * - sign-off, extracted at each corner
     - +0.264
     - +0.089
     - 0 router markers, DRC and LVS clean

TNS is 0 in both modes at every corner. The worst setup path runs from ``sums.moment_x[81]``
to ``merge.object_whole_x[6]`` through the centroid division, and the worst hold path is the
``density[5]`` input into ``pileup_products.density_sample[5]``.

The routed partition measures 385.48 x 764.32 um (294,630 um2 of die, 283,504 um2 of core)
and holds 167,110 um2 of cells (60.6% of the core, taps included). The clock arrives 1.50 ns
after the clock pin at ss, with 0.098 ns of skew and 111 ps of slew at typical. The workload
gives 11.0 mW. Sign-off feeds the met4 straps over their whole length, which is close to the
top, whose met5 straps cross them every 27.2 um, and finds a static drop of 0.11 mV (0.006%)
against the 1% limit.

Sign-off
--------

The first whole run failed every check that needs the testbench::

    ERROR bench        0 of 1 items passed, 2 s
            error run: the bench does not build: %Error-MODMISSING: rtl/common/stc_sram.sv:18:3:
            Cannot find file containing module: 'sky130_sram_1kbyte_1rw1r_32x256_8'

The partition is tested where it stands, by the top's testbench, and that testbench holds
the pileup memories. The partition's configuration now names the memory's simulation
model, as the top's does. In the second run bench, coverage, gatesim, power and ir passed.

Two items stay open and are listed as pending::

    FAIL  mutants      1 of 2 items passed, 421 s
            fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for stc_part: run once with --record, and commit it

The control mutants that survive lie in RTL and testbench, not in the layout. Four of them
change the test enable of a clock gate, which the testbench never raises. One drops the reset
term of the configuration write enables, and no test reads a partition register before its
first write. The other five change the zero flags of the lower super-cells in
``stc_part_sums.sv``, which no test tells apart from those of the upper ones. The record
needs a run with ``--record``, which we did not make. With both rows pending, the third run
ends in ``SIGNOFF OPEN`` with 26 checks passed.

Not checked here: density of metal (no metal fill was added, only filler cells), flat timing
with the top, and a simulation of scan shift through the two chains.
