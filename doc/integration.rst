Integration notes
=================

Pilotfish-STC is delivered as one hard block, ``stc_top``, of 2,003 x
2,187 um (4.38 mm2) in sky130hd. It holds four copies of the hardened
partition ``stc_part`` along its south edge and six SRAM macros in two rows
of three above them, routes on met1 to met5 and has one supply, ``VDD``,
and one ground, ``VSS``. The module data enter on the south edge and the
output slots leave on the north edge, so the link receivers sit along the
south side of the block and the serializers along the north side. AHB-Lite
comes in on the east edge, and reset and test on the west edge.

This is release 2.2, commit a148dc7. It builds 24 lanes per
partition with version 3 of the design, so ``ID`` reads 0x5354_0318. Version
3 adds ``STATUS.PHASE_LOST`` and changes nothing else at the ports or in
the other registers (see "Version 3 as a metal-only fix"). The partitions,
SRAMs, outlines, pins and clocks are those of release 2.1, and the top is
release 2.1's routed top with version 3 wired into its spare cells in mcon,
met1 to met3 and their vias. Every figure below comes from the release run
of commit a148dc7, that is ``make signoff`` in a fresh clone of that
commit with an empty build folder, which rebuilt both levels of release 2.1
to GDS, made the fix, wrote the hand-off and ended SIGNOFF PASS for the
partition, release 2.1's top and the fixed top. Where a figure needed a
session that this run does not hold, the section says how we obtained it
on the release run's own files. The release run is recorded in the run
record "Release 2.2".

What the chip receives
----------------------

``make handoff`` writes everything from the routed layouts, the fixed top
for ``stc_top``, into ``build/handoff``, one folder per level and one for
the flat timing of the assembled core. ``MANIFEST.tsv`` lists every file
with its size, its SHA-256 and the commit it was made from, and says
whether the tree had uncommitted changes. The chip needs the ``stc_top`` folder. The
``stc_part`` folder serves flat timing and a top that is implemented
again.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``stc_top.gds``
     - Layout with the partitions and the SRAMs merged in. Pin shapes are
       also on the drawing datatype, so that chip wires meet drawn metal
   * - ``stc_top.def``
     - Routed layout of the top with the partitions and SRAMs as placed
       blocks
   * - ``stc_top.lef``
     - Abstract with every pin shape, the straps of ``VDD`` and ``VSS`` as
       their pins, and obstructions over the whole block on every layer
   * - ``stc_top_CORNER.lib``
     - Timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a session of its own from the extracted block
   * - ``stc_top.v``, ``stc_top_power.v``
     - Routed netlist without and with supply pins. Filler and tap cells
       are left out of both
   * - ``stc_top_CORNER.spef``
     - Parasitics of the top's own nets at each corner, extracted as
       sign-off extracts them
   * - ``stc_top_MODE_CORNER.sdc``
     - Constraints of the ``func`` and ``scan`` modes at each corner,
       written out of a timing session on the routed block with these
       parasitics
   * - ``stc_part_pins.tsv``
     - Pin plan of the partition, in its folder with the partition's own
       views

The project's mode SDC files source the sign-off's SDC procedures and
other files of the project, so they cannot be read outside it. We hand
over the written files instead. In them each port budget names its
reference pin, the register nearest the mean clock arrival of its clock.
That register differs between corners, so there is one file for each mode
and corner.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Reference pin of ``core_clk``
     - Reference pin of ``hclk``
   * - ss_100C_1v60
     - ``u_compaction.early_rank[0][5][3]$_DFF_P_/CLK``
     - ``u_ahb_slave.wdata[1]$_DFFE_PP_/CLK``
   * - tt_025C_1v80
     - ``u_sums.g_entry[35].value[11]$_DFF_P_/CLK``
     - ``u_ahb_slave.wdata[25]$_DFFE_PP_/CLK``
   * - ff_n40C_1v95
     - ``u_sums.g_entry[40].value[11]$_DFF_P_/CLK``
     - ``u_ahb_slave.wdata[27]$_DFFE_PP_/CLK``

The Liberty views are written without driving cells and without on-chip
variation, so that the chip applies its own to the block's arcs. The SRAM
arcs inside them keep their 10% derate. Each output offers as its maximum
capacitance the 10 fF that it was closed with plus the pin's own
capacitance. The arcs count from the block's clock pins and include the
clock insertion described below, and each clock pin carries its insertion
as minimum and maximum clock tree paths. The views cannot hold the bounded
crossings between ``hclk`` and ``core_clk``, so they show setup and hold
arcs of ``hresetn`` against ``core_clk`` and of ``scan_en`` and
``test_mode`` against ``hclk``. The two clocks are asynchronous, and the
chip's constraints must say so, which leaves these arcs untimed.

The small views (LEF, Liberty, SDC and the pin plan) are also kept in the
repository under ``views/``, and ``make views`` copies them there. The
sign-off of each level compares the committed copies with a fresh
hand-off.

Outline and pins
----------------

