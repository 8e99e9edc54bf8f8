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

This is release 2.4, commit 2ab26de. It builds 24 lanes per partition
with version 3 of the design, so ``ID`` reads 0x5354_0318 and
``STATUS.PHASE_LOST`` records a bunch-counter reset that moves the beat
phase (Interface, "Register map"). Release 2.4 is release 2.3 with one fix
in the AHB slave: it sees the fall of ``core_rst_n`` through a two-flop
synchroniser of its own, as it sees the rise, and only its BUSY state holds
the request (Design review, row K1). A core reset that fell while a transfer
waited could otherwise leave the request up, so that a write refused with
ERROR was made after the reset. The top is laid out again from its RTL.
The partition is built from release 2.3's sources and flow, and its views
equal release 2.3's.

The outlines, the pin names, layers and positions, the partition's pin
plan, its port budgets and the places of the partitions and SRAMs are those
of releases 2.1 to 2.3, so a chip floorplan made for them takes 2.4
unchanged. The top's views are written again from the new layout, and the
clock arrivals moved (see "Balancing the chip's tree"). Every figure below
comes from the release run of commit 2ab26de, that is ``make signoff`` in a
fresh clone with an empty build folder, which built both levels to GDS,
wrote the hand-off and ran sign-off and the project's own checks on both
levels. The release run is recorded in the run record "Release 2.4".

What the chip receives
----------------------

``make handoff`` writes everything from the routed layouts into
``build/handoff``, one folder per level and one for the flat timing of the
assembled core. ``MANIFEST.tsv`` lists every file with its size, its
SHA-256 and the commit it was made from, and says whether the tree had
uncommitted changes. The chip needs the ``stc_top`` folder. The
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
and corner. The new layout of release 2.4 moved the mean, so the
reference pins are not those of release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Reference pin of ``core_clk``
     - Reference pin of ``hclk``
   * - ss_100C_1v60
     - ``u_sums.g_entry[52].value[14]$_DFF_P_/CLK``
     - ``u_ahb_slave.wdata[7]$_DFFE_PP_/CLK``
   * - tt_025C_1v80
     - ``u_compaction.g_module[2].g_position[5].late_bits[10]$_DFF_P_/CLK``
     - ``u_ahb_slave.hrdata[23]$_DFFE_PP_/CLK``
   * - ff_n40C_1v95
     - ``u_sums.g_entry[25].value[18]$_DFF_P_/CLK``
     - ``u_ahb_slave.hrdata[26]$_DFFE_PP_/CLK``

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
hand-off (``[[rebuilt]]`` in the sign-off configurations of ``stc_part``
and ``stc_top``), so a view that no longer matches its layout fails
sign-off.

Outline and pins
----------------

The block is 2,003 x 2,187 um, and its core is 1,971.56 x 2,176 um. The
LEF obstructs every layer from the wells to met5 over the whole outline,
so the chip may route no wire across the block. The block uses met5 for
its own power straps and for signal wires (97 mm of them in the
release layout).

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
``stc_top.lef`` and in the routed DEF of the top.

The partition is 463.22 x 919.36 um. Its four copies ``g_part[0].u_part``
to ``g_part[3].u_part`` stand at x = 15.64, 518.42, 1,021.20 and
1,523.98 um, all at y = 21.76 um and in orientation R0, with channels of
39.56 um between them. The SRAMs ``g_memory[0]`` to ``g_memory[2]`` stand
at y = 1,248.48 um and ``g_memory[3]`` to ``g_memory[5]`` at
y = 1,721.76 um, in columns at x = 131.56, 761.76 and 1,391.50 um.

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

