Integration notes
=================

These notes describe the hand-off of release 1.2, the last release at
16 lanes. Release 2.0 builds 24 lanes with six SRAM macros on a larger die
(2,003 x 2,187 um at its RTL freeze) and moves the output frame one cycle
later (Interface, "Output frames"). Its hand-off follows its closure, and
these notes are brought to it then. Until that, every figure below is
release 1.2's, and the committed views in ``views/`` are rewritten from the
2.0 layouts by ``make views``.

Pilotfish-STC is delivered as one hard block, ``stc_top``, of 1,694 x
2,035 um (3.45 mm2) in sky130hd. It contains four copies of the hardened
partition ``stc_part`` and four SRAM macros, routes on met1 to met5 and has
one supply, ``VDD``, and one ground, ``VSS``. The module data enter on the
south edge and the output slots leave on the north edge, so the link
receivers sit along the south side of the block and the serializers along
the north side. AHB-Lite comes in on the east edge, and reset and test on
the west edge.

This is release 1.2, version 2 of the design, which adds the register
``TRUNC_COUNT`` (Interface, "Register map") to release 1.1. It is made as
a functional ECO on the routed top of release 1.1, so the outline, the
pins, the power grid, the partitions, the SRAMs and every placed cell of
release 1.1 are where they were. Only about 240 cells were added, in the
gaps of the top's rows, and the 293 nets that they touch were routed
again (sign-off counts 814 rerouted nets, with the neighbours that the
router moved). The figures
below are those of release 1.1 where the ECO left them unchanged, and the
release 1.2 run's (``runs/release-1.2.rst``) where it did. The partition
and its views' pins are those of release 1.0.

What the chip receives
----------------------

The chip takes the ``stc_top`` folder of ``make handoff``, which is
written from the ECO top. Against release 1.1, the LEF has the same
outline, pins and obstructions (only the antenna ratios of one pin's met4
wire changed, since its net was routed again), the GDS differs only around
the new cells and the rerouted nets,
and the Liberty views, the SDC files, the netlists and the SPEF are those
of the ECO top. Firmware reads version 2 in ``ID`` (0x5354_0210). A chip
that keeps release 1.1 takes the views of commit bec696f.

The ECO is applied by the build and needs nothing from the integrator.
``make eco1-gds`` builds release 1.1's routed top from the committed
sources, applies the patches of ``eco/eco1`` to a copy of the sources,
synthesises that copy, and runs the ECO's two stages on the routed
database (design plan, "Functional ECO"). ``make signoff`` does all of
it and signs off the partition, release 1.1's top and the ECO top.

Hand-off views
--------------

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
   * - ``stc_top.lef``
     - Abstract with every pin shape, the strap ends of ``VDD`` and ``VSS``
       as pins, and obstructions over the whole block on every layer, so
       that no chip wire crosses it
   * - ``stc_top_CORNER.lib``
     - Timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a session of its own from the extracted block
   * - ``stc_top.v``, ``stc_top_power.v``
     - Routed netlist without and with supply pins. Filler and tap cells
       are left out of both
   * - ``stc_top_CORNER.spef``
     - Parasitics of the top's own nets at each corner, extracted as
       sign-off extracts them: from the DEF with the kit's max, nom and min
       rules and the cut resistances of the kit's technology LEF. They
       equal sign-off's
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
reference pin, the register whose clock arrival lies nearest the mean of
its clock. That register differs between corners, so there is one file for
each mode and corner. At ss it is
``u_compaction.early_object[1][0][0]$_DFF_P_/CLK`` for ``core_clk`` and
``u_ahb_slave.wdata[24]$_DFFE_PP_/CLK`` for ``hclk``, and at ff
``u_regs.range_first[186]$_DFF_PP1_/CLK`` and
``u_ahb_slave.write$_DFFE_PP_/CLK``. The registers are
chosen on the top with the partitions as timing views, as in the top's
sign-off.

The Liberty views are written from constraints without driving cells and
without the on-chip variation, so that the chip applies its own to the
block's arcs. The SRAM arcs inside them keep their 10% derate. Each output
offers the 10 fF that it was closed with as its maximum capacitance. The
arcs count from the block's clock pins and include the clock insertion
described below. The views cannot hold the bounded crossings between
``hclk`` and ``core_clk``, so they show setup and hold arcs of ``hresetn``
against ``core_clk`` and of ``scan_en`` and ``test_mode`` against
``hclk``. The two clocks are asynchronous, and the chip's constraints must
say so, which leaves these arcs untimed.

