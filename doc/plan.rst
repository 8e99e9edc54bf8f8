Design plan
===========

Pilotfish-STC is the trigger datapath of one concentrator chip. In each
25 ns bunch crossing it takes the trigger-cell energies of four sensor
modules, subtracts the pileup expected for the crossing's bunch class,
builds super-trigger-cell objects with centroids and sends the first eight
nonempty ones to six output links. The core runs on ``core_clk`` at 80 MHz,
two cycles per crossing, and is configured over AHB-Lite on ``hclk`` at
50 MHz. The top level ``stc_top`` holds four copies of the hardened
partition ``stc_part``, one per module, six SRAM macros for the pileup
table and the top's own logic.

This is the plan of release 2.0, which builds 24 lanes with version 2 of
the design (the one with ``TRUNC_COUNT``). Ports, cycle timing, the object
format and the registers are specified in the Interface document, which
this plan cites by section. A figure measured on a layout is that of the
layout of the RTL freeze (commit e3cdf05) unless the text names the first
2.0 layout, whose figures are kept where they explain a decision. A figure
that no layout measures is a planning estimate (see "Measured and
estimated figures"). Release 2.3 builds version 3 (Interface, "Register
map") on the same floorplan, pins, budgets and spare-cell rules, and lowers
the core's power; "Power" gives its figures, which come from the release
run of 2.3.

Lanes
-----

``LANES`` is the number of trigger cells that a module sends per cycle,
and it sets the size of almost everything else. Cells lie 8 to a row and
super-cells are 2 x 2, so ``LANES`` must be a multiple of 8. Six 256 x 32
macros hold 192 cells x 16 classes x 16 bits, the table of 24 lanes, so 24
is the largest legal value and 16 the only other one.

Release 2.0 builds 24, the planned value. Releases 1.0 to 1.2 built 16,
because their plan took the legal value whose partition came nearest the
specification's estimate of 16,000 cells. Their first synthesis gave
23,376 cells at 24 lanes and 16,373 at 16, and timing did not decide the
choice (run record "Lane count from the first synthesis"). Most of the
excess at 24 is adder speed-up for the 12.5 ns clock. 16 stays legal.
Both levels still elaborate at 16, with four macros, and the reference
model runs at it (``make lint-lanes``).

The synthesis of the RTL freeze (12.5 ns at the slow corner, registers
kept, no scan) measured the following, against the specification's
estimates and the locked limits. The limits plan 32,000 cells for the
partition and 28,000 for the top, and a synthesis may come to at most 1.5
times that.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 16 16 16

   * - Level
     - Cells
     - Registers
     - Estimate
     - Planned in the limits
     - Synthesis limit
   * - ``stc_part``
     - 23,535
     - 3,395
     - 16,000
     - 32,000
     - 48,000
   * - ``stc_top``, own cells
     - 20,890
     - 5,431
     - 14,000
     - 28,000
     - 42,000

The partition lies 47% over its estimate and the top 49% over its own,
both well inside the limits. The top's netlist holds 20,900 instances with
the four partitions and the six macros (20,930 at the freeze, before the
third scan chain), and the partition's cells take 205,970 um2. The first 2.0 synthesis, before the arrival register of the
compaction, gave 23,588 and 20,475 cells. The arrival register and the
counts stored with it make up most of the top's 746 added registers
(4,685 before). Placement and repair add more. In the closure layout the
routed partition holds 29,887 cells and the routed top 35,231 of its own,
without tap and filler cells, so the core holds 154,779 placed cells
against the specification's estimate of about 78,000. Of the top's
35,231, ``make top-census`` counts 18,341 synthesised cells, 9,478
repeaters and 3,693 cells of logic rebuilt by timing repair, 421 hold and
1,042 load buffers, 866 port buffers, 879 clock tree cells, 175 antenna
buffers and 242 antenna diodes, and 94 ties and others.

Data path
---------

A partition serves one module and processes the input of each cycle. A
module's 48 cells form a grid 8 cells wide and 6 rows high. Beat 0 of a
crossing carries cell rows 0 to 2 and beat 1 rows 3 to 5, 168 bits a beat.
The 12 super-cells form a grid of 4 columns by 3 rows, and super-cells 4 to
7 take their south cells from beat 0 and their north cells from beat 1.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Stage
     - Work
     - Registers
   * - Input
     - Registers the beat as it arrives, and nothing else
     - 1, by the south edge
   * - Decompress and subtract
     - Expands each of the 24 codes to 19 bits and subtracts its weighted
       density, clamped at zero. The four products of density and weight
       are formed once per crossing, before beat 0 arrives
     - 1
   * - Super-cell sums
     - Holds beat 0 for a cycle. With beat 1 it forms the energy and the x
       and y moments of the 12 super-cells, their cold flags and the
       merge shapes of positions 0 to 5
     - 1
   * - Cold merge
     - Adds each pair's neighbour in, six positions per cycle, and finds
       the whole-cell part of each centroid. Positions 6 to 11 follow a
       cycle later, with shapes from the registered cold flags
     - 1
   * - Divider
     - The half-cell bit in the first stage. The quarter and eighth bits,
       the energy code and the footprint code in the second. Six objects
       per cycle, positions 0 to 5 one cycle ahead of 6 to 11
     - 2, the second is the output register by the north edge

Beside the pipeline, the tap register copies the lane half that
``tap_sel`` names from the input register to ``tap_cells`` (84 bits), and
the configuration registers hold the weights, the cold threshold and the
three ``WSEL`` words.

The top does the work that needs all four modules or the memories.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Place
     - Work
   * - Bunch counter and class map
     - South band
     - Counts crossings from the BCR, wraps at ``ORBIT`` and maps the
       next crossing to one of 16 classes
   * - Tap select
     - South band, centre
     - Picks the 84 tap bits of the module that the class pointer names,
       out of 4 x 84. The partitions have already picked the lane half
   * - Median update
     - Channel between the macro rows, one slice beside each macro
     - Reads the group's 12 estimates on port 1, two per macro, steps
       each towards its cell energy and writes them back on port 0. Six
       slices of two cells
   * - Running sums and density
     - South band, centre
     - Keeps 64 sums of 24 bits (4 modules by 16 classes), which take the
       sum of the six slices' differences. The density of each module is
       the sum of the next crossing's class divided by 48, that is a
       shift by four bits and a division by three over two cycles,
       clamped at 65535
   * - Compaction
     - South band, the arrival register by the object pins and the slot
       registers at their middle
     - Registers every object as it arrives, with its nonempty counts. A
       cycle later keeps the first eight nonempty objects of 48, four
       slots per cycle, and sets the truncation flag
   * - Output and fast-command registers
     - North band
     - Drive the slots four at a time and sample ``fast_cmd``
   * - Register block
     - South band
     - Configuration and status in the core domain, ``TRUNC_COUNT``
       included
   * - AHB-Lite slave
     - South band, east end
     - ``hclk`` domain, reaches the register block through a four-phase
       handshake

Memories
~~~~~~~~

The pileup table lives in six ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros, laid out as in the Interface section "Pileup table layout". Word
{class, pointer, beat} of memory *j* holds lanes 12h + 2j and 12h + 2j + 1
of beat *b* of module *m*, where the pointer is {m, h}. A group is the 12
lanes of one lane half of one beat, so it spreads over all six macros, two
cells in each, and for an update the six macros read and write the same
address. Together they update 12 cells per cycle.

For a beat at the module pins in cycle *t*, the update runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - *t*
     - Beat *b* is at the module pins, and the partitions take
       ``tap_sel``, the pointer's lane half, with it. The read address
       {class, pointer, b} is formed
   * - *t* + 1
     - Read address register. Every macro takes it on port 1 at the edge
       that ends the cycle
   * - *t* + 2
     - Read data leave the macros after the falling edge. The partitions'
       ``tap_cells`` hold the beat's lane half
   * - *t* + 3
     - The 192 read-data registers and the tap register hold the group.
       Each slice steps its two estimates
   * - *t* + 4
     - Write data, write address and the two-cell differences are
       registered. Every macro takes the write on port 0 at the edge that
       ends the cycle. The six differences are summed, and the running sum
       of the group's module and class is selected
   * - *t* + 5
     - The running sum adds the group's difference and is written back at
       the edge that ends the cycle

A macro thus reads the group of cycle *t* at edge *t* + 2 and writes it at
edge *t* + 5. At edge *t* + 5 it also reads the group of cycle *t* + 3,
which belongs to the other beat, so the read and the write of one edge
always address different words. A word is read again only after eight
crossings of its class, at least 16 cycles later, so the update needs no
bypass. A BCR that moves the phase could break the alternation of beats,
which is why it suppresses the updates in flight (Interface, "Fast command
and the beat phase"). Both beats of a crossing hit the same running sum in
consecutive cycles, and the second takes the first's result directly (see
"Running-sum loop").

The macros give read data after the falling edge of the clock. We register
``dout1`` in the same cycle with flops placed along the macro's ``dout1``
edge, 6 x 32 = 192 of them, and the update arithmetic gets the whole of the
following cycle. The hardware clear writes one word of all six macros
per cycle, 256 cycles in all.

Latency
~~~~~~~

We count from the cycle in which the last beat of a crossing is at the
module pins. With beat 0 in cycle *T* (Interface numbering) that is cycle
*T* + 1.

.. list-table::
   :header-rows: 1
   :widths: 10 14 52 24

   * - Cycle
     - Interface
     - Stage
     - Level and place
   * - 0
     - *T* + 1
     - Last beat at the module pins
     - Top, south pins
   * - 1
     - *T* + 2
     - Input register
     - Partition, south edge
   * - 2
     - *T* + 3
     - Decompress and subtract
     - Partition
   * - 3
     - *T* + 4
     - Super-cell sums, shapes of positions 0 to 5
     - Partition
   * - 4
     - *T* + 5
     - Cold merge, positions 0 to 5
     - Partition
   * - 5
     - *T* + 6
     - Divider, first stage, positions 0 to 5
     - Partition
   * - 6
     - *T* + 7
     - Divider output register, positions 0 to 5
     - Partition, north edge
   * - 7
     - *T* + 8
     - Positions 6 to 11 at the partition output. The top's arrival
       register holds positions 0 to 5 of every module with their nonempty
       counts, from which their ranks are formed
     - Partition, north edge, and top, south band
   * - 8
     - *T* + 9
     - Arrival register holds positions 6 to 11 with their counts. The
       early register holds positions 0 to 5 with their ranks, and slots
       0 to 3 are selected
     - Top, south band
   * - 9
     - *T* + 10
     - Compaction register, slots 0 to 3. Slots 4 to 7 are selected
     - Top, south band
   * - 10
     - *T* + 11
     - Output register, slots 0 to 3. Compaction register, slots 4 to 7
     - Top, north band
   * - 11
     - *T* + 12
     - Output register, slots 4 to 7
     - Top, north band

The last object reaches the pins in cycle 11, the specification's limit.
At 16 lanes it came in cycle 10, and the plan kept the spare cycle for a
second compaction stage or a third divider stage. At 24 lanes the first
2.0 layout showed that the late objects could not cross from the
partitions' pins through the compaction in one cycle with the port
budgets' margins (see "Compaction" and "Port budgets"), so release 2.0
spends the spare cycle there: the top registers every object as it
arrives, with the counts of nonempty objects formed on the way, and the
compaction runs a cycle later on registered data. The output frame moves
to cycles *T* + 11 and *T* + 12 (Interface, "Output frames"), and the
partition is unchanged. No cycle is left for a third divider stage.

Floorplan
---------

The data flow from the south edge to the north edge. The 672 module inputs
run straight up into the partitions, the top logic sits in a band directly
north of them, and the output slots, the tap energies, the update's
differences and the SRAM addresses cross the macro field. Three macros of
479.78 um stand side by side in each of two rows, so the field is almost as
wide as the row of partitions.

::

   y (um)
   2187 +-------------------------------------------------------------+
        | north band: output and fast-command registers, the write    |
        | wiring of row B                                             |
   2119 |    +------------+     +------------+     +------------+     |
        |    |  SRAM3 MX  | gap |  SRAM4 MX  | gap | SRAM5 R180 |     |
   1722 |    +------------+     +------------+     +------------+     |
        |    channel: dout1 registers and update slices               |
   1660 |    +------------+     +------------+     +------------+     |
        |    |  SRAM0 R0  | gap |  SRAM1 R0  | gap |  SRAM2 MY  |     |
   1262 |    +------------+     +------------+     +------------+     | AHB
        | south band: compaction at the middle of the object pins,    | pins
        | tap select, running sums, density, register block, and the  |
        | AHB slave at the east end                                   |
    941 | +------------+ +------------+ +------------+ +------------+ |
        | |     P0     | |     P1     | |     P2     | |     P3     | |
     22 | +------------+ +------------+ +------------+ +------------+ |
      0 +-------------------------------------------------------------+
           mod0_cells     mod1_cells  core_clk  mod2_cells     mod3_cells

Reset and test pins are on the west edge, facing the south band.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is sized from its synthesised netlist at the
specification's 50% starting utilisation, with a core twice as tall as it
is wide, in whole sites (0.46 um) and rows (2.72 um).

::

   cells        = 205,970 um2 (synthesis of the freeze)
   core area    = 205,970 / 0.50                  = 411,940 um2
   1:2 shape    = w x 2w                          ->  w = 453.8 um
   width        = 987 sites, rounded up           = 454.02 um
   height       = 2 x 454.02 = 908.04, 334 rows   = 908.48 um
   utilisation  = 205,970 / (454.02 x 908.48)     = 49.9%
   block        = core + 10 sites, 2 rows each side = 463.22 x 919.36 um

The floorplan prints ``Outline: cells 205970 um2, core 454.02 x 908.48 um
(987 sites, 334 rows), die 463.22 x 919.36 um, utilisation 49.9%``. The
margin is whole sites and rows, so the top can place the partition on its
own rows. Scan is left out of the sizing. After the floorplan the layout
swaps each of the 3,395 registers for its scan twin, which is 6.26 um2
larger at every drive strength and adds about 21,250 um2. That swap, the
tap cells, the clock tree and the repairs bring the routed partition to
29,887 cells and 275,239 um2 of cell area, 66.7% of its core with the tap
cells.

Until the RTL freeze of release 2.0 the outline followed each synthesis,
so a few hundred um2 more of cells could add a site or a row and move the
top's die with it. At the freeze the sites and rows were fixed at 987 by
334, and the floorplan stops if the synthesised cells would fill more than
51% of that core. The partition's die-area goal in the locked limits is
the area of the block as the flow builds it, rounded up (425,866 um2). At
the RTL freeze of the 16-lane design the goal was rounded down to whole
square microns, 0.42 um2 under the block, and the core had to give up a
row to meet it.

Die
~~~

The row of partitions sets the width. The specification allows channels
of at most 40 um, and the widest on the site grid is 39.56 um (86 sites).

::

   row of partitions = 4 x 463.22 + 3 x 39.56  = 1,971.56 um
   side margins      = 2 x 15.64 (34 sites)    =    31.28 um
   die width         = 2,002.84, rounded up    =  2,003    um
   macro field       = 3 x 479.78 + 2 x 150    =  1,739.34 um
   free beside it    = (1,971.56 - 1,739.34) / 2 = 116.11 um each side

The side margins take the east and west pins and the strap ends. On the
site grid the columns stand at x = 131.56, 761.76 and 1,391.50 um, which
leaves 115.92 um of core on either side of the field and gaps of 150.42
and 149.96 um between the columns.

The height is the stack from the south edge. Each SRAM row goes to the
first placement row at or above its target that puts its write edge 0.5
to 1.5 um into a global-routing cell, which is 6.9 um (15 met2 tracks)
high. The write edge is the south edge of row A and the north edge of row
B. The die script computes these moves itself, so the die carries no
unused reserve. Every macro keeps at least 60 um to the next macro or the
core edge.

.. list-table::
   :header-rows: 1
   :widths: 52 14 14 14

   * - Band, south to north
     - Height (um)
     - Top edge (um)
     - Release 2.0 (um)
   * - South margin, 2 rows
     - 5.44
     - 5.44
     - 5.44
   * - Module input buffers, 6 rows
     - 16.32
     - 21.76
     - 16.32
   * - Partitions
     - 919.36
     - 941.12
     - 919.36
   * - South band, 240 um, 60 um below row A and 7.36 um of alignment
     - 307.36
     - 1,248.48
     - 320.96
   * - SRAM row A
     - 397.50
     - 1,645.98
     - 397.50
   * - Channel between the rows, 70 um and 5.78 um of alignment
     - 75.78
     - 1,721.76
     - 62.18
   * - SRAM row B
     - 397.50
     - 2,119.26
     - 397.50
   * - North band, 60 um and rounding to whole rows
     - 62.18
     - 2,181.44
     - 62.18
   * - North margin, 2 rows and rounding to whole microns
     - 5.56
     - 2,187.00
     - 5.56

Release 2.1 moved row A down by 13.6 um, two of its grid steps, and gave
the height to the channel between the rows: in the first 2.1 layouts that
channel held most of the global route's overflow, and the stage's repairs
ended with up to 82 gcell edges short of free tracks there (run record of
release 2.1, "Release 2.1 layouts"). The south band keeps 307 um.

The floorplan prints ``Die: partitions 463.22 x 919.36 um, 6 SRAMs 479.78 x
397.50 um, core 1971.56 x 2176.00 um, die 2003 x 2187 um``. The die is
4,380,561 um2, of which the six SRAMs take 1.14 mm2 and the four partitions
1.70 mm2.

Row A's target is 941.12 + 240 + 60 = 1,241.12 um. The first placement row
at or above it that puts the write edge 0.5 to 1.5 um into its routing
cell is 1,248.48 um, so row A stands there. Row B's target is 1,645.98 +
70 = 1,715.98 um, and the first such row above it, 1,721.76 um, puts its
north edge 0.96 um into its cell. In release 2.0 the south band was 260 um
and the channel 60 um, and row A stood at 1,262.08 um. The rule was changed after the first 2.0 layout, whose script
weighed the distance from the target at only 0.01 per micron against the
pin offset. It took 1,275.68 um for row A (0.82 um into the cell) in place
of 1,262.08 um (0.62 um), and so spent 13.6 um of die height on 0.2 um of
pin offset. The first 2.0 die was 2,001 x 2,201 um, and the die of the
freeze is 14 um lower, with a partition 0.46 um wider.

Placement and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script finds the instances by query and places them at
these lower-left corners.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Instances
     - x (um)
     - y (um)
     - Orientation
   * - P0 to P3 (modules 0 to 3)
     - 15.64, 518.42, 1,021.20, 1,523.98
     - 21.76
     - R0
   * - Memories 0, 1 and 2, row A
     - 131.56, 761.76, 1,391.50
     - 1,262.08
     - R0, R0, MY
   * - Memories 3, 4 and 5, row B
     - 131.56, 761.76, 1,391.50
     - 1,721.76
     - MX, MX, R180

The macro has its read data ``dout1`` and the port 1 clock on its north
edge. Its write data, write mask and port 0 clock lie on the western part
of its south edge, and the rest of the write port on its west edge, while
the read address lies on its east edge and the east end of its south edge.
Row A stands as drawn in the macro view and row B is mirrored about the
horizontal axis, so every ``dout1`` faces the channel between the rows.
The east column is also mirrored about the vertical axis.

With three columns that gives the following. The write ports of the west
and east columns face the free core beside the field, and the write port of
the middle column faces the west gap. The read addresses of the west column
face the west gap, and those of the middle and east columns both face the
east gap. Each macro's two clock pins lie on opposite edges. Port 1's
face the channel, and port 0's face the south band for row A and the north
band for row B. No macro stands against the core edge, since its pins lie
on all four sides.

The read-data registers are placed straight across from their ``dout1``
pins and held there during global placement, because they have half a
cycle. In the layout of the freeze all 192 lie within about 14 um of
their ``dout1`` edge. Each update slice belongs beside them in the
channel, with its write-data and difference registers (see "Update
slice").

All four partitions are placed R0 with the clock pin at the middle of
their north edge. Their output pins are grouped towards the east end of
that edge, so the four placed contexts differ in the distance and in the
side from which the top's logic meets them.

Buses and where they run
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Bus
     - Bits
     - Route
   * - Module inputs
     - 4 x 168
     - Straight up from the south pins through an input buffer in the six
       rows below each partition to its ``cell_in`` pins. They never enter
       the south band
   * - Objects
     - 4 x 144
     - From the east half of each partition's north edge into the south
       band, to the arrival register, whose part for each module lies
       near or east of that module's pins, and from there to the
       compaction's network and its slot registers at the middle of the
       object pins
   * - Output slots and ``fast_cmd``
     - 100
     - From the slot registers north through both column gaps, then along
       the north band to the output registers and pins above the middle
       column
   * - Tap cells
     - 4 x 84, then 84
     - From the partitions' north edges to the tap select in the south
       band, then 14 bits to each update slice in the channel, by the gaps
       and the free core beside the field
   * - Read data
     - 6 x 32
     - From each ``dout1`` edge to its registers, a few microns across the
       channel
   * - Write data, mask and address
     - 6 x 32 and control
     - From each slice round its macro to the write port: by the free core
       beside the field for the outer columns, by the west gap for the
       middle one, into the south band for row A and the north band for
       row B
   * - Read address
     - 8 and an enable
     - From the south band through the gaps to all six macros
   * - Differences
     - 6 x 10
     - From the slices to the running sums in the south band
   * - Density, configuration, read-back
     - 4 x 16, 36 and 4 x 1, 4 x 32
     - Along the south band between its units and the partitions' north
       edges

Channels and gaps
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 18 24 34

   * - Channel
     - Size (um)
     - Tracks along it
     - Use
   * - Between partitions, three
     - 39.56 x 919
     - 86 met2, 43 met4
     - Clock input in the P1 to P2 channel. The channels are equal so
       that the four contexts match
   * - South band
     - 321 x 1,972
     - 944 met1, 472 met3, 94 met5
     - About 770 nets at the centre cut (see "South band height")
   * - West gap between the SRAM columns
     - 150 x 857
     - 326 met2, 163 met4
     - Output slots, read addresses of the west column, write port of
       the middle column, tap energies and differences
   * - East gap between the SRAM columns
     - 150 x 857
     - 326 met2, 163 met4
     - Output slots, read addresses of the middle and east columns, tap
       energies and differences
   * - Beside the SRAM field, two
     - 116 x 857
     - 252 met2, 126 met4 each
     - Write data, mask and address of the two outer macros on each side
   * - Between the SRAM rows
     - 62 x 1,740
     - 182 met1, 91 met3, 18 met5
     - ``dout1`` registers (192) and update slices
   * - North band
     - 62 x 1,972
     - 182 met1, 91 met3, 18 met5
     - Output registers, the 100 north wires, the write wiring of row B

Soft blockages keep cells out of both gaps between the SRAM columns, out
of a 50 um square at each outer corner of row A, where the write wiring
turns into the south band, and out of 8 rows above the partitions, where
their north pins turn east or west. The top's met4 straps repeat every
54.28 um (see "Power").

South band height
~~~~~~~~~~~~~~~~~

Horizontal wires that cross the centre line of the south band run on
met1, met3 and met5 between the partitions' north edge and row A. Over
320.96 um that is 944 met1, 472 met3 and 94 met5 tracks. Cell rows take
most of met1, so we count met3 and met5 in full and a quarter of met1, 802
tracks in all. The nets that must cross, with the compaction at the middle
of the object pins (a planning count):

.. list-table::
   :header-rows: 1
   :widths: 64 16

   * - Group
     - Nets across
   * - Objects of copies 0 and 1 on the way to the compaction, and the
       counts of nonempty objects ahead of each copy
     - about 300
   * - Tap cells and density of the copies on the far side from the tap
       select and the density
     - about 200
   * - Configuration writes and read-back between the register block and
       the far copies (``cfg_rdata`` is 32 bits a copy)
     - about 110
   * - Tap energies to the far update slices and their differences back
       to the running sums
     - about 50
   * - Reset, scan enable and chain links, beat and class fan-out, the far
       read addresses, the clock tree
     - about 110
   * - Total
     - about 770

About 770 nets against 802 tracks leaves 4% spare, where release 1.1 had
about 650 against 809 (20% spare) and global routing still ended 188
tracks over the derated capacity. The first 2.0 layout bore this out. Its
global routing ended 5,599 tracks over the derated capacity, 3,833 of them
in the south band and 3,525 of those between x = 1,000 and 1,800 um, where
the compaction's object registers lie. A later layout held the arrival
registers in one block beside the slot registers, for the timing of the
early ranks, and overflowed by about 19,000 tracks, so the slot registers
are still the only ones of the compaction that are held.

In the layout of the freeze global routing ends 972 tracks over the
derated capacity, and most of the excess has left the south band. Of the
1,265 tracks that the final congestion report counts over the adjusted
capacity, about 1,040 lie in the channel between the SRAM rows, at the
west and east ends of the middle column (x = 759 and 1,221 to 1,242 um),
and about 90 in the south band. Detailed routing ends without a
violation. Either band gains about 25 usable tracks for every 10 um of
height, if closure needs it.

Pins
~~~~

The 168 input pins of each module sit directly below its partition, at
the same offsets as the ``cell_in`` pins of the partition, and each input
wire runs straight up through its input buffer in the 6 rows below the
partition. Macro placement runs the halos of the two outer partitions down
over these rows, and legalisation would push the buffers out of them into
the channels. After global placement the flow therefore removes the
blockages under the partitions, sets each buffer below its pin and takes
out the repeaters and inverter pairs that timing-driven placement put
between the buffers and the partition pins, since the nets are then a few
microns long. In the first 2.0 layout only buffers came out, and one
inverter pair left 900 um away made a ``cell_in`` net 831 um long for
22 um of pin distance. In the layout of the freeze the flow sets 672
buffers below their pins and takes out 45 repeaters and 4 inverter pairs.
Spread evenly over the whole edge, the 672 bits would sit 2.98 um apart
(2,003 / 672), and grouping them under the partitions at 2.30 or 2.76 um
costs little against that. The other edges are lightly loaded.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 28 20

   * - Edge
     - Ports
     - Pins
     - Span
     - Pitch and layer
   * - South
     - ``mod0_cells`` to ``mod3_cells``, in module order from the west
     - 672
     - 4 x 451 um, under the core of each partition
     - 2.30 or 2.76 um (5 or 6 tracks), met2
   * - South
     - ``core_clk``
     - 1
     - x = 1,001.65 um, the met2 track nearest the middle of the P1 to P2
       channel (1,001.42 um)
     - met2
   * - North
     - ``slot_data``, ``slot_first``, ``slot_trunc``, ``fast_cmd``
     - 100
     - 592 um centred on the die (705.41 to 1,297.43 um), above the middle
       column and reaching into both gaps
     - 5.98 um (13 tracks), met2
   * - East
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - 92
     - 186 um, centred 130 um above the partitions (y = 978.18 to 1,163.82 um)
     - 2.04 um (3 tracks), met3
   * - West
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 27
     - 177 um, centred 130 um above the partitions (y = 982.94 to 1,159.74 um)
     - 6.80 um (10 tracks), met3

The partition spreads its 168 ``cell_in`` pins evenly along the south
edge of its core (454.02 um), so they fall on met2 tracks 2.30 or 2.76 um
apart. Its other 325 pins (the Interface section "Partition stc_part"
lists them) are on the north edge with ``core_clk`` at the middle. The
rest are grouped by bus, inputs from the west and outputs to the east,
1.38 um apart (three met2 tracks), and ``obj_data`` takes the eastern
199 um. The pin plan is the same for the four copies, because they share
one layout.

Placement of the top units
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's units are placed by the global placer at a density of 0.40 and
an overflow target of 5%, and two groups of registers are held where their
data are while it runs:

- The 192 read-data registers, straight across from their ``dout1`` pins.
- The compaction's 96 slot registers, in a block centred on the mean of
  the four copies' object pins (x = 1,126 um) and 120 um above the
  partitions. Every object can reach every slot within the cycle, so this
  is where the paths from copy 0 and copy 3 are equal.

The post-placement hook frees both groups for legalisation. After the
clock tree, repair keeps the logic as it is, since the rebuilt cones of
logic of release 1.0 only added cells.

The layout of the freeze leaves the other units where timing-driven
placement drew them, and three of them are not where this plan puts them:

- The compaction's arrival register lies along the band above the
  partitions (most of it at y = 968 to 1,224 um), each module's part near
  or east of that module's object pins. Its early and stored late objects
  spread over the east half of the band, x = 855 to 1,977 um, and partly
  up beside row A, and their ranks and counts reach y = 1,768 um in the
  strip east of the field. The registered objects of copies 0 and 1 cross
  the band to reach them.
- The 64 running sums and the density lie in the free core west of the
  field, x = 16 to 861 um and y = 963 to 2,016 um, over 1 mm from the
  slices whose differences they take and from the far partitions that
  their density feeds, as in release 1.0.
- Each slice keeps its write-data registers at its macro's write port,
  on the outer side of the field for the outer columns, at the south edge
  of row A for slice 1 and in the north band for slice 4, about 400 um
  across the macro from its read-data registers. The difference
  registers are drawn towards the running sums in the west, those of
  slices 1 and 4 into the west gap and those of slice 2 from x = 550 to
  1,800 um. The worst setup path of the flat core ends at a difference
  register of slice 5 (see "Update slice").

All 98 output registers lie in the north band (x = 621 to 1,393 um), where
the first 2.0 layout left 17 of them in the south band or the channel.

Lessons of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These held for the 16-lane floorplans and still hold. The records of
releases 1.0 to 1.2 keep the 16-lane figures.

- Repair follows wire length. In release 1.0 about 8,600 of the top's
  repair cells came from wires between units pulled apart by anchors
  across the die (run record "Repair cells of the release 1.0 top"). The
  first 2.0 top again gains about 9,900 repeaters in placement repair.
- Fences hold a unit at its data but keep every other cell out. Three
  arrangements of fenced units overflowed global routing by 5,000 to
  17,600 tracks (run record "Release 1.1"), so the fence script stays in
  the flow, switched off (``TOP_UNIT_REGIONS``). Holding a few registers
  during global placement works instead.
- Left free, timing-driven placement drew the slot registers into the east
  strip, 1.2 mm from the objects of copy 0. They are held at the middle of
  the object pins.
- A placement density of 0.30 spread the top over the whole free core, and
  0.55 overflowed the compaction's slot network. 0.40 stays.
- Each partition output is closed with a load that the top must not
  exceed, offered as its maximum capacitance. Without that limit the
  loads grew with every round.
- The 384 bunch-range bits took 1.46 mW of clock power in release 1.0,
  although they change only when written. Each range is clocked through a
  gate that its own write opens.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Clock
     - Frequency
     - Pin
     - Domain
   * - ``core_clk``
     - 80 MHz
     - South edge, middle
     - Everything but the AHB slave, all four partitions and the six
       macros
   * - ``hclk``
     - 50 MHz
     - East edge
     - AHB-Lite slave, asynchronous to ``core_clk``

Transfers cross between the two through a four-phase request and
acknowledge, each synchronised by two flops. The address and data are held
stable while the request is up. The data paths of the crossing therefore
need only a bound on their delay of one ``core_clk`` period (12.5 ns), and
no capture check.

The Interface bounds the wait states of a transfer at 15, counting each
synchroniser as losing one edge to metastability. A transfer that follows
another at once may find the old acknowledge still up, and it drops
within four ``core_clk`` cycles. The core domain then answers a table read
within ten cycles (four to see and take the request, six for the SRAM).
Each of these waits is rounded up to whole ``hclk`` periods, and the two
synchronisers and the slave's own steps add five edges:
ceil(4 x 12.5 / 20) + ceil(10 x 12.5 / 20) + 5 = 3 + 7 + 5 = 15. A
transfer that a core reset ends waits up to two cycles more, because the
slave sees the reset through its synchroniser and then gives the first
ERROR cycle.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the middle of the south edge, in the channel between
P1 and P2, and runs north in that channel to a trunk in the south band. One
tree feeds the four partition clock pins (at the middle of each partition's
north edge, y = 941.12 um), the top's 5,345 ``core_clk`` registers and both
clock pins of each of the six macros, 12 in all. Port 1's clock pins lie in
the channel between the rows, while port 0's lie on the south edge of row A
and on the north edge of row B, so the tree reaches the channel and the
north band as well as the south band. Inside each partition a separate tree
runs from its clock pin, and the top tree builder reads that insertion
delay from the partition's timing view and balances the four clock pins
against it. The tree is built to a skew bound of 0.3 ns. In the layout of
the freeze it has 853 buffers on 14 levels for 5,349 sinks, without the
SRAM pins.

Three fixes follow the tree builder, because its own balance missed the
specification's skew in the 24-lane layouts:

- The 12 SRAM clock pins are taken off the clock while the tree is built.
  Afterwards each joins the nearest leaf buffer that drives only
  registers, a different leaf for each pin, so that it arrives with the
  registers around it. In the layout of the freeze these leaves lie 47 to
  158 um from their pins. Left as sinks, the macros' read clocks got
  branches of their own, and four of them arrived about 0.6 ns after the
  top's registers at ss (flat skew 0.87 and 0.91 ns in two layouts).
- The pin's driver hangs on the parent of that leaf, which the tree
  builder sized for its own leaves alone. A parent of drive 1 or 2 is
  given drive 8 of its own family. In the first layout of release 2.4 a
  ``buf_1`` parent drove 154 um of wire to SRAM 5's driver with 1.0 ns
  edges at ss, and the pin and the leaf beside it came 0.9 ns after the
  earliest registers.
- The tree builder balances each partition clock pin as if it were a
  register, without the partition's own insertion behind it (1.72 ns at
  ss in the partition's view). After the tree, buffers of the tree's own
  family (``sky130_fd_sc_hd__buf_1``, about 0.18 to 0.38 ns each at ss)
  go ahead of each pin one at a time, at most two, and each stays only if
  it brings the partition's registers closer to the mean arrival of the
  top's registers. Timing repair then sees the partition clock through the
  timing views. Releases 2.0 to 2.3 put two buffers on every pin, since
  their top trees came later than the partitions' registers (a mean of
  3.74 ns against 4.06 ns in the first 2.0 layout, skew 0.736 ns). In the
  first balanced layout of release 2.4 the top's tree came out earlier,
  the pair left the partitions 0.4 ns late (skew 0.731 ns), and no pin
  keeps a buffer.

The specification allows at most 6.0 ns of insertion to every flop and
macro clock pin and 0.7 ns of skew across partitions and macros. Flat
timing of the routed core, with both levels extracted, measures these
arrivals of ``core_clk`` in the release 2.4 layout, the same in both
modes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 14 12

   * - Corner
     - Partition flops (ns)
     - Top registers (ns)
     - SRAM clock pins (ns)
     - Insertion (ns)
     - Skew (ns)
   * - ss, 1.60 V, 100 C
     - 3.22 to 3.41
     - 3.36 to 3.90
     - 3.41 to 3.80
     - 3.902
     - 0.688
   * - ff, 1.95 V, -40 C
     - 1.16 to 1.25
     - 1.21 to 1.40
     - 1.22 to 1.35
     - 1.396
     - 0.240

Insertion keeps 2.10 ns to its limit. Skew at ss keeps only 0.012 ns, from
a divider register of copy 1 (3.215 ns) to an estimate register of update
slice 5 (3.902 ns). The partitions' registers now come before the top's
(means 3.29 to 3.34 ns against 3.55 ns), although their pins were
balanced against the top's mean after the tree, because the routed wires
delay the top's tree more than the estimate after the tree did. Inside the
partition the clock arrives about 1.7 ns after its clock pin at ss, with
0.14 ns of skew within a copy. The arrivals at the SRAM pins come from the
standard-cell tree and are measured, while every delay inside the macro is
an estimate. A layout of the top repeats exactly on a fixed thread count,
but any change of its inputs has moved the skew by tenths of a
nanosecond, so the 0.012 ns in hand is small.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Timed paths
   * - ``func``
     - 0
     - 0
     - 12.5 ns and 20 ns
     - Functional paths
   * - ``scan``
     - 1
     - 1
     - 40 ns on both
     - Shift paths of the 12 chains

Both modes are timed at the slow corner, and for hold also at the fast
corner. In ``scan`` both clock pins shift at 25 MHz. No chain mixes
clocks, and the two clocks stay unrelated in this mode as well.
``test_mode`` bypasses the reset synchronisers, and the clock gates
(``sky130_fd_sc_hd__sdlclkp`` behind a wrapper) are held open by
``scan_en`` or ``test_mode``.

Resets
------

The Interface section "Resets" gives each reset a minimum low time of
80 ns. We derive it from what each reset must clear on the other side of
the crossing.

``core_rst_n`` is asserted asynchronously and clears the top registers at
once. The partitions use the output of the top synchroniser as a
synchronous reset and clear at the next ``core_clk`` edge, within 12.5 ns.
Data registers without a reset keep whatever they hold, and their
contents are ignored until the first BCR (Interface, "Fast command and the
beat phase"). What takes longer is the AHB slave. It sees the core reset
through two flops in the ``hclk`` domain, for its assertion as for its
release, and must drop its request before the core domain leaves reset, or
the core would take the stale request as a new transfer. Counting ``hclk``
edges (20 ns each), we need one edge for the first flop to see the low
level, one for the second flop, one for the slave to act and one spare for
a first flop that resolves late. That is 4 x 20 = 80 ns. The core domain's
request synchroniser first samples at edge *n* + 2 of the release
(Interface, "Resets"), more than 25 ns after ``core_rst_n`` rises, so the
request is low by then with that much to spare.

The slave's control registers never take their next state from the raw
reset. If the fall reached them directly, the state register and the
request flop could take it at different edges, and a request left up after
an ERROR would be taken as a new transfer once the core domain leaves
reset. For the same reason only the BUSY state keeps the request up.

``hresetn`` clears the slave within one ``hclk`` period. The core domain
sees it through two flops in the ``core_clk`` domain and must drop its
acknowledge before the slave can start a new transfer. The same count in
``core_clk`` edges gives 4 x 12.5 = 50 ns. We state 80 ns for this reset
too, so that one figure, counted in the slowest clock, covers both resets
and both together in any order. The address, write-data and read-data
registers of the handshake have no reset, so neither reset can hand the
other side a cleared value.

Both clocks must run during a reset, because each reset is seen through
the clock of the other side. The hardware clear of 256 cycles after
``core_rst_n`` is not part of the minimum length.

Timing budgets
--------------

A register-to-register path in one level leaves about 10.4 ns for logic
and wire at the slow corner (ss, 1.60 V, 100 C):

::

   12.5 period - 0.4 uncertainty - 0.7 clock-to-output - 0.5 setup = 10.9 ns
   10.9 / 1.05 (5% derate)                                         = 10.4 ns

A path that crosses between the top and a partition also loses the skew
between the levels, which the port budgets take as 0.4 ns. For wires we
plan on 1.0 ns per mm. A buf_8 driving 400 um of met3 takes about 0.38 ns
at the slow corner, and the wire resistance adds little. Gate delays below
come from the slow Liberty tables at 0.3 ns input slew, and all of these
are planning figures. The slacks that the layout of the freeze measures
are given beside them.

Read data
~~~~~~~~~

Read data leave the macro after the falling edge. The typical Liberty view
of the macro gives a clock-to-output of 0.339 to 0.484 ns, depending on the
load. We take the largest and add the 10% derate for a typical-only view.

::

   read data valid = 6.25 + 0.484 x 1.1 = 6.25 + 0.53 = 6.78 ns after the rising edge
   left to the next rising edge = 12.5 - 6.78             = 5.72 ns

From the 5.72 ns we take 0.4 ns of uncertainty, 0.5 ns of setup, 0.25 ns
of skew between the macro clock pin and its ``dout1`` flops, and 0.1 ns
for the short wire from the pin to the flop. That leaves about 4.5 ns of
margin. Because the macro has no slow view, this figure is an estimate.
The margin also absorbs a clock duty cycle anywhere from 40% to 60%, which
moves the falling edge by up to 1.25 ns. With three macros in a row the
``dout1`` edges of all six still face the channel, and every read-data
register is within about 14 um of its pin. In the layout of the freeze
the path from ``dout1`` to its register keeps 5.02 ns at ss, with the 10%
derate on the macro's clock to output.

The address and mask pins of the macro carry a 0.04 ns transition limit
that no standard cell meets. They are held to the transition limit of the
constraints instead, and the reason is written beside that exception.

Update slice
~~~~~~~~~~~~

Each slice has one cycle from its read-data registers and the tap register
to its write-data and difference registers. It compares each estimate,
shifted right by the code's exponent, with the code's significand, steps
the estimate by ``STEP`` with saturation, and picks the pair's signed
change among sums formed from the estimates alone.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - Planning (ns)
   * - Tap register in the south band to the slice, up to 1 mm
     - 1.0
   * - Shift select of the estimate (16 to 1) and the compares
     - 2.5
   * - 16-bit step up and down, saturation and the word select
     - 2.8
   * - Choice of the pair's change
     - 0.9
   * - Wire to the write-data and difference registers in the channel
     - 0.2
   * - Total, against 10.4 ns
     - 7.4

The write data then have the next cycle to reach the write port at the
macro's far edge, since the macro takes them at the following edge. In
the layout of the freeze the tightest path of the whole flat core ends in
a slice. It runs from ``u_regs.step[6]`` in the register block (x = 782,
y = 1,186 um) to ``g_slice[5].difference[8]`` in the channel by the east
gap (x = 1,465, y = 1,689 um) and keeps 0.206 ns at ss. ``STEP`` reaches
the twelve cells of all six slices, and about 3.5 ns of the path is the
buffer tree that carries it there. The paths into the write-data
registers keep 0.634 ns. The first 2.0 layout failed here by 0.009 ns,
from ``u_update.taps[69]`` to a difference register of slice 4 that the
placer had put in the north band.

Running-sum loop
~~~~~~~~~~~~~~~~

Both beats of a crossing update the same running sum in consecutive
cycles, so the sum must close in one cycle. The sum of the group's module
and class is selected a cycle earlier, into its own register, while the
difference is still at the commit stage. The loop is then only a choice
between that selected sum and the last result (when the same sum is hit
twice in a row), the 24-bit add and the write-back.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the loop
     - Planning (ns)
   * - Choice of the selected sum or the last result
     - 0.5
   * - 24-bit add, parallel prefix
     - 2.7
   * - Load select for the clear and AHB writes
     - 0.5
   * - Buffer tree and wire to the 1,536 sum flops, about 1 mm
     - 1.5
   * - Total, against 10.4 ns
     - 5.2

The select ahead of the loop is 64 to 1, three levels of 4 to 1 at about
1.4 ns, with about 1 mm of wire over the bank. None of it depends on
``LANES``, and the six two-cell differences of a group are summed in the
cycle before. The adder must not be a ripple chain, whose 24 carry stages
take about 10 ns on their own. In the layout of the freeze the tightest
path into the select register comes from the AHB access address and keeps
0.432 ns at ss, and the loop itself keeps 1.697 ns.

Partition stages
~~~~~~~~~~~~~~~~

No stage of the partition iterates. The merge stage forms each pair's sums
and, from the signs of M - E and M - 2E formed beside them, the whole-cell
part of each centroid. The first divider stage forms 2M - 2wE - E for the
half-cell bit, and the second compares the remainder with E and 3E for the
quarter and eighth bits while it encodes the energy. Each stage is one or
two carry-propagate adds of 22 to 24 bits.

The sums stage is the one that 24 lanes lengthens. It decides the shapes
of positions 0 to 5 in the cycle in which beat 1 arrives, and positions 4
and 5 lie in the middle row of super-cells, whose pairing waits for the
bottom row's north decisions.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - Planning (ns)
   * - Four-cell energy sum, carry-save and a 21-bit add
     - 3.5
   * - Compare with the cold threshold
     - 1.5
   * - Pairing of the bottom row, then of the middle row
     - 2.4
   * - Wire across the sums
     - 1.0
   * - Total, against 10.4 ns
     - 8.4

The first 2.0 synthesis estimated this path (into the shape of position 4)
0.11 ns short before any layout, and the routed partition meets it. In
the layout of the freeze the tightest paths of the partitions in the flat
core are the pileup products, a 16 x 8 multiply in one cycle that
``LANES`` does not change (+0.210 ns), and the sums stage, into a y moment
(+0.213 ns). The merge and divider stages keep 0.286 and 0.322 ns. The
partition alone closes at +0.10 ns in the flow's finish report, on the
same path of the sums stage.

Compaction
~~~~~~~~~~

The compaction places 48 objects into the 8 slots of a frame, four slots
per cycle, with one network that serves both cycles. Every object is first
registered as it arrives, in an arrival register of 576 flops, and the
compaction works on that register a cycle behind the module phase. On the
way in, ahead of that register, each object's nonempty flag (a 7-bit OR of
its energy code) is formed, and from the flags each object's count of
nonempty objects ahead of it within its module's half (3 bits) and each
module's count for the half (3 bits). These 84 bits are registered with
the objects, and stored again with the late halves. Positions 0 to 5 of
every module arrive a cycle ahead. From the arrival register their ranks
among all early halves, a running sum of the four module counts plus each
object's own count, go into the early register, so that in the frame's
first cycle only the late counts ahead of each module remain to be
added. Slot *k* takes the nonempty object of
rank *k*, in order of module and then position. The late path, from the
arrival register:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - Planning (ns)
   * - Clock to output of the arrival register and its wire into the
       network
     - 1.2
   * - Nonempty late objects ahead of each module, two adds of the
       registered module counts
     - 1.2
   * - Wanted rank for each slot and module, one subtract
     - 1.0
   * - Compare with each object's local rank
     - 0.6
   * - Select of each slot among 48 candidates
     - 2.4
   * - Total, against the 10.4 ns of a register-to-register path
     - 6.4

In the frame's second cycle the network works on the stored late halves
and slots 4 to 7. A copy of the phase register (``second``) chooses between
the live and the stored halves for every object and count, and the
planning figures leave out that choice and the buffer trees of its
fan-out. In the layout of the freeze the path from ``second`` to the slot
registers takes 11.05 ns and keeps 0.268 ns at ss, with the slot register
clocked 0.42 ns ahead of ``second``.

The two other paths of the compaction measure as follows in the layout of
the freeze. The early ranks, from the registered counts to the early
register, keep 3.600 ns at ss. In the layout before the counts moved ahead
of the arrival register, that path still formed the six nonempty flags of
each module itself, ran about 1.6 mm from the arrival register by copy 1 to
the strip east of row A, and failed by 0.126 ns (Design review, row D2).
The path into the arrival register is now the top's side of
``obj_data``. From the pin of copy 0 it has about 1.0 ns of wire, 3.1 ns
for the nonempty flag in two slow 4-input ORs and 4.5 ns for the count in
ripple adders, where this plan gave the flags and all the counts 3.0 ns.
It keeps 1.648 ns of flat setup slack, but only 0.510 ns of late margin
against the ``obj_data`` budget (see "Port budgets").

The first 2.0 layout showed why the arrival register is there. Without it
the late path ran from the ``obj_data`` pins and took 10.59 ns of the
top's side of the budget, so ``obj_data`` missed its late margin in three
copies. The arrival register and its counts cost 660 flops, about
17,000 um2 with scan, and a cycle of latency.

Port budgets
~~~~~~~~~~~~

The top port budgets are the specification's. They count from the mean
clock arrival at the registers, and the receivers and serializers around
the core are balanced to the same insertion.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Left inside the core (ns)
   * - ``mod0_cells`` to ``mod3_cells``
     - core_clk
     - 5.0
     -
     - 7.1
   * - ``fast_cmd``
     - core_clk
     - 6.5
     -
     - 5.6
   * - ``slot_data``, ``slot_first``, ``slot_trunc``
     - core_clk
     -
     - 6.0
     - 6.1
   * - AHB-Lite inputs and ``hresetn``
     - hclk
     - 9.0
     -
     - 10.4
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - hclk
     -
     - 10.0
     - 9.4

The minimum input and output delays are 0 ns. The setup uncertainty is
0.4 ns on ``core_clk`` and 0.6 ns on ``hclk``, and the hold uncertainty is
50 ps on both. ``hclk`` and ``core_clk`` carry no port budget.

The partition port budgets count from the mean clock arrival at the
partition's registers, like the top's. Each gives the top's side of the
path, from the top register or pin at its far end, and the partition keeps
the rest of 12.1 ns (the period less the uncertainty). One set must hold in
all four placed contexts, and every top that is placed and routed again
moves the arrivals by some tenths of a nanosecond.

The budgets are therefore set with room on both sides. A max budget gives
the top what the partition can spare while it keeps about 1 ns of its own
setup slack, and never less than the worst copy's need plus 0.5 ns. A min
budget is the earliest arrival at the worst copy (for an output, the
earliest change that the top can take) less 0.2 ns, rounded down to
0.05 ns and never above 0. Where it is negative, the partition closes its
hold against it, once for all four copies. ``make partition-budgets``
requires at least 0.50 ns of late and 0.10 ns of early margin at every pin
of every copy.

The budgets below are those of the layout of the freeze. The latest
arrivals (for an output, the time that the top needs after the pin) and
the margins are the worst over all four copies and both modes at ss and
ff.

.. list-table::
   :header-rows: 1
   :widths: 18 6 34 7 9 8 9 9

   * - Port
     - Dir
     - Top side of the path
     - Max (ns)
     - Min (ns)
     - Latest (ns)
     - Late margin (ns)
     - Early margin (ns)
   * - ``cell_in``
     - in
     - The top's input budget of 5.0 ns, its input buffer and the short
       wire up to the south edge
     - 9.0
     - -0.2
     - 5.592
     - 3.408, copy 1
     - 0.220, copy 0
   * - ``beat``, ``tap_sel``, ``density``, ``module_id``
     - in
     - From registers in the south band
     - 6.5
     - 0, ``density`` -0.05
     - 3.801
     - 2.699, copy 3
     - 0.189, copy 0
   * - ``cfg_write``, ``cfg_addr``
     - in
     - From the register block, one buffer tree to all four copies. On
       the partition's side they also open clock gates
     - 7.5
     - 0
     - 3.082
     - 4.418, copy 1
     - 0.166, copy 2
   * - ``cfg_wdata``
     - in
     - From the register block, one buffer tree to all four copies
     - 8.5
     - 0
     - 5.842
     - 2.658, copy 0
     - 0.337, copy 3
   * - ``core_rst_n``
     - in
     - From the top's synchroniser, one buffer tree to all four copies
     - 6.5
     - 0
     - 3.402
     - 3.098, copy 3
     - 0.480, copy 1
   * - ``tap_cells``
     - out
     - To the tap select in the south band
     - 6.5
     - -0.05
     - 5.228
     - 1.272, copy 3
     - 0.351, copy 1
   * - ``cfg_rdata``
     - out
     - To the read select of the register block
     - 7.0
     - 0
     - 5.335
     - 1.665, copy 3
     - 0.488, copy 1
   * - ``obj_data``
     - out
     - To the arrival register, through the nonempty flags and counts
       (see "Compaction"). The arrival register needs each object held
       0.15 ns past the clock
     - 9.5
     - -0.15
     - 8.990
     - 0.510, copy 0
     - 0.244, copy 1
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - From the west pins and the previous copy's chain
     - 9.0
     - 0, ``scan_in`` -0.15
     - 6.572
     - 2.428, copy 3
     - 0.317, copy 0
   * - ``scan_out``
     - out
     - To the next copy's chain or the west pins
     - 8.0
     - 0
     - 6.896
     - 1.104, copy 3
     - 0.322, copy 0

``module_id`` is tied at the top, and ``scan_en`` and ``test_mode`` are
held by case analysis in both modes, so they carry no timed path. Every
pin of every copy keeps its 0.50 ns of late and 0.10 ns of early margin.
The smallest late margin is 0.510 ns on ``obj_data`` of copy 0, and the
smallest early margin 0.166 ns on ``cfg_write`` of copy 2.

The first 2.0 layout, timed against the budgets of releases 1.0 to 1.2,
showed three groups short of the late margin: ``obj_data`` in all four
copies (-0.058, -0.022, -0.089 and +0.354 ns against 10.5 ns),
``cfg_wdata`` in copies 0 and 1 (0.109 and 0.226 ns against 7.5 ns), and
``scan_in`` of copy 3 (-0.145 ns against 7.0 ns), whose chain starts at
the west pins 1.5 mm away. The budgets were set again from the 24-lane
layouts:

- ``cfg_wdata`` went to 8.5 ns. ``cfg_write`` and ``cfg_addr`` stay at
  7.5 ns, because they also open the configuration registers' clock gates,
  whose clock arrives about 0.9 ns ahead of the mean register arrival, and
  the address selects the read data as well.
- ``obj_data`` could not be settled by the rule. The partition's side of
  the path took about 1.47 ns at ss (clock-to-output 0.74 ns, a hold
  buffer 0.27 ns and the output buffer 0.45 ns), and the top's side
  10.59 ns, which is 12.06 of the 12.1 ns. The top now registers the
  objects as they arrive (see "Compaction"), and ``obj_data`` has 9.5 ns,
  which leaves the partition 2.6 ns. With the counts formed ahead of the
  arrival register the top needs 8.99 ns of it at copy 0, so the rule's
  0.5 ns over the worst copy's need holds with 0.01 ns to spare.
- ``tap_cells`` went from 6.0 to 6.5 ns once the buffers ahead of the
  partition clock pins moved the partitions' registers later, and copy 3
  kept only 0.454 ns.
- The test inputs went to 9.0 ns and ``scan_out`` to 8.0 ns. In the
  24-lane layouts the link into the second chain of copy 2 ran about 3 mm
  and reached it by 8.2 ns, and the top needed up to 6.9 ns after
  ``scan_out``.

The partition is closed with a load on each output, and its timing views
offer that load as the output's maximum capacitance, so the top's repair
buffers any net that would load it more.

.. list-table::
   :header-rows: 1

   * - Output
     - Load (fF)
     - Largest in the layout of the freeze (fF)
   * - ``tap_cells``
     - 155
     - 94.4, copy 0
   * - ``cfg_rdata``
     - 140
     - 79.0, copy 2
   * - ``obj_data``
     - 145
     - 95.4, copy 3
   * - ``scan_out``
     - 65
     - 16.4, copy 1

Every output stays under its load, where the first 2.0 layout put
181.4 fF on ``obj_data[140]`` of copy 2. Every output is also held to the
top's slew limit of 0.75 ns, and the largest slew at a partition pin is
0.442 ns (on ``cfg_addr[1]`` of copy 3).
``make partition-budgets`` measures all of this in the flat sessions of
the routed core.

Power
-----

The top's grid has met1 rails, met4 straps 1.6 um wide every 54.28 um and
met5 straps 3.2 um wide every 27.2 um. The met4 pitch is twice the usual
because each met4 strap takes a stack of vias down to every rail, which
blocks the met2 and met3 tracks beside it. The partition's grid has met1
rails and met4 straps 1.6 um wide every 27.6 um, which end in met4 pins.
The top's met5 straps cross them and the met4 supply rings of the macros
and join them.

The core is fed from the chip ring at its four edges, and the sources for
the IR analysis are therefore the strap ends on the core boundary. On the
2,003 x 2,187 um die of the freeze these are 234 points for each of
``VDD`` and ``VSS``. The met4 ends lie on the north and south core edges
(72 for ``VDD`` and 74 for ``VSS``), and the met5 ends on the east and
west edges (162 and 160). ``make top-power-sources`` prints them from the
routed layout for the sign-off configuration.

The specification allows 3% of static drop per rail, assuming 6 mW per
SRAM. Each level is analysed alone. The partition is fed at its met4
straps, and the top is analysed from the core boundary to the partition
pins and the macro pins, with each partition drawing the power of its own
sign-off run. A cell in a partition sees the two drops in series, so the
3% is shared out as 2% for the top (36 mV of 1.8 V) and 1% for the
partition (18 mV), and both are locked in the specification's limits. The
top gets the larger share because its straps carry the current of the
whole core in from the edges. In the release run of 2.4 the top drops
0.194% (3.48 mV on ``VDD``, at a partition) and the partition 0.008%
(0.14 mV).

Power by level
~~~~~~~~~~~~~~

Sign-off counts power at tt on the workload of each level's bench: the
partition on its own bench, and the top on its bench with each partition
copy at the power of the partition's run and each SRAM at its typical view
plus the 6 mW that the specification assumes. ``make power-report``
splits both runs into clock (the tree and the clock gates), registers and
logic, by unit and by register group. The baseline is version 3 built
with the layout flow of release 2.2, before any power change.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Baseline (mW)
     - Release 2.3 (mW)
     - Change (mW)
   * - Partition, own run: clock
     - 5.006
     - 4.327
     - -0.679
   * - Partition, own run: registers
     - 11.003
     - 9.444
     - -1.559
   * - Partition, own run: logic
     - 10.447
     - 9.624
     - -0.823
   * - Partition, own run
     - 26.456
     - 23.395
     - -3.061
   * - Four partition copies
     - 105.823
     - 93.581
     - -12.242
   * - Six SRAMs
     - 54.469
     - 54.469
     - 0
   * - Top's own cells: clock, registers, logic
     - 9.106, 9.205, 3.106
     - 8.027, 6.630, 4.122
     - -1.079, -2.575, +1.016
   * - Top's own cells
     - 21.416
     - 18.780
     - -2.636
   * - Core (goal at most 169.0)
     - 181.708
     - 166.830
     - -14.878

Every SRAM is read and written in every cycle of the workload, so its
share does not move, and a milliwatt saved in the partition's run saves
four at the top. The partition's units before and after are input 0.866
and 0.868, tap 1.307 and 1.302, config 0.771 and 0.756, products 1.094
and 0.366, subtract 3.950 and 3.916, sums 5.374 and 5.312, pairing 0.350
and 0.339, merge 2.930 and 2.719, divider 5.290 and 4.459, and the clock
tree above the gates 4.523 and 3.356 mW. At the top the compaction went
from 8.518 to 6.185 mW, and the clock tree above the gates from 6.982 to
6.671 mW. Release 2.4 lays the top out again with the mended AHB slave, and
its own cells then draw 18.952 mW (clock 8.178, registers 6.629, logic
4.145), so the core draws 167.001 mW.

Clock gates
~~~~~~~~~~~

A register group gets a gate where about eight or more registers share an
enable that is low for a good share of the cycles. Every gate is the
wrapper ``stc_clock_gate`` (a latch-based ``sdlclkp`` held open by
``scan_en`` or ``test_mode``), so every gated register stays on its scan
chain. The enables come from data registers that have no reset, and the
four-state run checks each of them known once the pipeline has flushed
after the first reset.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - Registers
     - Gates
     - Enable
     - Share of cycles loaded (workload)
   * - Merge: both moments and whole parts of a position (48)
     - 6 per partition
     - nonzero pair energy
     - 45.6% over the six positions (66 to 88% for even positions, 16 to 18% for odd)
   * - Divider: remainders, quotient bits, triple divisor and shape of a position (76)
     - 6 per partition
     - nonzero object energy
     - as the merge's, one cycle later
   * - Products: density sample (16)
     - 1 per partition
     - ``beat`` at the pins
     - 50%
   * - Compaction: arrival register, the 17 bits behind an object's code
     - 24
     - nonzero code at the partition pins
     - the share of nonempty objects
   * - Compaction: early and late registers, the 17 bits behind an object's code
     - 24 and 24
     - nonzero code and the half's phase
     - half the share of nonempty objects

The super-cell sums, the divisor, the object energy and shape, and the
output word with its code load every cycle. Later stages read them to
decide what is empty, and a held one would hand the previous crossing's
value to the next (Design review, row G1). Cold super-cells are not held
either, since their sums form the merged pairs (row G2). A position that
forms no object keeps stale moments and remainders, which nothing reads:
its energy is zero, so its code is zero and the output word is zero. The
directed bench of the partition (``tb/directed``) turns every position and
every footprint from full to empty within and between crossings.

Power recovery in the layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the clock tree, and on the partition's routed and extracted wires
as well, ``flow/common/power_recovery.tcl`` makes logic cells one drive
smaller where their worst path keeps at least 0.6 ns of setup slack. A
round is taken back cell by cell on every path that falls under the
stage's margin (0.5 ns after the tree, 0.3 ns on the routed partition) and
wherever an output slew passes 0.6 ns, and hold is repaired after it only
below the stage's hold margin. Hold, port, antenna and delay cells (the
``obj_data`` hold delay among them), the clock tree, the gates and the
registers are never changed. At the top it runs only after the tree,
where it keeps the half nanosecond that the partitions' budgets need; run
again on the routed top it changed 6,610 cells, and route repair was
still changing cells after six rounds. The routed top then has its setup
repaired to 0.2 ns inside route repair, without buffer removal.