The block is 2,003 x 2,187 um, and its core is 1,971.56 x 2,176 um. The
LEF obstructs every layer from the wells to met5 over the whole outline,
so the chip may route no wire across the block. The block uses met5 for
its own power straps and for signal wires (89 mm of them in the release
layout).

All signal pins lie on the die edge, on met2 (south and north, shapes of
0.14 x 0.49 um) or met3 (east and west, 0.80 x 0.30 um). Positions are the
pin centres along the edge from the block's lower-left corner, and every
bus runs from bit 0 upward in the direction of rising position.

.. list-table::
   :header-rows: 1
   :widths: 8 42 8 22 20

   * - Edge
     - Ports, in order of position
     - Pins
     - Centres (um)
     - Pitch (um)
   * - South
     - ``mod0_cells[0:167]``
     - 168
     - x = 21.39 to 473.11
     - 2.30 or 2.76
   * - South
     - ``mod1_cells[0:167]``
     - 168
     - x = 524.17 to 975.89
     - 2.30 or 2.76
   * - South
     - ``core_clk``
     - 1
     - x = 1,001.65
     -
   * - South
     - ``mod2_cells[0:167]``
     - 168
     - x = 1,026.95 to 1,478.67
     - 2.30 or 2.76
   * - South
     - ``mod3_cells[0:167]``
     - 168
     - x = 1,529.73 to 1,981.45
     - 2.30 or 2.76
   * - North
     - ``slot_data[0:95]``, ``slot_first``, ``slot_trunc``,
       ``fast_cmd[0:1]``
     - 100
     - x = 705.41 to 1,297.43
     - 5.98
   * - East
     - ``haddr[0:15]``, ``hrdata[0:28]``, ``hclk``, ``hrdata[29:31]``,
       ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``,
       ``hsize[0:2]``, ``htrans[0:1]``, ``hwdata[0:31]``, ``hwrite``
     - 92
     - y = 978.18 to 1,163.82
     - 2.04
   * - West
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:11]``,
       ``scan_out[0:11]``
     - 27
     - y = 982.94 to 1,159.74
     - 6.80

Note that ``hclk`` sits between ``hrdata[28]`` and ``hrdata[29]``. Each
module's input pin of bit *i* lies at exactly the x of ``cell_in[i]`` of
the partition that serves it, which is 22 um above the edge, so each
receiver should abut the south edge below its group. The exact shapes are in
``stc_top.lef`` and in the routed DEF of the top. The pins are unchanged
from releases 2.0 and 2.1, and every one of the 892 signal pin shapes in
the release run's ``stc_top.lef`` is the same as in 2.1's hand-off.

The partition is 463.22 x 919.36 um. Its four copies ``g_part[0].u_part``
to ``g_part[3].u_part`` stand at x = 15.64, 518.42, 1,021.20 and
1,523.98 um, all at y = 21.76 um and in orientation R0, with channels of
39.56 um between them. The SRAMs ``g_memory[0]`` to ``g_memory[2]`` stand
at y = 1,248.48 um and ``g_memory[3]`` to ``g_memory[5]`` at
y = 1,721.76 um, in columns at x = 131.56, 761.76 and 1,391.50 um. The
lower row stands 13.6 um lower than in release 2.0, which widens the
channel between the rows. The partitions and the upper row stand where
release 2.0 had them, and release 2.2 moves no block.

The pin plan ``stc_part_pins.tsv`` gives every one of the partition's 493
signal pins with its side, layer and centre in the partition's own frame,
and the top net that meets it in each copy. The 168 ``cell_in`` pins lie
on the south edge from x = 5.75 to 457.47 um, and the other 325 on the
north edge at y = 918.96 um, from west to east in these groups:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Pins
     - From x (um)
     - To x (um)
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``module_id``
     - 5.29
     - 13.57
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 14.95
     - 65.09
   * - ``beat``, ``tap_sel``, ``density``
     - 66.47
     - 89.93
   * - ``cfg_rdata``
     - 91.31
     - 134.55
   * - ``tap_cells``, with ``core_clk`` among them at 231.61
     - 135.93
     - 255.07
   * - ``obj_data``
     - 256.45
     - 455.17
   * - ``scan_out``
     - 456.55
     - 457.93

``make pin-plan-check`` holds the plan to the partition's LEF and to the
routed top, and ``make pin-plan-fault`` shows that it refuses a pin moved
by 2 um.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Clock
     - Frequency
     - Pin
     - What the chip provides
   * - ``core_clk``
     - 80 MHz
     - South edge, x = 1,001.65 um
     - Twice the crossing clock. The SRAMs deliver read data after the
       falling edge, and the read path was planned for a duty cycle
       between 40% and 60% (design plan, "Read data")
   * - ``hclk``
     - 50 MHz
     - East edge, y = 1,069.98 um
     - The AHB fabric clock, asynchronous to ``core_clk``