The small views (LEF, Liberty, SDC and the pin plan) are also kept in the
repository under ``views/``, and ``make views`` copies them there. The
sign-off of each level compares the committed copies with a fresh
hand-off.

Outline and pins
----------------

All signal pins are on met2 (south and north) or met3 (east and west).
The positions are the pin centres along the edge, from the block's
lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 22 20

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Pitch and layer
   * - South
     - ``mod0_cells`` to ``mod3_cells``, in module order from the west
     - 448
     - 21.85 to 395.37, then every 425.5
     - 3.22 or 3.68 um, met2
   * - South
     - ``core_clk``
     - 1
     - 847.09
     - met2
   * - North
     - ``slot_data``, ``slot_first``, ``slot_trunc``, ``fast_cmd``
     - 100
     - 550.85 to 1,142.87
     - 5.98 um, met2
   * - East
     - ``haddr``, ``hrdata``, ``hclk``, ``hready``, ``hreadyout``,
       ``hresetn``, ``hresp``, ``hsel``, ``hsize``, ``htrans``,
       ``hwdata``, ``hwrite``
     - 92
     - 823.14 to 1,008.78
     - 2.04 um, met3
   * - West
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 25
     - 834.70 to 997.90
     - 6.80 um, met3

Each module's 112 input pins lie directly below the ``cell_in`` pins of
the partition that serves it, so each receiver should abut the south edge
below its group. The exact order of the bits along the edges is in
``stc_top.lef``.

The partition is 385.94 x 764.32 um. Its four copies ``g_part[0].u_part``
to ``g_part[3].u_part`` stand at x = 15.64, 441.14, 866.64 and
1,292.14 um, all at y = 21.76 um and in orientation R0. The pin plan
``stc_part_pins.tsv`` gives every one of its 361 signal pins with its
side, layer and centre in the partition's own frame, and the top net that
meets it in each copy. ``scripts/pin_plan.py`` writes it from the routed
partition and the routed top. The ``cell_in`` pins lie on the south edge
at y = 0.40 um, from x = 6.21 to 379.73 um. The other 249 pins lie on the
north edge at y = 763.92 um, from west to east in these groups.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Pins
     - From x (um)
     - To x (um)
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``module_id``
     - 5.29
     - 14.49
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 15.87
     - 70.15
   * - ``beat``, ``tap_sel``, ``density``
     - 71.53
     - 97.29
   * - ``cfg_rdata``
     - 98.67
     - 145.13
   * - ``tap_cells``, with ``core_clk`` among them at 192.97
     - 146.97
     - 232.99
   * - ``obj_data``
     - 234.83
     - 377.43
   * - ``scan_out``
     - 379.27
     - 380.65

``make pin-plan-check`` holds the committed plan to the partition's LEF
(every pin, its layer, side and centre within 0.01 um) and to the routed
top, where each copy's pin must lie where the plan puts it after the copy's
placement and orientation, under a wire of the named top net. ``make
pin-plan-fault`` moves one pin of a copy of the LEF by 2 um and expects
the check to fail.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Frequency
     - Pin
     - What the chip provides
   * - ``core_clk``
     - 80 MHz
     - South edge, middle
     - Twice the crossing clock, with a duty cycle between 40% and 60%,
       because the SRAMs deliver read data after the falling edge
   * - ``hclk``
     - 50 MHz
     - East edge
     - The AHB fabric clock, asynchronous to ``core_clk``

Both clocks shift at 25 MHz in the ``scan`` mode. The flat timing of the
assembled core measures these late arrivals after the clock pins, the same
in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 15 15

   * - Corner
     - Partition flops (ns)
     - Top registers (ns)
     - SRAM clock pins (ns)
     - Skew (ns)
     - ``hclk`` (ns)
   * - ss_100C_1v60
     - 3.12 to 3.27
     - 3.29 to 3.52
     - 3.33 to 3.48
     - 0.400
     - 1.11 to 1.18
   * - ff_n40C_1v95
     - 1.15 to 1.22
     - 1.21 to 1.29
     - 1.21 to 1.27
     - 0.139
     - 0.43 to 0.44