Release 2.4 keeps all of this from release 2.2, and two checks of ``make
signoff`` hold it there. The floorplan scripts are those of release 2.2,
and ``make pin-positions-check`` compares the direction, side, layer and
position of every partition pin in the new pin plan with release 2.2's
committed plan. ``make pin-positions-fault`` moves one pin of a copy by two
tracks and must see that check refuse it. ``make pin-plan-check`` holds the
plan to the partition's LEF and to the routed top, and ``make
pin-plan-fault`` shows that it refuses a pin moved by 2 um. In the release
run the pin plan keeps the direction, side, layer and position of release
2.2's plan at all 493 pins, and a plan with ``cell_in[3]`` moved by 0.46 um
is refused. The pin plan check of the hand-off finds all 493 pins in the
partition's LEF within 0.01 um and all 1,972 pins of the four copies on
their top nets where the plan puts them. Compared with release 2.2's
hand-off, all 892 signal pin shapes of the release run's ``stc_top.lef``
and all 493 of its ``stc_part.lef`` are the same in layer and rectangle,
and so are the supply pin shapes of both. The partitions and SRAMs stand at
the places given above in the release run's routed DEF of the top.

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
the top's 5,346 ``core_clk`` registers and both clock pins of
each SRAM, and each partition has its own tree behind its pin (design
plan, "Clock tree"). Release 2.3 added clock gates at both levels (see
"Power"), so part of each tree runs behind a gate. Every gate is
a ``sky130_fd_sc_hd__sdlclkp`` held open by ``scan_en`` or ``test_mode``.
The partition's tree is built for 0.21 ns of slew at ss with clusters of
32 sinks, in place of the stock settings of release 2.2.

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
     - 3.215
     - 3.384
     - 3.902
   * -
     - Partition flops
     - 13,580
     - 3.215
     - 3.319
     - 3.413
   * -
     - Top registers
     - 5,346
     - 3.356
     - 3.551
     - 3.902
   * -
     - SRAM clock pins
     - 12
     - 3.414
     - 3.593
     - 3.801
   * -
     - ``hclk``
     - 86
     - 1.087
     - 1.093
     - 1.193
   * - tt_025C_1v80
     - ``core_clk``, all
     - 18,938
     - 1.745
     - 1.857
     - 2.142
   * -
     - Partition flops
     - 13,580
     - 1.745
     - 1.823
     - 1.881
   * -
     - Top registers
     - 5,346
     - 1.839
     - 1.945
     - 2.142
   * -
     - SRAM clock pins
     - 12
     - 1.872
     - 1.972
     - 2.079
   * -
     - ``hclk``
     - 86
     - 0.602
     - 0.606
     - 0.655
   * - ff_n40C_1v95
     - ``core_clk``, all
     - 18,938
     - 1.155
     - 1.229
     - 1.396
   * -
     - Partition flops
     - 13,580
     - 1.155
     - 1.208
     - 1.248
   * -
     - Top registers
     - 5,346
     - 1.210
     - 1.282
     - 1.396
   * -
     - SRAM clock pins
     - 12
     - 1.224
     - 1.291
     - 1.351
   * -
     - ``hclk``
     - 86
     - 0.404
     - 0.410
     - 0.433

The latest arrival is 3.902 ns at ss, 2.10 ns inside the specification's
6.0 ns, on an estimate register of update slice 5
(``u_update.g_slice[5].u_slice.estimates[11]``). The skew of ``core_clk``
across partitions, top registers and SRAMs is 0.688 ns at ss, 0.397 ns at
tt and 0.240 ns at ff, against 0.7 ns (``make clock-insertion`` in the
release run), so at ss only 0.012 ns is left. The partitions' registers now
come first, because their clock pins no longer sit behind a fixed pair of
buffers (design plan, "Clock tree"). The rows at ss and ff are those of ``make clock-insertion``, and
those at tt come from the release run's hand-off timing (``make
handoff-timing``), summarised by ``scripts/insertion_stats.py``. The
slowest clock transition at a register of the top is 113.5 ps at tt, and in
the partition 130.5 ps, against the 150 ps that sign-off allows (sign-off
``clocks``).