The partition's tree aims its leaves at 0.21 ns of slew at ss with
clusters of 32 sinks, in place of the stock tree's 0.16 ns. Its slew at
tt rose from 108 to 131 ps (limit 150 ps). The top keeps the stock
leaves: a top tree aimed at 0.2 ns saved 0.8 mW in a trial but raised the
skew across partitions and macros to 1.06 ns at ss, over the 0.7 ns
limit. The top's half-nanosecond repair margin stays, since the port
budgets need it, and so does the 1.4 times layout derate on the
partitions' data arcs.

Scan
----

The design has 12 scan chains, with ports on the west edge. Chain
2p + j is chain j of partition p, chains 8, 9 and 11 hold the top
``core_clk`` registers, and chain 10 holds the ``hclk`` registers. The
third ``core_clk`` chain takes bit 11, so that bits 0 to 10 keep their
meaning from the freeze. The partition's 3,395 registers give its two
chains 1,698 and 1,697 flops. The top's 5,345 ``core_clk`` registers, 576
of them in the arrival register, give chains 8, 9 and 11 1,782, 1,782 and
1,781 flops, and chain 10 holds 86. One load takes 1,782 x 40 ns =
71.3 us at 25 MHz, and the longest top chain is 4.9% longer than the
partition's. With two ``core_clk`` chains of 2,673 flops a load took
107 us and the top's chains alone set the shift time (Design review, row
D6).