The specification's limits are 6.0 ns of insertion and 0.7 ns of skew. The
port budgets count from the reference registers named above, whose
arrival midway between early and late is 3.25 ns at ss and 1.19 ns at ff
for ``core_clk``, and 1.07 ns at ss and 0.41 ns at ff for ``hclk``. The
receivers and serializers must be clocked with the same insertion, so that
a launch or capture edge at the chip side lines up with these figures. For
example, a receiver clocked 1.0 ns later than the block's reference
register at ss leaves its data path 4.0 ns of the 5.0 ns input budget, and
one clocked 1.0 ns earlier needs 1.0 ns of delay on its data to meet the
0 ns hold budget.
The Liberty views carry the insertion on each clock pin as its minimum and
maximum clock tree path, which a chip-level tree builder can balance
against.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - Assertion and release
   * - ``core_rst_n``
     - 80 ns
     - Asynchronous. It is released through a two-flop synchroniser
       inside the block, so its release needs no timing
   * - ``hresetn``
     - 80 ns
     - Asserted by the AHB fabric and released on an ``hclk`` edge,
       within the AHB input budget, because the slave uses it directly

The two may be asserted alone or together, in any order. Both clocks must
run during either reset, because each reset is seen by the other domain
through its clock. After ``core_rst_n`` the block clears its pileup table
and running sums in 256 cycles and then sets ``STATUS.CLEAR_DONE``. AHB
transfers end with ERROR while the core domain is in reset, and module
data and fast commands are ignored until the first BCR. The Interface
section "Resets" gives the cycle-level detail.

Fast command
------------

``fast_cmd`` is sampled on every ``core_clk`` edge. Code 1 is the
bunch-counter reset (BCR). The chip must send each BCR eight cycles before
beat 0 of bunch 0 reaches the module inputs, as the Interface section
"Fast command and the beat phase" defines. The first BCR after a core
reset sets the beat phase, and nothing is sent on the slots before it. A
later BCR that moves the phase blanks the slots for 14 cycles, and in
normal running each BCR is expected to fall in phase.

Port budgets
------------

The budgets are the specification's and are the same in both modes. Input
budgets are the latest arrival after the reference register's clock
arrival, and output budgets the time that the chip needs after the pin.
The earliest arrival and the hold requirement are 0 ns on every port. The
block was closed with a ``sky130_fd_sc_hd__buf_4`` driving every input (a
``clkbuf_4`` on each clock), 10 fF on every output and a limit of 0.75 ns
on every transition.

.. list-table::
   :header-rows: 1
   :widths: 46 14 13 13 14

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Setup uncertainty (ns)
   * - ``mod0_cells`` to ``mod3_cells``
     - core_clk
     - 5.0
     -
     - 0.4
   * - ``fast_cmd``
     - core_clk
     - 6.5
     -
     - 0.4
   * - ``slot_data``, ``slot_first``, ``slot_trunc``
     - core_clk
     -
     - 6.0
     - 0.4
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - hclk
     - 9.0
     -
     - 0.6
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - hclk
     -
     - 10.0
     - 0.6
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[9]``,
       ``scan_out[0]`` to ``scan_out[9]``
     - core_clk
     - 4.0
     - 4.0
     - 0.4
   * - ``scan_in[10]``, ``scan_out[10]``
     - hclk
     - 4.0
     - 4.0
     - 0.6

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

``core_rst_n`` has no budget. Its paths are bounded at 10 ns and have no
hold check, since it is released through synchronisers.

The partition's own budgets, against which it is signed off alone, are in
the design plan, section "Port budgets", and resolved in
``stc_part_MODE_CORNER.sdc``, whose reference pin is
``sums.moment_y[32]$_DFF_P_/CLK`` at ss and
``subtract.energies[232]$_DFF_P_/CLK`` at ff. They matter only to a top that
is implemented again. Several of their minimum budgets are negative
(``cell_in`` -0.2 ns, ``scan_in`` and ``obj_data`` -0.15 ns, ``density``
and ``tap_cells`` -0.05 ns), and the partition's hold is closed against
them. ``make partition-budgets`` requires 0.50 ns of late and 0.10 ns of
early margin at every pin of every copy. In the release layout the
smallest are 0.838 ns late (``scan_in`` of copy 3 at ss) and 0.145 ns
early (``tap_cells`` of copy 1 at ff).

Power
-----

The top's grid has met1 rails, met4 straps (vertical, 1.6 um wide, every
54.28 um) and met5 straps (horizontal, 3.2 um wide, every 27.2 um). Every
met4 strap ends on the south and north edges and every met5 strap on the
west and east edges, and the chip ring must connect to these ends, which
the LEF gives as the shapes of ``VDD`` and ``VSS``. The partitions have
their own met4 straps (1.6 um every 27.6 um), which the top's met5 straps
join, and the SRAMs' met4 rings are joined the same way.