Balancing the chip's tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks the receivers and serializers around the core to be
balanced to the same insertion figure as the core. The figure to match is
the mean arrival at the top's registers, because every top port budget
counts from it, and the reference pins of the written constraints lie on
it. Sign-off measures it without the on-chip variation, which the chip
adds in its own analysis.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``core_clk``
     - 3.381
     - 1.853
     - 1.220
   * - ``hclk``
     - 1.041
     - 0.577
     - 0.391

The chip's tree should therefore clock the receivers and serializers at
these figures after the edge at the block's ``core_clk`` pin. Note that
both figures moved with the new top layout: ``core_clk`` arrives 0.38 ns
earlier at ss than in release 2.3 (3.757 ns then) and ``hclk`` 0.93 ns
earlier (1.969 ns then), so a chip balanced to release 2.3 must be
balanced again. The block's own port registers lie within 0.139 ns of them
at ss, 0.063 ns at tt and 0.039 ns at ff (sign-off ``clocks``, 105 port
registers of ``core_clk``). The chip may miss a figure by what the port's
slack allows. A receiver clocked early eats its hold slack, which is
0.470 ns at ff on the module inputs, and a serializer clocked late eats the
slots' hold slack of 0.237 ns at ff. In the other direction either has
more than 3.9 ns of setup slack at ss (see "Port timing"). We therefore ask
for the figure within 0.2 ns at every corner, as for release 2.3. The AHB
fabric is held the same way to the ``hclk`` figures, with 0.136 ns of hold
slack on the AHB inputs and 0.225 ns on the outputs at ff, so it should
match within 0.1 ns.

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

The slacks are the worst over the group's pins in the timing of the
hand-off (its netlist, parasitics and written constraints, with the
partitions as their views) of the release run, in the ``func`` mode for
the functional ports and in the ``scan`` mode for the scan ports.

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
     - 3.932
     - 1.450
     - 6.086
     - 0.470
     - 0.4
   * - ``fast_cmd``
     - core_clk
     - 6.5 in
     - 3.307
     - 0.896
     - 4.902
     - 0.258
     - 0.4
   * - ``slot_data``, ``slot_first``, ``slot_trunc``
     - core_clk
     - 6.0 out
     - 3.925
     - 0.795
     - 5.380
     - 0.237
     - 0.4
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - hclk
     - 9.0 in
     - 7.184
     - 0.601
     - 9.419
     - 0.136
     - 0.6
   * - ``hresetn``, recovery and removal at the slave and the path
       into the core domain's synchroniser
     - hclk
     - 9.0 in
     - 0.664
     - 0.610
     - 2.501
     - 0.261
     - 0.6
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - hclk
     - 10.0 out
     - 7.805
     - 0.772
     - 8.870
     - 0.225
     - 0.6
   * - ``scan_in`` (bit 10 on ``hclk``), ``scan`` mode
     - core_clk
     - 4.0 in
     - 30.059
     - 0.456
     - 33.777
     - 0.172
     - 0.4
   * - ``scan_out`` (bit 10 on ``hclk``), ``scan`` mode
     - core_clk
     - 4.0 out
     - 31.512
     - 1.569
     - 34.242
     - 0.504
     - 0.4

The setup uncertainty is that of the capturing clock, and the hold
uncertainty is 50 ps on both. ``hresetn`` also enters the core domain
through a synchroniser, on a path bounded at 12.5 ns that keeps
0.664 ns at ss and sets the row's setup figures. ``scan_en`` and ``test_mode`` are held constant
in both modes, so they carry no timed path, and the tester sets them well
before it shifts. ``core_rst_n`` has no budget. Its paths to the core
domain's reset synchroniser and to the first stage of the AHB slave's
synchroniser are bounded at 10 ns and have no hold check. They keep
8.561 ns at tt in ``func`` (recovery at ``u_reset_sync``) and 2.191 ns at
ss in ``scan``, where ``test_mode`` carries the reset round the
synchronisers and straight into the partitions and the slave.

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