The scan ports are declared in the RTL of both levels with their outputs
tied low, and the chains are stitched by location after placement. Each
clock's flops are cut into strips of equal count from west to east, one
for each of its chains, so chain 8 takes the west of the core, chain 9
the middle and chain 11 the east. No chain ends on the first flop of a
synchroniser, and the macros are not on any chain. The chain lengths
above come from the top laid out with the third chain on 4 threads, and
the scan shift simulation passes through all 12 chains of that layout.

Spare cells
-----------

Release 2.1 puts spare cells into the base layers of both levels, so that
a later change of function can be made in the metal and via layers alone.
They change no function. Every input is tied low, every output is open,
and no path of the design runs through them.

Mix
~~~

A metal fix of this design most likely changes a condition in the control
logic, a select or an enable of a register, or adds a stage or a sticky
bit. Each needs a few gates close to the logic that it changes, and at
most one register. A cluster therefore holds one fix's worth of cells, and
we spread many clusters rather than build large ones.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use in a fix
   * - ``dfrtp_1``
     - 1
     - A new register or stage, with the core's reset
   * - ``nand2_1``, ``nor2_1``
     - 1 each
     - A changed condition, or an AND and OR with an inverter
   * - ``xor2_1``
     - 1
     - A changed polarity or comparison
   * - ``mux2_1``
     - 1
     - A select, a hold or a bypass
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - A set or clear term added to an enable
   * - ``inv_2``, ``inv_4``
     - 1 each
     - A polarity
   * - ``buf_2``, ``buf_4``
     - 1 each
     - Drive for a rewired net, which reaches further than the net it
       replaces
   * - ``conb_1``
     - 1
     - The cluster's tie cell, whose low output holds every input