The specification allows 3% of static drop per rail, with 6 mW assumed for
each SRAM. A cell in a partition sees the drops of both levels in series,
so the 3% is shared as 2% (36 mV) for the top, analysed from the strap
ends to the partition and SRAM pins, and 1% (18 mV) for the partition,
analysed from its own straps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Static drop
     - Limit
     - Basis
   * - Top grid
     - 0.154%
     - 2%
     - Estimate, with 6 mW assumed per SRAM
   * - Partition
     - 0.0067%
     - 1%
     - 17.77 mW from the workload run of the partition's own testbench

The 6 mW per SRAM is the specification's assumption, not a figure of the
macro. On the workload at tt the block draws 121.36 mW, of which the
SRAMs and the partitions together take 107.38 mW.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Part
     - Power (mW)
     - Basis
   * - Four partitions
     - 71.06
     - 17.77 mW each, from the workload run of the partition's own
       testbench
   * - Four SRAMs
     - 36.31
     - 3.08 mW each from the typical view and the assumed 6 mW each
       added to it, an estimate
   * - Top's own cells
     - 13.99
     - The top testbench's workload
   * - Block
     - 121.36
     -

The chip's own grid analysis should take the SRAM power from its own
figures. The drop of the chip ring up to the strap ends comes on top of
the block's.

Scan
----

The block has 11 scan chains, with ``scan_in`` and ``scan_out`` on the
west edge. Chains 0 to 7 run through the partitions, chains 8 and 9
through the top ``core_clk`` registers and chain 10 through the ``hclk``
registers. The longest are the two top chains, with 1,983 and 1,998
flops: the ECO's 16 new registers are in chain 9. For shift, the tester sets ``test_mode`` and ``scan_en`` to 1
and clocks both clock pins at 25 MHz. ``test_mode`` bypasses the reset
synchronisers, letting ``core_rst_n`` act directly, and it holds the clock
gates open. In the functional mode both pins are 0. The SRAM macros are
not on the chains.

Left to the chip
----------------

The block is delivered without metal fill. Its flow places filler cells
only and runs no density rule, so the chip team must fill the block's
area with the rest of the chip and check the density rules on the whole.
The hand-off parasitics contain no fill, so timing after fill should be
checked at the chip level. The block has no pads, I/O cells or power
switches, and its one supply is fed only through the strap ends described
under "Power".

Estimates
---------

The SRAM macros have a typical Liberty view only. Every timing figure on a
macro path is therefore an estimate that carries a 10% derate, also in the
block's own ss and ff views, which read the typical SRAM view at every
corner. The macro power is the assumed 6 mW each in the IR analysis, and
the typical view's figure with the same 6 mW added in the power estimate,
so the top's IR drop and the block's power are estimates too. The block
size, the pin positions, the clock arrivals, the partition's IR drop and
the chain lengths are measured on the routed layout.

Flat timing with the hand-off views
-----------------------------------

The hand-off holds the flat timing of the assembled core from the release
run in ``flat_timing``, with the worst paths (``setup.rpt``,
``hold.rpt``), the paths across the partition boundary
(``boundary_setup.rpt``, ``boundary_hold.rpt``) and the clock arrivals of
each mode and corner, the insertion and skew summary in
``clock_insertion.txt`` and the partition budget check in
``partition_budgets.txt``. That run timed the sign-off's own parasitics.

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
way on the hand-off files, in both modes at ss and ff, with the file of
each mode and corner, and writes its reports to
``build/checks/handoff_timing``. On the hand-off of the release 1.2 run it
gave the worst slacks of ``make flat-timing`` in every mode and corner:
setup +0.145 ns and hold +0.504 ns at ss, setup +2.368 ns and hold
+0.124 ns at ff.

The hand-off parasitics equal sign-off's (``make handoff-parasitics``
compares their totals within 1%). The written constraints refer each port
budget to a register chosen on the top, while the flat session takes the
mean clock arrival over every register of the assembled core, the
partitions' included, so the paths of the top's ports can move by some
tenths of a nanosecond between the two. The partition's port budgets hold
in all four copies in the hand-off's session too, with 0.686 ns late and
0.145 ns early margin, against 0.838 ns and 0.145 ns on sign-off's files.