The assembled core timed flat with both levels extracted keeps
+0.152 ns of setup at ss in ``func`` and +0.664 ns
in ``scan``, and +0.108 ns of hold at ff (``make flat-timing``).
At tt, ``make handoff-timing`` gives +1.969 ns of setup and +0.170 ns of hold.

The partition's own budgets, against which it is signed off alone, are in
the design plan, section "Port budgets", and resolved in
``stc_part_MODE_CORNER.sdc``. They matter only to a top that is
implemented again. The partitions' clock pins moved against the top's
registers in release 2.4, so the budgets were measured again in all four
copies. ``make partition-budgets`` requires 0.50 ns of late and 0.10 ns of
early margin at every pin of every copy, and the release layout keeps
0.649 ns late (``obj_data`` of copy 3 at ss) and 0.139 ns early
(``tap_cells`` of copy 1 at ff). ``make handoff-timing``, which times the
same layout from the hand-off's own views and constraints, gives the same
margins at ss and ff.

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
     - Asynchronous. Inside the block it is released through a two-flop
       synchroniser in the ``core_clk`` domain and sampled by one in the
       ``hclk`` domain, so neither its fall nor its rise needs timing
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
54.28 um and met5 straps 3.2 um wide every 27.2 um. The LEF gives these
straps as the shapes of the ``VDD`` and ``VSS`` pins. The partitions have
their own met4 straps, which the top's met5 straps join, and the SRAMs'
met4 rings are joined the same way. The grid is that of release 2.2.

The chip's ring must feed the block at the strap ends on the core
boundary, which are the sources of sign-off's IR analysis ([power] sources
of ``signoff/stc_top.toml``):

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
     - 0.194% (3.48 mV) on ``VDD``, 0.183% (3.30 mV) on ``VSS``
     - 2%
     - Each partition counts with the 23.40 mW of its own sign-off
       run and each SRAM with 9.08 mW (below). An estimate
   * - Partition
     - 0.0079% (0.143 mV) on ``VDD``, 0.0081% (0.145 mV) on ``VSS``
     - 1%
     - The partition's own workload run

The worst point of the top is in copy 1, at (757.62, 481.44) um, on
``VDD``, and in copy 2, at (1,246.60, 481.44) um, on ``VSS``. The two
levels together drop 0.202% at most (on ``VDD``).

Power by level
~~~~~~~~~~~~~~

Sign-off measures power at tt on the locked workload: the top bench's
workload run for the top, and the partition's own workload run for each
of its four copies. Release 2.2 drew 181.6 mW, and from release 2.3 on the
block must draw at most 169.0 mW, a goal on ``power_mw`` in the top's
locked limits. The
figure is an estimate, because the SRAMs' share rests on their typical
view and on the 6 mW that the specification assumes for each.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - Part
     - Release 2.2 (mW)
     - Release 2.4 (mW)
     - Basis
   * - Partition, own run
     - 26.46
     - 23.40
     - The workload run of the partition's own sign-off
   * - Four partitions
     - 105.82
     - 93.58
     - Four times the partition's own run
   * - Six SRAMs
     - 54.47
     - 54.47
     - 9.08 mW each, that is 3.08 mW from the typical view on the
       workload's activity and the 6 mW that the specification assumes,
       added to it. An estimate
   * - Top's own cells
     - 21.28
     - 18.95
     - The top bench's workload (406 us)
   * - Block
     - 181.57
     - 167.00
     - Sign-off ``power`` of ``stc_top``, against the goal of 169.0 mW