A cluster takes 88.8 um2 (11 spares and the tie), about 33 um of one row,
and the stage places it over two rows.

Count and reach
~~~~~~~~~~~~~~~

A fix wires a spare into the logic beside it, and its new wire costs the
changed path delay. We therefore place clusters for reach, not count. Every
logic cell has each kind of spare within 100 um in the partition and
150 um in the top, measured centre to centre in a straight line. The stage
(``flow/common/spares.tcl``) runs after global placement. It chooses
sites by a greedy cover of the placed logic and of points of the free rows
(every 20 um along every eighth row), 15 um inside the reach to allow for
legalisation, then adds a site beside any cell still out of reach and drops
sites that nothing needs. The free rows are covered because repair and the
clock tree add cells after the stage: in one top layout a repair buffer
landed 157 um from the nearest cluster of a cover of the logic alone. Clusters stand on logic, never in
a placement blockage or in a gap narrower than 55 um between two macros,
which in the top are the channels between the SRAM columns, the strip over
the partitions, the macro halos and the gaps between the partitions. A site
keeps 20 um from a blocked area along the rows and 4.5 um across them, and
10 um across the rows from a soft blockage, since legalisation may put a
cell into a soft blockage and once moved a cluster's flop a row into one.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Level
     - Clusters
     - Spares
     - Share of synthesised cells
     - Worst reach, routed
   * - ``stc_part``
     - 40
     - 440
     - 1.9% of 23,535
     - 93.6 um (``inv4``)
   * - ``stc_top``
     - 78
     - 858
     - 4.1% of 21,023
     - 142.2 um (``mux2``)