Both clocks shift at 25 MHz in the ``scan`` mode. Inside the block one
tree carries ``core_clk`` from its pin to the four partition clock pins,
the top's 5,346 ``core_clk`` registers and both clock pins of each SRAM,
and each partition has its own tree behind its pin (design plan, "Clock
tree").

Insertion
~~~~~~~~~

The table gives the clock arrival at every flop and SRAM clock pin of the
assembled core, timed flat with both levels extracted. The arrivals are
late arrivals with the 5% on-chip variation of the constraints, as the
specification's 6.0 ns limit is checked, so the nominal arrival is the
figure divided by 1.05. They are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - Corner
     - Clock pins
     - Pins
     - Minimum (ns)
     - Mean (ns)
     - Maximum (ns)
   * - ss_100C_1v60
     - ``core_clk``, all
     - 18,938
     - 3.826
     - 4.102
     - 4.236
   * -
     - Partition flops
     - 13,580
     - 4.060
     - 4.160
     - 4.236
   * -
     - Top registers
     - 5,346
     - 3.826
     - 3.955
     - 4.226
   * -
     - SRAM clock pins
     - 12
     - 3.826
     - 3.956
     - 4.144
   * -
     - ``hclk``
     - 86
     - 0.942
     - 0.964
     - 1.006
   * - tt_025C_1v80
     - ``core_clk``, all
     - 18,938
     - 2.094
     - 2.261
     - 2.349
   * -
     - Partition flops
     - 13,580
     - 2.224
     - 2.297
     - 2.349
   * -
     - Top registers
     - 5,346
     - 2.094
     - 2.171
     - 2.319
   * -
     - SRAM clock pins
     - 12
     - 2.129
     - 2.178
     - 2.266
   * -
     - ``hclk``
     - 86
     - 0.525
     - 0.543
     - 0.567
   * - ff_n40C_1v95
     - ``core_clk``, all
     - 18,938
     - 1.387
     - 1.499
     - 1.560
   * -
     - Partition flops
     - 13,580
     - 1.471
     - 1.523
     - 1.560
   * -
     - Top registers
     - 5,346
     - 1.387
     - 1.437
     - 1.517
   * -
     - SRAM clock pins
     - 12
     - 1.396
     - 1.428
     - 1.477
   * -
     - ``hclk``
     - 86
     - 0.356
     - 0.370
     - 0.381

The latest arrival is 4.236 ns at ss, 1.76 ns inside the specification's
6.0 ns, on a flop of copy 0 (``g_part[0].u_part/sums.shape[11]``). The
skew of ``core_clk`` across partitions, top registers and SRAMs is
0.410 ns at ss, 0.256 ns at tt and 0.172 ns at ff, against 0.7 ns. At ss
and ff the figures of the top registers and SRAMs and the skew are those
of ``make clock-insertion`` in the release run
(``build/handoff/flat_timing/clock_insertion.txt``). ``make handoff-timing``
times the flat core from the hand-off files at all three corners, and at
ss and ff it gives every one of the 19,024 arrivals of ``make
flat-timing`` exactly. The minimum, mean and maximum of each set are those
of ``make insertion-stats``, which reads its clock arrivals. The release
run timed the hand-off at all three corners, and we ran the script of
``make insertion-stats`` (``scripts/insertion_stats.py``) afterwards on
those reports.

The flop of ``PHASE_LOST`` (``spare_54_flop``), the one sink that release
2.2 adds, hangs on the leaf ``clknet_leaf_138_core_clk`` and arrives at
4.030 ns at ss. Its clock pin sees the slowest clock transition of the
top, 145.8 ps at tt against the 150 ps that sign-off allows (sign-off
``clocks`` of the fixed top).

Balancing the chip's tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks the receivers and serializers around the core to be
balanced to the same insertion figure as the core. The figure to match is
the mean arrival at the top's registers, because every top port budget
counts from it, and the reference pins of the written constraints lie on
it. Sign-off measures it without the on-chip variation, which the chip
adds in its own analysis. With the 5% of the table above the same
registers arrive at 3.955 ns at ss.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``core_clk``
     - 3.766
     - 2.068
     - 1.369
   * - ``hclk``
     - 0.918
     - 0.517
     - 0.352

The chip's tree should therefore clock the receivers and serializers
3.77 ns after the edge at the block's ``core_clk`` pin at ss, 2.07 ns at tt
and 1.37 ns at ff. The block's own port registers lie within 0.102 ns of
these figures at ss, 0.040 ns at tt and 0.025 ns at ff (sign-off
``clocks``, 104 port registers of ``core_clk``).
The chip may miss a figure by what the port's slack allows. A receiver
clocked early eats its hold slack, which is 0.253 ns at ff on the module
inputs, and a serializer clocked late eats the slots' hold slack of
0.261 ns at ff. In the other direction either has more than 4.5 ns of setup
slack at ss (see "Port timing"). We therefore ask for the figure within
0.2 ns at every corner. For example, a receiver clocked 0.3 ns ahead of
1.37 ns at ff misses hold by about 0.05 ns. The AHB fabric is held the
same way to the ``hclk`` figures, with 0.134 ns of hold slack on the AHB
inputs and 0.296 ns on the outputs at ff, so it should match within
0.1 ns.

Port timing
-----------

The port budgets are the specification's, and sign-off holds the layout to
them at ss, tt and ff with the partitions as their timing views. Input
budgets are the latest arrival after the reference register's clock
arrival, and output budgets the time that the chip needs after the pin.
The earliest arrival and the hold requirement are 0 ns on every port. The
block was closed with a ``sky130_fd_sc_hd__buf_4`` driving every input (a
``clkbuf_4`` on each clock), 10 fF on every output and a limit of 0.75 ns
on every transition.

The slacks are the worst over the group's pins in sign-off's timing of the
release layout, in the ``func`` mode for the functional ports and in the
``scan`` mode for the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Ports
     - Clock
     - Budget (ns)
     - Setup ss (ns)
     - Hold ss (ns)
     - Setup ff (ns)
     - Hold ff (ns)
     - Uncertainty (ns)
   * - ``mod0_cells`` to ``mod3_cells``
     - core_clk
     - 5.0 in
     - 4.547
     - 0.934
     - 6.308
     - 0.253
     - 0.4
   * - ``fast_cmd``
     - core_clk
     - 6.5 in
     - 3.817
     - 0.514
     - 4.971
     - 0.190
     - 0.4
   * - ``slot_data``, ``slot_first``, ``slot_trunc``
     - core_clk
     - 6.0 out
     - 4.510
     - 0.902
     - 5.565
     - 0.261
     - 0.4
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - hclk
     - 9.0 in
     - 7.838
     - 0.602
     - 9.651
     - 0.134
     - 0.6
   * - ``hresetn``, recovery and removal at the slave
     - hclk
     - 9.0 in
     - 8.792
     - 0.689
     - 9.790
     - 0.266
     - 0.6
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - hclk
     - 10.0 out
     - 7.019
     - 1.007
     - 8.644
     - 0.296
     - 0.6
   * - ``scan_in`` (bit 10 on ``hclk``), ``scan`` mode
     - core_clk
     - 4.0 in
     - 31.965
     - 0.544
     - 34.401
     - 0.163
     - 0.4
   * - ``scan_out`` (bit 10 on ``hclk``), ``scan`` mode
     - core_clk
     - 4.0 out
     - 31.349
     - 1.543
     - 34.159
     - 0.484
     - 0.4

The setup uncertainty is that of the capturing clock, and the hold
uncertainty is 50 ps on both. ``hresetn`` also enters the core domain
through a synchroniser, on a path bounded at 12.5 ns that keeps 1.145 ns
at ss. ``scan_en`` and ``test_mode`` are held constant in both modes, so
they carry no timed path, and the tester sets them well before it shifts.
``core_rst_n`` has no budget. Its paths are bounded at 10 ns and have no
hold check, since it is released through synchronisers. They keep 8.230 ns
at ss in ``func`` and 4.814 ns in ``scan``, where ``test_mode`` carries the
reset round the synchronisers and straight into the partitions.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Mode
     - Clock periods
     - Test inputs
   * - ``func``
     - 12.5 ns, 20 ns
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``scan``
     - 40 ns on both
     - ``scan_en`` and ``test_mode`` held at 1

The assembled core timed flat with both levels extracted keeps +0.170 ns
of setup at ss in ``func`` and +1.145 ns in ``scan``, and +0.097 ns of hold
at ff in both modes (``make flat-timing``). At tt, ``make handoff-timing``
gives +2.269 ns of setup and +0.232 ns of hold.

The partition's own budgets, against which it is signed off alone, are in
the design plan, section "Port budgets", and resolved in
``stc_part_MODE_CORNER.sdc``. They matter only to a top that is
implemented again. ``make partition-budgets`` requires 0.50 ns of late and
0.10 ns of early margin at every pin of every copy, and the release layout
keeps 0.983 ns late (``obj_data`` of copy 1 at ss) and 0.196 ns early
(``density`` of copy 0 at ff).

Resets and configuration
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - Assertion and release
   * - ``core_rst_n``
     - 80 ns
     - Asynchronous. It is released through a two-flop synchroniser in
       each domain inside the block, so its release needs no timing
   * - ``hresetn``
     - 80 ns
     - Asserted by the AHB fabric and released on an ``hclk`` edge,
       within the AHB input budget, because the slave uses it directly

The two may be asserted alone or together, in any order, and both clocks
must run during either reset, because each reset is seen by the other
domain through its clock. The Interface section "Resets" gives the
cycle-level detail. A chip brings the block up in this order:

#. Hold both resets low for at least 80 ns with both clocks running, and
   release them.
#. The core domain leaves reset after the second ``core_clk`` edge that
   samples ``core_rst_n`` high. AHB transfers end with ERROR until
   at most three ``hclk`` edges after ``core_rst_n`` rises. A transfer in
   the first ``hclk`` cycle after ``hresetn`` rises is taken.
#. The block clears its pileup table and running sums in 256 cycles and
   then sets ``STATUS.CLEAR_DONE``.
#. Firmware reads ``ID`` (0x5354_0318), writes the bunch-class ranges, the
   orbit length, the median step and the partition registers, and sets
   ``CTRL.UPDATE_EN``.
#. The chip sends the first bunch-counter reset (BCR, code 1 on
   ``fast_cmd``) eight cycles before beat 0 of bunch 0 reaches the module
   inputs. It sets the beat phase. The slots stay blank up to 18 cycles
   after it, and the first frame, that of bunch 0, starts 19 cycles after
   it (Interface, "Fast command and the beat phase").