Every macro is read and written in every cycle, so the SRAMs' share does
not move. The saving comes from the partitions and the top's own cells.
Release 2.3 drew 166.83 mW, and the new top layout of release 2.4 draws
0.17 mW more in its own cells. Sign-off splits each level's own cells as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Clock tree (mW)
     - Registers (mW)
     - Logic (mW)
     - Total (mW)
   * - Partition, release 2.2
     - 5.01
     - 11.00
     - 10.45
     - 26.46
   * - Partition, releases 2.3 and 2.4
     - 4.33
     - 9.44
     - 9.62
     - 23.40
   * - Top, release 2.2
     - 8.78
     - 9.20
     - 3.29
     - 21.28
   * - Top, release 2.4
     - 8.18
     - 6.63
     - 4.14
     - 18.95

``make power-report`` splits the same figures by unit and register group,
and its totals equal sign-off's at both levels. On the workload the gated
merge and divider registers of the partition load in 45.7% of the cycles
and the density sample in half of them. The compaction's gated object bits
load in less than 1% of the cycles, because few objects of the top's
workload are nonzero. The largest units are now the super-cell sums (5.31
mW) and the divider (4.46 mW) in the partition, and the compaction (6.08
mW) and the clock tree above the units (6.90 mW) in the top.

The activity comes from a simulation without cell delays, so glitch power
is left out. The chip's own grid analysis should take the SRAM power from
its own figures. The drop of the chip's ring up to the strap ends comes on
top of the block's.

Clock gates added
~~~~~~~~~~~~~~~~~

Release 2.3 gives enables to register groups that load in every cycle
although the next stage ignores them in most. All gates go through the
project's clock-gate wrapper, ``stc_clock_gate``, which holds the
``sdlclkp`` open while ``scan_en`` or ``test_mode`` is 1, so every gated
register stays on its scan chain and shifts like any other.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 14 26

   * - Level and unit
     - Registers behind the gate
     - Gates
     - Registers
     - Enable
   * - Partition, merge
     - Pair moments and whole parts of each of the six positions
     - 6
     - 6 x 48
     - Nonzero pair energy
   * - Partition, divider
     - Remainders, upper quotient bits, triple divisor and shape of
       each of the six positions
     - 6
     - 6 x 76
     - Nonzero object energy
   * - Partition, products
     - Density sample
     - 1
     - 16
     - ``beat`` at the pins
   * - Top, compaction
     - The 17 bits beside the code of each of the 24 objects in the
       arrival register
     - 24
     - 24 x 17
     - Nonzero code at the partition pins
   * - Top, compaction
     - The same bits in the early and late registers
     - 48
     - 48 x 17
     - Nonzero code and the half's phase

Each partition copy thus has 13 new gates on 760 registers, and the top
72 new gates on 1,224 registers. Registers that a later stage reads to
decide whether a position or an object is empty still load in every
cycle: the super-cell sums, the pair energy, the divisor, the
partition's output register with its code, and the compaction's codes,
ranks and counts. The data registers have no reset, so a gate there would
hand one crossing's values to the next (Design review, "Release 2.3
review", row G1). Placed cells are 30,931 per partition against
30,485 in release 2.2, and 40,575 in the top against
36,747.

Besides the gates, both levels make logic cells one drive smaller where
their paths keep setup slack (``flow/common/power_recovery.tcl``). Both
run it after the clock tree with a margin of 0.5 ns, and the partition
runs it again on its routed wires with 0.3 ns. A change is taken back
when a path falls under the margin or an output slew passes 0.6 ns, and
hold, port, antenna and delay cells, the clock tree, the clock gates and
the registers are never touched. Hold repair and the partition budget
check run after it. The routed top has its setup repaired to 0.2 ns in
route repair, which keeps every buffer and may take up to ten rounds.

Scan
----

The block has 12 scan chains, with ``scan_in`` and ``scan_out`` on the
west edge. The chains are stitched by location after placement, and the
top's 5,346 ``core_clk`` registers, ``PHASE_LOST`` among them,
are cut into three strips of equal count from west to east (design plan,
"Scan"). The registers behind the new clock gates are on their chains like
any other. The release run's scan shift simulation flushed every chain of
the routed netlists with 0 wrong bits, and no chain inverts
its data.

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
     - 1,782
     - The east strip