The partition's count lies at the aim of about 2%, since its logic fills
its core and 40 clusters about 70 um apart cover it. The top's logic lies
in long narrow bands (the south band, the row channel between the SRAM
rows, the north band, the side margins and the strip of input buffers under
the partitions), and a band 50 to 80 um high needs a cluster every 250 to 270 um
along it whatever its number of cells. The top's count is therefore about
twice its aim. The repair buffers that timing repair placed inside the
soft-blocked channels between the SRAM columns, and the clock buffers in
the gaps between the partitions, lie up to 452 um from a spare (1,304 such
cells in the release layout), since no spare may stand there. A fix there
would rewire a repeater of a long net or a branch of the clock tree, which
needs no spare.

The flop's clock
~~~~~~~~~~~~~~~~

The spare flop's clock pin is tied low with its data and reset, not put on
the clock tree. On the tree, the top's spare flops in the strip under the
partitions got branches of their own, 0.44 to 0.56 ns ahead of the earliest
register, and flat skew at ss rose to 1.215 ns against the specification's
0.7 ns. Tied, the spares load no tree and draw no clock power. A fix that
takes a spare flop joins its clock pin to the leaf net of the registers
beside it, so the flop arrives with them, and the fix's sign-off shows skew
and hold again with the new sink. The flop's reset is tied low too, so it
holds 0 and its output never switches.