Until the first BCR the module data and fast commands are ignored. In
normal running each later BCR is expected to fall in phase. One that moves
the phase blanks the slots for 14 cycles and sets ``STATUS.PHASE_LOST``.
For a crossing whose beat 0 is at the module inputs in cycle *T*, slots 0
to 3 are at the output pins in cycle *T* + 11 with ``slot_first`` = 1 and
slots 4 to 7 in cycle *T* + 12 (Interface, "Output frames").

The register map is given in full in the Interface section "Register map".
All transfers are 32-bit and word-aligned. The main registers are these:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Address
     - Register
     - Use
   * - 0x0000
     - ``ID``
     - Reads 0x5354_0318: 0x5354, version 3, 24 lanes
   * - 0x0004
     - ``CTRL``
     - Bit 0 ``UPDATE_EN`` starts the median update
   * - 0x0008
     - ``STATUS``
     - ``CLEAR_DONE``, ``PHASE_VALID``, ``TABLE_READY``, ``TRUNC_SEEN``,
       ``PHASE_LOST``
   * - 0x000C, 0x0010
     - ``ORBIT``, ``STEP``
     - Orbit length (3564 after reset) and median step (1)
   * - 0x0014
     - ``TRUNC_COUNT``
     - Truncated frames since the last core reset or write to it
   * - 0x0040 to 0x007C
     - ``RANGE0`` to ``RANGE15``
     - Bunch-class ranges
   * - 0x0080 to 0x00F0
     - Partition registers
     - Weights, cold threshold and weight indices of each module
   * - 0x0100 to 0x01FC
     - ``SUMm_k``
     - Running sums, while ``TABLE_READY`` is 1
   * - 0x8000 to 0x97FC
     - ``TABLEj_w``
     - Pileup table, while ``TABLE_READY`` is 1