For shift, the tester sets ``test_mode`` and ``scan_en`` to 1, holds
``core_rst_n`` and ``hresetn`` high and clocks both clock pins at 25 MHz.
``test_mode`` bypasses the reset synchronisers, letting ``core_rst_n`` act
directly, and holds every clock gate open. The ports of the chains are
timed with 4.0 ns in and out at 40 ns ("Port timing"). One load takes 1,782
x 40 ns = 71.3 us, set by chains 8, 9 and 11. No chain mixes the two
clocks, and the SRAMs are not on any chain. In the functional mode both
test pins are 0. The chains are checked by the shift simulation only, and
no test patterns come with the block.

The four-state simulation of the release run starts both levels from
unknown values, resets them and checks that no control output is unknown
afterwards. It also watches the enable of every clock gate from 16 cycles
after the first core reset, once the running clock has flushed the data
registers that some enables come from. In the release run it passed on the
RTL with seeds 1 to 3 and on the routed netlists of both levels with seed
1, each with no unknown sample, and the planted fault
``merge_gate_enable_open``, a merge gate with its enable left open, fails
it (sign-off ``faults``).

Spare cells and metal-only fixes
--------------------------------

Both levels carry spare cells in their base layers, so that a later change
of function can be made in the metal and via layers alone. The design plan
("Spare cells") gives their mix, count, reach and the reason for each.
Release 2.4 places them again with the rest of the top, by the rules of
release 2.1, and no spare is used. The partition's are release 2.3's.

Census
~~~~~~

Each cluster holds one ``dfrtp_1``, ``nand2_1``, ``nor2_1``, ``xor2_1``,
``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``inv_2``, ``inv_4``, ``buf_2`` and
``buf_4``, and one ``conb_1`` as its tie cell. Cluster ``N`` has the cells
``spare_N_flop``, ``spare_N_nand2``, ``spare_N_nor2``, ``spare_N_xor2``,
``spare_N_mux2``, ``spare_N_aoi21``, ``spare_N_oai21``, ``spare_N_inv2``,
``spare_N_inv4``, ``spare_N_buf2`` and ``spare_N_buf4``, the tie cell
``spare_N_tie`` and the tie net ``spare_N_low``. The figures below are
those of the release run's routed layouts, read from the routed DEFs by
``make spare-check-routed``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Level
     - Clusters
     - Spares
     - Tie cells
     - Worst distance from a logic cell to a spare of each kind
   * - ``stc_part``, each of the four copies
     - 41
     - 451
     - 41
     - 92.4 um (``buf4``) (limit 100 um)
   * - ``stc_top``
     - 75
     - 825
     - 75
     - 139.0 um (``nand2``) (limit 150 um); 1,718 logic cells in the gaps
       between the partitions and the channels between the SRAM columns,
       where no spare may stand, lie up to 356 um from one

Across the core that is 2,629 spares in 239 clusters, all unused. The
count follows the cells that each layout has to cover, so the layouts
have one cluster more in the partition and three fewer in the top than
release 2.1 had (40 and 78).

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
one abstract four times. A fix at the top leaves the partition's GDS as it
is. The fewer layers a fix touches, the fewer masks it costs. Holding it
to ``met3`` and below, as release 2.2 did, leaves ``via3`` to ``met5``
of the top as they are.

Making a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~

A fix is made on the routed database of the release, not on a new
layout, and every cell keeps its place. Release 2.2's commit a148dc7 holds
a worked example: version 3 made on release 2.1's routed top with 13
spares of four clusters, its scripts, its sign-off configuration and its
records. Main no longer holds that flow. A later fix follows the same
steps:

#. Find the clusters nearest the wiring of the nets that the fix reads,
   by the places of the cells named ``spare_*``. A spare is unused while
   all its inputs are on its ``spare_N_low`` net, and ``make
   spare-check-routed`` reports every spare that is no longer tied.