The spares and their tie nets are dont-touch, so repair, resizing and
buffering leave them as they are. They are not scan flops and join no
chain. Once legalised they are held in place, since later legalisation
after repair and the clock tree spread an unconnected cluster up to 122 um
in the first layout. Sign-off needs no entry for them: its ``structure``,
``equiv`` and ``rtl`` checks pass on both levels with the spares in place,
and the project's equivalence of the placed and routed netlists with the
RTL passes too (see the run record of release 2.1).

Functional ECO
--------------

Release 1.2 made version 2 as a functional ECO on the routed top of
release 1.1, with new cells placed in the gaps of the rows, and release
2.0 built version 2 from its sources. Release 2.2 made version 3 as a
metal-only fix on the routed top of release 2.1: 13 spare cells of the
top's base layers were wired into the register block, and only mcon, met1
to met3 and their vias changed. Its scripts, configuration and figures
stay at its commit (a148dc7) and in its record ("Release 2.2"), which a
later metal-only fix can follow step by step. Release 2.3 builds version 3
from its sources.

Version 3 adds ``STATUS.PHASE_LOST`` (Interface, "Register map" and "Fast
command and the beat phase") and reads ``ID`` as version 3. In the register
block the flag's next state is

    next = set | (flag & ~clear), with set = phase_move & phase_valid and
    clear = local_write & status_hit & acc_wdata[4],

and read data takes ``status_hit & flag`` in bit 4 and ``id_hit`` in bit 8.
The assertion of review row F4 (a phase move at the edge of a clearing
write leaves the flag set) stands in the RTL, and ``make f4-fault`` sees it
fail on a copy in which the clear wins.

Measured and estimated figures
------------------------------

The layout of the freeze is the build of both levels from commit 7d84a98,
with the flow on 8 threads, and the flat timing, clock insertion, port
budgets and scan shift of the assembled core made on it. The RTL freeze
(commit e3cdf05) changes none of its RTL, and its one script change fixes
the partition outline at the sites and rows that the layout already had.
Every measured figure in this plan comes from it unless the text names the
first 2.0 layout or the third scan chain. The first 2.0 layout was the
first build of both levels at 24 lanes through routing, with the flow of
releases 1.0 to 1.2 and without the arrival register, and its figures stay
where they explain a decision. The
synthesis counts, the partition outline, the die, the band heights, the
placement, the pin positions, the clock arrivals, the partition's chain
lengths, the global-routing overflow and the margins of the partition's
port budgets are measured on the layout of the freeze. The top's chain
lengths and its west pins come from the top laid out again with the third
chain, on 4 threads and on the partition of the freeze, and no other
figure of that layout is taken into this plan. The top's IR drop is
measured on the first 2.0 layout only. The gate and wire delays under
"Timing budgets", the south band's net count and the partition's IR drop
are planning estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Slack of the flat core (ns)
     - Layout of the freeze
   * - Setup, ss, ``func``
     - +0.206
   * - Setup, ss, ``scan`` (40 ns)
     - +0.484
   * - Hold, ff, both modes
     - +0.110

The partition alone closes at +0.10 ns of setup and +0.11 ns of hold in
the flow's own finish report, which times the functional and the shift
paths together at 12.5 ns.

The SRAM macros have a typical Liberty view only, so every figure on a
macro path, the SRAM power and the top's IR drop are estimates, and macro
delays carry the 10% derate.