Power
-----

The block has one supply, ``VDD``, nominally 1.8 V, and one ground,
``VSS``. The top's grid has met1 rails, met4 straps 1.6 um wide every
54.28 um and met5 straps 3.2 um wide every 27.2 um. The LEF gives these straps as the shapes
of the ``VDD`` and ``VSS`` pins. The partitions have their own met4 straps,
which the top's met5 straps join, and the SRAMs' met4 rings are joined the
same way.

The chip's ring must feed the block at the strap ends on the core
boundary, which are the sources of sign-off's IR analysis ([power] sources
of ``signoff/stc_top.common.toml``, which both sign-off configurations of
the top include, printed from the routed layout by
``make top-power-sources``):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Net
     - met4, north edge (y = 2,180.44 um)
     - met4, south edge (y = 6.44 um)
     - met5, west edge (x = 16.64 um)
     - met5, east edge (x = 1,986.20 um)
   * - ``VDD``
     - 36
     - 36
     - 81
     - 81
   * - ``VSS``
     - 37
     - 37
     - 80
     - 80

That is 234 points for each net. The met4 ends lie from x = 29.21 to
1,983.29 um and the met5 ends from y = 11.90 to 2,181.44 um.

The specification allows 3% of static drop per rail, with 6 mW assumed for
each SRAM. A cell in a partition sees the drops of both levels in series,
so the 3% is shared as 2% for the top, analysed from the strap ends to the
partition and SRAM pins, and 1% for the partition, analysed from its own
straps.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Level
     - Static drop
     - Limit
     - Basis
   * - Top grid
     - 0.219% (3.95 mV) on ``VDD``, 0.208% (3.74 mV) on ``VSS``
     - 2%
     - Each partition counts with the 26.46 mW of its own sign-off run
       and each SRAM with 9.08 mW (below). An estimate
   * - Partition
     - 0.0079% (0.142 mV) on ``VDD``, 0.0087% (0.157 mV) on ``VSS``
     - 1%
     - The partition's own workload run

The worst point of the top is in copy 1, at (757.62, 481.44) um, on
``VDD``, and in copy 2, at (1,246.60, 481.44) um, on ``VSS``. The two
levels together drop 0.227% at most (on ``VDD``).

On the top's workload at tt the block draws 181.6 mW. This is an estimate,
because the SRAMs' share rests on their typical view and on the 6 mW that
the specification assumes for each.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Part
     - Power (mW)
     - Basis
   * - Four partitions
     - 105.82
     - 26.46 mW each, from the workload run of the partition's own
       sign-off
   * - Six SRAMs
     - 54.47
     - 9.08 mW each, that is 3.08 mW from the typical view on the
       workload's activity and the 6 mW that the specification assumes,
       added to it. An estimate
   * - Top's own cells
     - 21.28
     - The top bench's workload (406 us)
   * - Block
     - 181.57
     -