#. Take each needed input off ``spare_N_low`` and onto its new net. The
   tie net stays on the inputs that the fix does not use, and the tie cell
   stays even when no input is left on it. Join the spare's output, which
   is open until then, to the nets that it now drives.
#. A spare flop's ``CLK`` is tied low like its data and reset. A fix that
   uses it joins ``CLK`` to a clock leaf that no clock gate or partition
   pin feeds, such as the leaf of the register whose function it extends,
   and ``RESET_B`` to that register's reset net. A leaf behind a clock
   gate loads the flop only when the gate opens, and release 2.3 has more
   such leaves than release 2.2. Each um of new branch loads the leaf's
   buffer, so the flop's cluster is picked for its distance to the leaf.
#. Estimate every new branch at ss from its real driver before routing.
   Every spare drives like a size-1 cell and no existing driver may be
   resized, so slew rather than the period binds the new wires, and a
   spare ``buf_4`` or ``buf_2`` drives each long one. In release 2.2 one
   routed wire reached 0.920 ns at ss against its estimate of 0.583 ns.
#. Route only the new nets and the nets that lost a pin, on the layers
   that the fix may change, with every other net held. A net that the fix
   taps keeps its wiring and gains a branch from its lower shapes, since
   routing it again would remove its upper layers. Antenna repair may add
   no diode, because a diode is a new cell.

The fix then gets a sign-off configuration of its own that includes the
locked limits and holds it to the release's routed database under
``[frozen]``: base layers, ports, pins, pin order, outline, the clock tree
with each new sink listed with its reason, and the wiring layers that it
may not change. A layer-by-layer comparison of the two GDS files shows
that nothing outside the allowed layers moved. Every spare and tie net is
dont-touch, so a repair in the same database leaves the unused spares
alone. The spares are not on a scan chain, and a flop taken by a fix is
not either, so scan neither loads nor observes it.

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
- Global routing of the top leaves the channel between the SRAM rows
  crowded: 8% of the die asks for more than detailed routing can fill, up
  to 137% near (869.4, 1,683.6) um, with no gcell edge short of free
  tracks. Detailed routing ends without a violation, and DRC is clean at
  both levels.
- Test patterns. Only the shift through the chains was simulated.
- Every one of the 30 mutants drawn in the top is caught, and 17 of the 20
  in its control logic. The three survivors are ``u_ahb_core.accept`` stuck
  at 1, ``u_ahb_core.u_hresetn_sync.q`` stuck at 1, and the test enable of
  one partition merge gate stuck at 0, which only matters in the ``scan``
  mode. In the partition 29 of 30 are caught and all 20 in control logic.
  Its survivor holds a merge gate's enable at 1, which loads the gated
  registers in every cycle and changes only the power.
- The flat skew at ss is 0.688 ns against 0.7 ns, so 0.012 ns is left.
- The AHB slave's view of a core reset that falls just before an ``hclk``
  edge cannot be shown by a simulation without delays. The project's
  directed bench places the split outcome at the edge by a deposit in the
  RTL, and only there, since the netlists carry other names.
- A layout of the top moves by tenths of a nanosecond when any input
  changes. It repeats exactly for the same inputs, so these notes hold for
  the views of commit 2ab26de only.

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
setup of ``make flat-timing`` in every mode and corner (+0.152 ns at ss in
``func``, +0.664 ns in ``scan``, +2.501 ns at ff, +1.969 ns at tt), and
hold of +0.320 ns at ss and +0.108 ns at ff, against +0.305 ns and +0.108
ns in ``make flat-timing``, which times the same parasitics with the
project's mode constraints. The partition's port budgets hold in the
hand-off's session at every corner, with 0.649 ns of late margin at ss
(``obj_data`` of copy 3) and 0.139 ns of early margin at ff (``tap_cells``
of copy 1), as in ``make partition-budgets``.