The activity comes from a simulation without cell delays, so glitch power
is left out. The chip's own grid analysis should take the SRAM power from
its own figures. The drop of the chip's ring up to the strap ends comes on
top of the block's.

Scan
----

The block has 12 scan chains, with ``scan_in`` and ``scan_out`` on the
west edge. The chains are stitched by location after placement, and the
top's 5,345 scanned ``core_clk`` registers (all but ``PHASE_LOST``) are cut
into three strips of equal count from west to east (design plan, "Scan").
The release run's scan shift simulation flushed every chain of the routed
netlists, the fixed top's included, with 0 wrong bits, and no chain
inverts its data.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Chain
     - Clock
     - Flops
     - Path
   * - 0, 2, 4, 6
     - core_clk
     - 1,698
     - Chain 0 of partition 0, 1, 2 and 3 (chain 2p is chain 0 of
       partition p)
   * - 1, 3, 5, 7
     - core_clk
     - 1,697
     - Chain 1 of partition 0, 1, 2 and 3
   * - 8
     - core_clk
     - 1,782
     - The west strip of the top's ``core_clk`` registers
   * - 9
     - core_clk
     - 1,782
     - The middle strip
   * - 10
     - hclk
     - 86
     - The top's ``hclk`` registers
   * - 11
     - core_clk
     - 1,781
     - The east strip

For shift, the tester sets ``test_mode`` and ``scan_en`` to 1, holds
``core_rst_n`` and ``hresetn`` high and clocks both clock pins at 25 MHz.
``test_mode`` bypasses the reset synchronisers, letting ``core_rst_n`` act
directly, and holds the clock gates open. The ports of the chains are
timed with 4.0 ns in and out at 40 ns ("Port timing"). One load takes
1,782 x 40 ns = 71.3 us, set by chains 8 and 9. No chain mixes the two
clocks, and the SRAMs are not on any chain. Version 3's register
``PHASE_LOST`` is a spare flop wired in by the metal-only fix and is on no
chain either: scan neither loads nor observes it. It is clocked while the
chains shift and takes its functional next state from whatever the chains
hold, so its value after a shift is not defined until a core reset. Its
logic can be tested only by functional patterns. In the functional mode
both test pins are 0. The chains are checked by the shift simulation only,
and no test patterns come with the block.

Spare cells and metal-only fixes
--------------------------------

Both levels carry spare cells in their base layers, so that a later change
of function can be made in the metal and via layers alone. The design plan
("Spare cells") gives their mix, count, reach and the reason for each.

Census
~~~~~~

Each cluster holds one ``dfrtp_1``, ``nand2_1``, ``nor2_1``, ``xor2_1``,
``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``inv_2``, ``inv_4``, ``buf_2`` and
``buf_4``, and one ``conb_1`` as its tie cell. Cluster ``N`` has the cells
``spare_N_flop``, ``spare_N_nand2``, ``spare_N_nor2``, ``spare_N_xor2``,
``spare_N_mux2``, ``spare_N_aoi21``, ``spare_N_oai21``, ``spare_N_inv2``,
``spare_N_inv4``, ``spare_N_buf2`` and ``spare_N_buf4``, the tie cell
``spare_N_tie`` and the tie net ``spare_N_low``. The figures below are
those of release 2.1's routed layouts, read from the routed DEFs by ``make
spare-check-routed`` in the release run. That check still runs on release
2.1's top, because on the fixed top its tie rule reports every spare that
the fix took.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Level
     - Clusters
     - Spares
     - Tie cells
     - Worst distance from a logic cell to a spare of each kind
   * - ``stc_part``, each of the four copies
     - 40
     - 440
     - 40
     - 93.6 um (``inv4``) (limit 100 um)
   * - ``stc_top``
     - 78
     - 858
     - 78
     - 142.2 um (``mux2``) (limit 150 um); 1,304 logic cells in the gaps
       between the partitions and the channels between the SRAM columns,
       where no spare may stand, lie up to 452 um from one

Across the core that is 2,618 spares in 238 clusters. The fix of release
2.2 took 13 spares of the top in clusters 54, 64, 67 and 72 (see "Version 3
as a metal-only fix"), so the fixed top keeps 845 unused spares and the
core 2,605.

Layers a metal-only fix may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base layers stay: wells, diffusion, poly, the contacts to them and
``li1``, which hold every cell, spares and tie cells included, and the
fill and tap cells. The router draws no ``li1`` wire of its own at either
level: ``li1`` appears in the routed DEF only as the lower end of an
``mcon``. A fix may change:

- in ``stc_part``: ``mcon``, ``met1`` to ``met4`` and ``via`` to ``via3``
  (the partition routes up to ``met4``, and its supply pins are on
  ``met4``);
- in ``stc_top``: ``mcon``, ``met1`` to ``met5`` and ``via`` to ``via4``.

A fix inside the partition changes all four copies, since the top places
one abstract four times; a fix at the top leaves the partition's GDS as it
is.

Picking and connecting a spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's fix (``flow/stc_top_eco2``) follows these steps, and a later
fix can take its scripts as they are, with its own gate list in
``fix.tcl``.

1. Find the clusters nearest the wiring of the nets that the fix reads, by
   the places of the cells named ``spare_*``. Take the nearest cluster
   whose cells of the needed kinds are still unused, that is, whose inputs
   are all on its ``spare_N_low`` net. ``scripts/check_spares.py`` on the
   fixed DEF reports the spares that a fix has taken as no longer tied.
2. Take each needed input off ``spare_N_low`` and onto its new net. The tie
   net stays on the inputs that the fix does not use, and the tie cell
   stays even when no input is left on it.
3. Join the spare's output to the nets that it now drives. Its outputs are
   open until then.
4. A spare flop's ``CLK`` is tied low like its data and reset. A fix that
   uses it joins ``CLK`` to a clock leaf that no clock gate or partition
   pin feeds, such as the leaf of the register whose function it extends,
   and ``RESET_B`` to that register's reset net. A leaf behind a clock gate
   loads the flop only when the gate opens. Each um of new branch loads
   the leaf's buffer, so the flop's cluster is picked for its distance to
   the leaf, and its sign-off shows slew, skew and hold again with the new
   sink.
5. Estimate every new branch at ss from its real driver before routing.
   Every spare drives like a size-1 cell, and no existing driver may be
   resized. In the first layout of release 2.2 one routed wire reached
   0.920 ns of slew against its estimate of 0.583 ns, so a spare ``buf_4``
   or ``buf_2`` drives each long wire.
6. Route only the new nets and the nets that lost a pin, on met1 to met3,
   with every other net held, and let a tapped net keep its wiring and gain
   a branch. ``route.tcl`` does this in a scratch session from the DEF, and
   ``scripts/eco_splice.py`` writes the result into the patched DEF.

Every spare and tie net is dont-touch, so a later repair in the same
database leaves the unused spares alone. The spares are not on a scan
chain, and a flop taken by a fix is not either.

Holding a fix to the base layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/stc_top_eco2.toml`` compares the fixed layout with the routed
database of release 2.1 under ``[frozen]``, with ``keep`` set to the base
layers, ports, pins, pin order, outline and clock tree, and ``layers`` set
to via3, met4, via4 and met5: the same cells in the same places, fill
cells too, the same pins and die, the clock tree with one new sink (listed
under ``except``, with its reason) and the same wiring above met3. A fix
that adds or moves a cell fails ``frozen``, as it should, because that
cell would need new base layers. ``make eco2-layers`` then compares the two
GDS files layer by layer and fails on a change outside mcon, met1 to met3
and their vias.

Version 3 as a metal-only fix
-----------------------------

Release 2.2 changes the function of the top in metal and vias alone. At
the ports nothing changes. In the registers, ``STATUS`` bit 4 is the new
W1C flag ``PHASE_LOST`` (reset by ``core_rst_n`` only), and ``ID`` reads
version 3 (Interface, "Register map"). Latency, throughput and every other
register are those of version 2.

Spares used
~~~~~~~~~~~

The fix uses 13 spares of four clusters of the top, and none of the
partition. The design plan ("Functional ECO") gives each gate's function.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Cluster
     - Tie cell's centre (um)
     - Spares used
     - Function
   * - ``spare_64``
     - (624, 1,231), beside the bunch counter
     - ``nand2``
     - The set term, ``phase_move & phase_valid``
   * - ``spare_54``
     - (778, 1,244)
     - ``flop``, ``buf4``
     - ``PHASE_LOST`` on the ``core_clk`` leaf and the reset net of
       ``u_regs.trunc_seen``, and its drive to the other clusters
   * - ``spare_72``
     - (613, 1,127), beside the register block
     - ``nand2``, ``oai21``, ``aoi21``, ``buf2``
     - The clear term and the next state
   * - ``spare_67``
     - (791, 1,111), beside the read-data registers
     - ``nand2``, ``inv2``, ``oai21``, ``buf4``, ``nor2``, ``inv4``
     - Read data bits 4 and 8

The top keeps 845 unused spares: 74 clusters untouched, and in the four
used clusters the ``xor2``, ``mux2``, ``nor2``, ``aoi21``, ``oai21``,
inverters and buffers that the fix did not take. Every partition keeps its
440. ``PHASE_LOST`` is not on a scan chain, so scan neither loads nor
observes it, and the scan chains are those of release 2.1.

In the release run the paths through the new gates keep at least
2.982 ns of setup at ss (read data bit 4) and 0.472 ns of hold at ff. The
slowest transition on a new wire is 0.528 ns at ss, on the next state of
``PHASE_LOST`` behind the spare ``buf_2``, against the 0.75 ns limit
(``make eco2-paths``).

Masks that the fix changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix changes six masks of the top: ``mcon``, ``met1``, ``via``,
``met2``, ``via2`` and ``met3``. Every cell stands where it stood in release
2.1, and ``via3``, ``met4``, ``via4`` and ``met5`` are unchanged, which the
fix's sign-off (``frozen``) and ``make eco2-layers`` show. The partition's
GDS is release 2.1's. Of the top's nets, 29 changed their wiring: the 13
new nets, 6 nets that lost a pin to a new net and were routed again on
met1 to met3 (four of them the tie nets of the used clusters), and the 10
tapped nets, which keep their wiring and gain one branch each.

Left to the chip
----------------

The block is delivered without metal fill. Its flow places filler cells
only and runs no density rule, so the chip team must fill the block's area
with the rest of the chip and check the density rules on the whole. The
hand-off parasitics contain no fill, so timing after fill should be
checked at the chip level. The block has no pads, I/O cells or power
switches, and its one supply is fed only at the strap ends under "Power".

Estimates and what was not run
------------------------------

The SRAM macros have a typical Liberty view only. Every timing figure on a
macro path is therefore an estimate that carries a 10% derate, also in the
block's own ss and ff views, which read the typical SRAM view at every
corner. The SRAM power is its typical view's figure with the assumed
6 mW added, so the top's IR drop and the block's power are estimates too.
The block size, the pin positions, the clock arrivals, the port slacks, the
partition's IR drop and the chain lengths are measured on the routed
layout.

These were not run or stay open:

- Metal density fill and the density rules.
- Global routing of the top ends its first route 934 tracks over the
  adjusted capacity on 896 gcell edges, and the stage 667 tracks over on
  633 edges, with no edge short of free tracks. The most crowded area is
  near (786.6, 1,669.8) um, in the channel between the SRAM rows. These
  are the figures of release 2.1's top, which the release run rebuilt.
  The fix routed only the nets it changed, in a scratch session of its
  own, and ran no global routing of the whole top, so it has no such
  figures. Detailed routing ends without a violation at both steps, and
  DRC of the fixed top is clean.
- The flat core is timed at ss and ff by ``make flat-timing``, and at all
  three corners from the hand-off by ``make handoff-timing``. The release
  run's own hand-off timing covered all three corners, and the insertion
  figures were read from its reports afterwards (see "Clocks").
- Test patterns. Only the shift through the chains was simulated.
- The early margin of the partition's port budgets is 0.151 ns against
  0.10 ns in the hand-off's timing, the closest margin to its limit. The
  hand-off's mode constraints count the module inputs from the top's
  register nearest the mean clock arrival of the top's own registers,
  while ``make partition-budgets`` times the flat core, where that mean
  also covers the partitions' registers, whose clock arrives later. Every
  module input therefore arrives about 0.13 ns earlier in the hand-off's
  timing, and the flat session reads 0.284 ns on ``cell_in`` of
  ``g_part[0]`` at ss. Its own closest early margin,
  0.196 ns, is ``density`` at ff, which does not depend on the reference.
  A chip team that times the core from the hand-off sees 0.151 ns.
- Three mutants of the top survive, each in behaviour that the
  specification leaves open (run record "Verification of release 2.1").
  The same three survive on the patched RTL of version 3 in the fixed
  top's sign-off. Every mutant of the partition is caught.
- A layout of the top moves by tenths of a nanosecond when any input
  changes. It repeats exactly for the same inputs, so these notes hold for
  the views of commit a148dc7 only.

Timing the core from the hand-off views
---------------------------------------

The hand-off holds the flat timing of the assembled core from the release
run in ``flat_timing``, with the worst paths (``setup.rpt``,
``hold.rpt``), the paths across the partition boundary
(``boundary_setup.rpt``, ``boundary_hold.rpt``) and the clock arrivals of
each mode and corner, the insertion and skew summary in
``clock_insertion.txt`` and the partition budget check in
``partition_budgets.txt``.

To time the core again from the hand-off alone, read the kit's standard
cell Liberty of the corner and the SRAM's typical view, both netlists, the
top's parasitics and the partition's parasitics once for each copy, and
the mode's written constraints. In an OpenSTA session at ss this reads:

::

   read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
   read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
   read_verilog stc_part/stc_part.v
   read_verilog stc_top/stc_top.v
   link_design stc_top
   read_spef stc_top/stc_top_ss_100C_1v60.spef
   foreach copy {0 1 2 3} {
     read_spef -path "g_part\[$copy\].u_part" stc_part/stc_part_ss_100C_1v60.spef
   }
   read_sdc stc_top/stc_top_func_ss_100C_1v60.sdc
   report_checks -path_delay min_max

``make handoff-timing`` runs the project's flat timing session in just this
way on the hand-off files, in both modes at ss, tt and ff, and writes its
reports to ``build/checks/handoff_timing``. In the release run it gave the
setup of ``make flat-timing`` in every mode and corner (+0.170 ns at ss in
``func``, +1.145 ns in ``scan``, +2.714 ns at ff) and hold of +0.458 ns at
ss and +0.119 ns at ff, against +0.441 ns and +0.097 ns in ``make
flat-timing``, which times the same parasitics with the project's mode
constraints. The clock arrivals of the two sessions are equal pin for pin.
The partition's port budgets hold in all four copies in the hand-off's
session too, with 0.983 ns late and 0.151 ns early margin.
