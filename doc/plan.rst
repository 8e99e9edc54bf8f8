Design plan
===========

Pilotfish-STC is the trigger datapath of one concentrator chip. In each
25 ns bunch crossing it takes the trigger-cell energies of four sensor
modules, subtracts the pileup expected for the crossing's bunch class,
builds super-trigger-cell objects with centroids and sends the first eight
nonempty ones to six output links. The core runs on ``core_clk`` at 80 MHz,
two cycles per crossing, and is configured over AHB-Lite on ``hclk`` at
50 MHz. The top level ``stc_top`` holds four copies of the hardened
partition ``stc_part``, one per module, four SRAM macros for the pileup
table and about 16,000 cells of its own.

Ports, cycle timing, the object format and the registers are specified in
the Interface document, which this plan cites by section.

Lanes
-----

``LANES`` is the number of trigger cells that a module sends per cycle,
and it sets the size of almost everything else. Cells lie 8 to a row and
super-cells are 2 x 2, so ``LANES`` must be a multiple of 8. The table was
planned for at most six macros, which hold the 192 cells of 24 lanes, so
the legal values are 16 and 24. The specification plans a partition
of 16,000 cells, and we take the legal value whose partition comes nearest
that figure. The first synthesis of the partition (12.5 ns at the slow
corner, registers kept, no scan) measured the following.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2)
   * - 24
     - 23,376
     - 3,395
     - 205,354
   * - 16
     - 16,373
     - 2,323
     - 141,359

``LANES`` is therefore 16. A module has 32 cells in 4 rows of 8, and 8
super-cells in 2 rows of 4. The pileup table holds 128 cells x 16 classes
x 16 bits and fills four 256 x 32 macros exactly. Both levels still build
at 24, with six macros, and the figures below are all for 16.

Data path
---------

A partition serves one module and processes the input of each cycle. Beat
0 of a crossing carries cell rows 0 and 1 and beat 1 rows 2 and 3. The
partition pipeline is as follows.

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
     - Expands each 7-bit code to 19 bits and subtracts the weighted
       density, clamped at zero. The four products of density and weight
       are formed once per crossing, before beat 0 arrives
     - 1
   * - Super-cell sums
     - Energy and x and y moments of the 8 super-cells, once both beats
       are in
     - 1
   * - Cold merge
     - Pairs cold super-cells east first, then north, and assigns the
       footprint code
     - 1
   * - Divider
     - Centroids floor(8X/E) and floor(8Y/E) for four objects per cycle.
       The first four objects of a crossing lead the last four by one
       cycle
     - 2, the second is the output register by the north edge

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
     - Picks the 56 tap bits of the module and lane half that the class
       pointer names
   * - Median update
     - Channel between the macro rows
     - Reads 8 estimates on port 1, steps each towards its cell energy
       and writes them back on port 0, in four slices of two cells, one
       per macro
   * - Running sums and density
     - South band, centre
     - Keeps 64 sums of 24 bits (4 modules by 16 classes). The density of
       each module is the sum of the next crossing's class divided by 32,
       which is a shift by five bits and a clamp
   * - Compaction
     - South band, centre
     - Keeps the first eight nonempty objects of 32 and sets the
       truncation flag
   * - Output and fast-command registers
     - North band
     - Drive the slots four at a time and sample ``fast_cmd``
   * - Register block
     - South band, east
     - Configuration and status in the core domain
   * - AHB-Lite slave
     - South band, east end
     - ``hclk`` domain, reaches the register block through a four-phase
       handshake

Memories
~~~~~~~~

The pileup table lives in four ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros, laid out as in the Interface section "Pileup table layout". Each
macro does one read on port 1 and one write on port 0 per cycle. The
read and the write of one cycle always address different words, and a word
is read again only after eight crossings of its class, at least 16 cycles
later, so the update needs no bypass. A BCR that moves the phase could
repeat a beat and break this argument, which is why it suppresses the
updates in flight.

The macros give read data after the falling edge of the clock. We register
``dout1`` in the same cycle with flops placed along the macro's ``dout1``
edge, 128 of them in all, and the update arithmetic gets the whole of the
following cycle.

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
     - Super-cell sums
     - Partition
   * - 4
     - *T* + 5
     - Cold merge
     - Partition
   * - 5
     - *T* + 6
     - Divider, first stage
     - Partition
   * - 6
     - *T* + 7
     - Divider output register, positions 0 to 3
     - Partition, north edge
   * - 7
     - *T* + 8
     - Positions 4 to 7 at the partition output
     - Partition, north edge
   * - 8
     - *T* + 9
     - Compaction register, eight slots
     - Top, south band
   * - 9
     - *T* + 10
     - Output register, slots 0 to 3
     - Top, north band
   * - 10
     - *T* + 11
     - Output register, slots 4 to 7
     - Top, north band

The last object reaches the pins in cycle 10, one cycle inside the
specification's limit of 11. We keep the spare cycle in reserve for a
second compaction stage or a third divider stage, not both. Either one
moves the output frame to *T* + 11, and a divider stage also moves the
partition outputs by a cycle. Both are changes to the Interface, in the
sections "Output frames" and "Partition stc_part".

Floorplan
---------

The data flow from the south edge to the north edge. The partitions take
their inputs straight from the south pins, the top logic sits in a band
directly north of them, and the output slots, the fast command, the tap
energies, the update's differences and the SRAM addresses cross the macro
field. This is the floorplan of release 1.1, which recovered area and
power from that of release 1.0. The partition, its outline and its place
in the top are unchanged. The figures in this section are measured on the
routed layout.

::

   y (um)
   2035 +-------------------------------------------------------+
        | north band: output and fast-command registers, the    |
        | write wiring of row B                                 |
   1967 |       +------------+            +------------+        |
        |       | SRAM2, MX  |   column   | SRAM3, R180|        |
   1569 |       +------------+    gap     +------------+        |
        |       channel: dout1 registers, update                |
   1507 |       +------------+            +------------+        |
        |       | SRAM0, R0  |            | SRAM1, MY  |        |
   1110 |       +------------+            +------------+        |
        | south band: compaction with its slot registers at the | AHB
        | middle of the object pins, taps, running sums,        | pins
        | density, register block and AHB slave                 |
    786 | +----------+ +----------+ +----------+ +----------+   |
        | |    P0    | |    P1    | |    P2    | |    P3    |   |
     22 | +----------+ +----------+ +----------+ +----------+   |
      0 +-------------------------------------------------------+
           mod0_cells   mod1_cells  core_clk mod2_cells  mod3_cells

What release 1.0 showed
~~~~~~~~~~~~~~~~~~~~~~~

The routed top of release 1.0 held 27,851 placed cells for 16,132
synthesised ones, in a die of 1,694 x 2,189 um. Placement and its repairs
added about 9,900 cells, and about 8,600 of them exist because of wire
length: placed and repaired again with ideal wires, the same netlist gains
only 1,200 to 1,400 cells and meets setup by 1.6 ns
(``runs/top_repair_causes.rst``). The wires were long because every large
unit covered 3 to 7.5 times the area that its cells need at 60%
utilisation, pulled apart by anchors across the die:

- The update wrapped around all four SRAMs. Its read data leave on the
  channel edge of each macro and its write data enter on the far edge,
  397.5 um away, and its control registers sat in the west strip, 700 um
  from the east column.
- The running sums and the density sat in the west strip, while their data
  come from the partitions' north edges and from the register block at the
  east end of the band.
- The compaction's 96 slot registers sat in the east strip, about 1.2 mm
  from the objects of copy 0, which therefore kept the least late margin
  of any port.

A placement density of 0.30 spread all of this over the 1.67 mm2 of free
core, which the top's cells filled to 16%. The die carried 25.70 um of
alignment reserve that no row used, and the south band's 320 um had been
set by an early count of 900 nets across its centre, where the routed
layout has 580.

Of the top's own 15.95 mW on the workload, 7.1 mW go into the clock pins of
its registers and 6.7 mW into the clock tree. The 384 bunch-range bits of
the register block took 1.46 mW of it, although they change only when the
register block writes them. Since release 1.1 each of the 16 ranges is
clocked through a gate that its own write opens (Interface unchanged,
proved equal to the RTL of freeze by ``make top-eq``).

Partition outline
~~~~~~~~~~~~~~~~~

The partition was sized from its synthesised netlist at the
specification's 50% starting utilisation, with a core twice as tall as it
is wide. At RTL freeze the synthesis at 16 lanes gave 16,316 cells, 2,323
of them registers, with 141,846 um2 of cell area.

::

   core area    = 141,846 / 0.50                = 283,692 um2
   1:2 shape    = w x 2w                         ->  w = 376.6 um
   width        = 819 sites                      = 376.74 um
   height       = 2 x 376.74 = 753.48, 277 rows  = 753.44 um
   utilisation  = 141,846 / (376.74 x 753.44)    = 50.0%
   block        = core + 10 sites, 2 rows each side = 385.94 x 764.32 um

The height is the last whole row under twice the width. At RTL freeze we
rounded it up instead, to 278 rows (756.16 um) and a block of 385.94 x
767.04 um, and the partition's goal on ``die_area_um2`` in the locked
limits was taken from that block in whole square microns, 296,031 um2.
The block itself is 296,031.42 um2, 0.42 um2 over the goal, so sign-off
failed it and the core gave up its top row. The block is now 294,982 um2.

The margin is whole sites and rows, so the top can place the partition on
its own rows. Scan is left out of the sizing. After the floorplan the
layout swaps each of the 2,323 registers for its scan twin, which is
6.26 um2 larger at every drive strength and adds 14,542 um2 in all. That
swap, the tap cells and the repairs in placement bring the core to about
64% when placed. The routed partition holds 20,094 cells and fills 64.4%
of its core with 178,019 um2 of cells and about 4,710 um2 of tap cells.

Until RTL freeze the outline followed each synthesis, and a few hundred
um2 more of cells could add a site or a row to it and move the top's die
with it. At freeze we fixed it at 819 sites and 278 rows, and it has
since lost the one row described above. The synthesis with the final port
budgets fills 49.8% of the 277-row core (141,304 um2), and the floorplan
stops the flow if the cells would fill more than 51% of the core.

Die
~~~

The row of partitions sets the width. The specification allows channels
of at most 40 um, and the widest on the site grid is 39.56 um (86 sites).

::

   row of partitions = 4 x 385.94 + 3 x 39.56  = 1,662.44 um
   side margins      = 2 x 15.64 (34 sites)    =    31.28 um
   die width         = 1,693.72, rounded up    =  1,694    um

The side margins take the east and west pins and the strap ends. The macro
field is 2 x 479.78 + 150 = 1,109.56 um wide and leaves about 276.5 um of
the core free on either side of it.

The height is the stack from the south edge. Each SRAM row is moved north
by up to six placement rows to put its write edge about 0.8 um into a
global-routing cell (see "Placement and orientation"). The die script
computes these moves itself, so the die carries no unused reserve. Every
macro keeps at least 60 um to the next macro or the core edge.

.. list-table::
   :header-rows: 1
   :widths: 52 14 14 14

   * - Band, south to north
     - Height (um)
     - Top edge (um)
     - Release 1.0 (um)
   * - South margin, 2 rows
     - 5.44
     - 5.44
     - 5.44
   * - Module input buffers, 6 rows
     - 16.32
     - 21.76
     - 16.32
   * - Partitions
     - 764.32
     - 786.08
     - 764.32
   * - South band, 260 um, 60 um below row A and 3.68 um of alignment
     - 323.68
     - 1,109.76
     - 386.24
   * - SRAM row A
     - 397.50
     - 1,507.26
     - 397.50
   * - Channel between the rows, 60 um and 2.18 um of alignment
     - 62.18
     - 1,569.44
     - 102.98
   * - SRAM row B
     - 397.50
     - 1,966.94
     - 397.50
   * - North band, 60 um and rounding to whole rows
     - 62.18
     - 2,029.12
     - 105.70
   * - North margin, 2 rows and rounding to whole microns
     - 5.88
     - 2,035.00
     - 13.00

The die is 1,694 x 2,035 um, which is 3,447,290 um2, 260,876 um2 (7.0%)
less than in release 1.0 and under the goal of 3,450,000 um2. The four
SRAMs take 0.76 mm2 of it. The floorplan prints ``Die: partitions 385.94 x
764.32 um, 4 SRAMs 479.78 x 397.50 um, core 1662.44 x 2023.68 um, die 1694
x 2035 um``. The goal leaves no room to grow any band: one more row of
alignment in either SRAM row would put the die over it, which is why the
channel and the north band stand at the 60 um that every macro needs.

South band height
~~~~~~~~~~~~~~~~~

Horizontal wires that cross the centre line of the south band run on
met1, met3 and met5 between the partitions' north edge and row A. Over
323.68 um that is 952 met1, 476 met3 and 95 met5 tracks. Cell rows take
most of met1, so we count met3 and met5 in full and a quarter of met1, 809
tracks in all. The nets that must cross, with the compaction's slot
registers at the middle of the object pins:

.. list-table::
   :header-rows: 1
   :widths: 64 16

   * - Group
     - Nets across
   * - Objects of copies 0 and 1 on the way to the slot network, and the
       counts of nonempty objects ahead of each copy
     - about 220
   * - Tap cells and density of the copies on the far side from the tap
       select and the density
     - about 150
   * - Configuration writes and read-back between the register block and
       the far copies (``cfg_rdata`` is 32 bits a copy)
     - about 110
   * - Cell energies to the far update slices and their differences back
       to the running sums
     - about 45
   * - Reset, scan enable and chain links, beat and class fan-out, row A's
       read addresses, the clock tree
     - about 100
   * - Total
     - about 650

About 650 nets against 809 tracks is tight, and release 1.0's spread
placement had 580 across the line. Global routing of the release 1.1 top
ends with 188 tracks over the derated capacity, the tightest cell at 116%
in the channel between the SRAM rows beside the column gap, and detailed
routing leaves no violation.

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
     - 39.56 x 764
     - 86 met2, 43 met4
     - Clock input in the P1 to P2 channel. The channels are equal so
       that the four contexts match
   * - South band
     - 324 x 1,662
     - 952 met1, 476 met3, 95 met5
     - About 650 nets at the centre cut
   * - Gap between the SRAM columns
     - 150 x 857
     - 326 met2, 163 met4
     - Output slots, fast command, read addresses, tap energies and
       differences, about 160 nets
   * - Beside the SRAM field, two
     - 276 x 857
     - 601 met2, 300 met4 each
     - Write data, mask and address of two macros each
   * - Between the SRAM rows
     - 62 x 1,110
     - 183 met1, 91 met3, 18 met5
     - ``dout1`` registers (128) and update logic
   * - North band
     - 62 x 1,662
     - 183 met1, 91 met3, 18 met5
     - Output registers, the 100 north wires, the write wiring of row B

Soft blockages keep cells out of the gap between the SRAM columns, out of
a 50 um square at each outer corner of row A, where the write wiring turns
into the south band, and out of 8 rows above the partitions, where their
north pins turn east or west. The top's met4 straps repeat every 54.28 um
(see "Power").

Placement of the top units
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's units are placed by the global placer at a density of 0.40, in
place of 0.30, and two groups of registers are held where their data are
while it runs:

- The 128 read-data registers, straight across from their ``dout1`` pins,
  as before (see "Read data").
- The compaction's 96 slot registers, in a block at the mean of the four
  copies' object pins (x = 885.5 um, y = 908.5 um). Every object can reach
  every slot within the cycle, so this is where the paths from copy 0 and
  copy 3 are equal. Left free, timing-driven placement drew them into the
  east strip in every layout, 1.2 mm from the objects of copy 0.

The post-placement hook frees both groups for legalisation. Timing repair
does not rebuild cones of logic, since setup closes with margin and the
rebuilt cones of release 1.0 only added cells (3,661 for 2,526 replaced).

We planned to hold every unit at its data with a fence for global
placement, and tried it in three arrangements. The placer keeps every
other cell, and every buffer it adds, out of a fence, so a unit's shared
gates and the partitions' interface logic were pushed between the fences,
and global routing ended 5,000 to 17,600 tracks over capacity
(``runs/release-1.1.rst``). The fence script stays in the flow, switched
off (``TOP_UNIT_REGIONS``).

At the density of 0.40 the compaction is dense enough for short wires and
sparse enough for its slot network, which overflowed the band at 0.55.
The placed top has 26,130 cells, 1,721 fewer than in release 1.0, against
a target of 22,000 that is not met. About 6,700 of them are still
repeaters on wires between anchors that lie far apart: the four copies'
object pins along 1,662 um, the two edges of every SRAM and the AHB pins
at the east end. Shortening those wires further needs a different
arrangement of the macro field or of the compaction, not a setting of the
placer.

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
     - 15.64, 441.14, 866.64, 1,292.14
     - 21.76
     - R0
   * - Memories 0 and 1, row A
     - 292.10, 921.84
     - 1,109.76
     - R0, MY
   * - Memories 2 and 3, row B
     - 292.10, 921.84
     - 1,569.44
     - MX, R180

The macro has its read data ``dout1`` and the port 1 clock on its north
edge. Its write data, write mask and port 0 clock lie on the western half
of its south edge, and the rest of the write port on its west edge, while
the read address lies on its east edge and the east end of its south edge.
Row A stands as drawn in the macro view and row B is mirrored about the
horizontal axis, so every ``dout1`` faces the channel between the rows.
The east column is also mirrored about the vertical axis. The write ports
then lie at the outer corners of the field and face the free core beside
it, and the read addresses of all four macros face the gap between the
columns. No macro stands against the core edge, since its pins lie on all
four sides.

The read-data registers are placed straight across from their ``dout1``
pins and held there during global placement, because they have half a
cycle. The update logic then gathers around them in the channel between
the rows and beside the field.

All four partitions are placed R0 with the clock pin at the middle of
their north edge. Their output pins are grouped towards the east end of
that edge, so the four placed contexts differ in the distance and in the
side from which the top's logic meets them.

Pins
~~~~

The 112 input pins of each module sit directly below its partition, at the
same offsets as the ``cell_in`` pins of the partition, and each input wire
runs straight up through its input buffer in the 6 rows below the
partition. Macro placement runs the halos of the two outer partitions down
over these rows, and legalisation would push the buffers out of them into
the channels. After global placement the flow therefore removes the
blockages under the partitions, sets each buffer below its pin and takes
out the repeaters that timing-driven placement put between the buffers and
the partition pins, since the nets are then a few microns long. Spread
evenly over the whole edge, the 448 bits would sit 3.78 um apart
(1,694 / 448), and grouping them under the partitions at about 3.4 um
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
     - 448
     - 4 x 377 um, under the core of each partition
     - About 3.4 um (7 or 8 tracks), met2
   * - South
     - ``core_clk``
     - 1
     - x = 847.09 um, the met2 track nearest the middle of the P1 to P2
       channel (846.86 um)
     - met2
   * - North
     - ``slot_data``, ``slot_first``, ``slot_trunc``, ``fast_cmd``
     - 100
     - 592 um, centred on the gap between the SRAM columns
     - 5.98 um (13 tracks), met2
   * - East
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - 92
     - 186 um, centred on the south band
     - 2.04 um (3 tracks), met3
   * - West
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 25
     - 163 um, centred on the south band
     - 6.80 um (10 tracks), met3

The partition spreads its 112 ``cell_in`` pins evenly along the south
edge of its core (376.74 um), so they fall on met2 tracks 3.22 or 3.68 um
apart. Its other 249 pins (the Interface section "Partition stc_part"
lists them) are on the north edge with ``core_clk`` at the middle. The
rest are grouped by bus, inputs from the west and outputs to the east,
about 1.5 um apart (three or four met2 tracks). The pin
plan is the same for the four copies, because they share one layout.

Clock, budgets and read data in the new floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock still enters at the south pin between P1 and P2. The SRAM rows
moved south by 62.56 um (row A) and 103.36 um (row B). The clock insertion
is 3.52 ns at ss, against 4.00 ns in release 1.0, with 0.40 ns of skew,
against limits of 6.0 and 0.7 ns.

The partitions keep their place, outline and port budgets, and only the
top logic around them moved. With the slot registers at the middle,
``obj_data`` of copy 0 needs 9.47 ns after the pin, where it needed 9.78 ns
in release 1.0. The smallest late margin of all pins is now 0.862 ns, on
``scan_in`` of copy 3. ``cell_in`` of copy 3 keeps 0.961 ns, although
``cell_in[73]`` arrives about 2.4 ns after its neighbours at 8.04 ns: global
placement left an inverter pair on its net about 900 um away, and repair
buffered the detour (``runs/release-1.2.rst``). The smallest early margin is 0.149 ns (``tap_cells`` of
copy 1 at ff), over the 0.10 ns that ``make partition-budgets`` requires.
The budget table below keeps the figures of release 1.0, and
``runs/release-1.1.rst`` gives those of release 1.1.

The ``dout1`` registers stay at their pins, so the half cycle from the
falling edge keeps its wire of about 10 um in the channel of 62 um.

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
are planning figures.

SRAM read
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
moves the falling edge by up to 1.25 ns.

The address and mask pins of the macro carry a 0.04 ns transition limit
that no standard cell meets. They are held to the transition limit of the
constraints instead, and the reason is written beside that exception.

Running-sum loop
~~~~~~~~~~~~~~~~

Because both beats of a crossing update the same running sum in consecutive
cycles, the select of the sum, the 24-bit add and the write-back must close
in one cycle. The select is 64-to-1 over all sums of the four modules and 16
classes, or 16-to-1 if the module is decoded a cycle ahead.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the loop
     - 64-to-1 (ns)
     - 16-to-1 (ns)
   * - Select, three or two levels of 4-to-1 at 1.4 ns
     - 4.2
     - 2.8
   * - 24-bit add, parallel prefix
     - 2.7
     - 2.7
   * - Write-back select
     - 0.9
     - 0.9
   * - Wire over the bank of 1,536 sum flops (about 0.3 mm)
     - 0.3
     - 0.3
   * - Total, against 10.4 ns
     - 8.1
     - 6.7

Either form fits. None of the loop depends on ``LANES``, since the eight
differences of a beat are summed in the cycle before. The adder must not
be a ripple chain, whose 24 carry stages take about 10 ns on their own.

Divider and compaction
~~~~~~~~~~~~~~~~~~~~~~

With two cycles for five quotient bits per axis, one cycle of the divider
must take three steps. A restoring step (a 22-bit subtract and a select)
takes about 3.8 ns, and three of them (11.4 ns) miss the 10.4 ns. We plan a
carry-save remainder, whose step is about 2 ns (a row of full adders and a
quotient choice from the top bits). This is the tightest partition path at
the planning level, and it is the first claim on the spare latency cycle.

The compaction works in cycle 7 on the last four objects of each
partition, whose empty flags arrive with them. The ranks of the first four
are registered a cycle earlier. The ranks of the 16 late objects and the
select of four slots get the time that the ``obj_data`` budget leaves the
top (see "Port budgets").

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
all four placed contexts. The first cut came from distances on the
floorplan. Flat timing of the routed core showed that the reset tree, the
configuration bus and the compaction's reach across the south band take
longer than that cut allowed, and each top that was placed and routed
again moved the arrivals by some tenths of a nanosecond.

The budgets are therefore set with room on both sides. A max budget gives
the top what the partition can spare while it keeps about 1 ns of its own
setup slack, and never less than the worst copy's need plus 0.5 ns. A min
budget is the earliest arrival at the worst copy (for an output, the
earliest change that the top can take) less 0.2 ns, rounded down to
0.05 ns and never above 0. Where it is negative, the partition closes its
hold against it, once for all four copies. ``make partition-budgets``
requires at least 0.50 ns of late and 0.10 ns of early margin at every pin
of every copy. The latest arrivals (for an output, the time that the top
needs after the pin) and the margins below are those of the routed core of
release 1.0, over all four copies and both modes at ss and ff, as
``scripts/budget_arrivals.py`` reads them from the reports of
``make partition-budgets``. The comments in the partition's port
constraints quote the same figures.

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
       wire up to the south edge. With the top's minimum input delay of 0 the
       earliest cell arrives about 0.05 ns after the clock at ff
     - 9.0
     - -0.2
     - 5.856
     - 3.144
     - 0.248
   * - ``beat``, ``tap_sel``, ``density``, ``module_id``
     - in
     - From registers in the south band. ``density`` can change
       0.28 ns after the clock at ff
     - 6.5
     - 0, ``density`` -0.05
     - 3.757
     - 2.743
     - 0.328
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - From the register block, one buffer tree to all four copies
     - 7.5
     - 0
     - 5.733
     - 1.767
     - 0.341
   * - ``core_rst_n``
     - in
     - From the top's synchroniser, one buffer tree to all four copies
     - 6.5
     - 0
     - 3.040
     - 3.460
     - 0.517
   * - ``tap_cells``
     - out
     - To the tap select in the south band, whose first register is close
       enough to need each output held 0.05 ns past the clock
     - 6.0
     - -0.05
     - 3.457
     - 2.543
     - 0.205
   * - ``cfg_rdata``
     - out
     - To the read select at the east end of the band
     - 7.0
     - 0
     - 4.312
     - 2.688
     - 0.286
   * - ``obj_data``
     - out
     - To the compaction register: about 8.0 ns of logic, 1.0 ns of wire
       into the band, 0.3 ns of setup, 0.4 ns of skew and up to 0.4 ns of
       hold buffers on a pin. The first stage of the compaction needs each
       object held 0.15 ns past the clock
     - 10.5
     - -0.15
     - 9.783
     - 0.717
     - 0.284
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - From and to the west pins and the next copy's chain. The first
       copy's ``scan_in`` comes early from the west pins
     - 7.0
     - 0, ``scan_in`` -0.15
     - 5.827
     - 1.173
     - 0.314

``module_id`` is tied at the top, and ``scan_en`` and ``test_mode`` are
held by case analysis in both modes, so they carry no timed path. The test
ports are used only in shift, at 40 ns. ``obj_data`` leaves the
partition's output register, which must therefore sit by its north edge.
It keeps the least late margin, at copy 0 at ss, and ``tap_cells`` the
least early margin, at copy 1 at ff.

The partition is closed with a load on each output, and its timing views
offer that load as the output's maximum capacitance, so the top's repair
buffers any net that would load it more. Without that limit the loads grew
with every round: a stronger output driver let the top leave longer nets
unbuffered.

.. list-table::
   :header-rows: 1

   * - Output
     - Load (fF)
     - Largest in the routed top (fF)
   * - ``tap_cells``
     - 155
     - 115.7
   * - ``cfg_rdata``
     - 140
     - 120.2
   * - ``obj_data``
     - 145
     - 101.9
   * - ``scan_out``
     - 65
     - 15.7

Every output is also held to the top's slew limit of 0.75 ns, and the
largest slew at any partition pin in the release layout is 0.48 ns (on
``cell_in``). ``make partition-budgets`` measures all of this in the flat
sessions of the routed core.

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
     - Everything but the AHB slave, all four partitions and the four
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

Clock tree
~~~~~~~~~~

``core_clk`` enters at the middle of the south edge, in the channel
between P1 and P2. One tree feeds the four partition clock pins, the top
registers and both clock pins of each macro. Inside each partition a
separate tree runs from its clock pin, and the top tree builder reads that
insertion delay from the partition's timing view and balances the four
clock pins against it. The macro clock pins are sinks of the same tree as
the top registers, since a macro has no internal clock tree to balance,
and the tree is built to a skew bound of 0.3 ns.

The specification allows at most 6.0 ns of insertion to every flop and
macro clock pin and 0.7 ns of skew across partitions and macros. Flat
timing of the routed core, with both levels extracted, measures these
arrivals of ``core_clk``, the same in both modes.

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
     - 3.59 to 3.84
     - 3.67 to 4.00
     - 3.68 to 3.94
     - 3.998
     - 0.409
   * - ff, 1.95 V, -40 C
     - 1.33 to 1.44
     - 1.37 to 1.49
     - 1.37 to 1.47
     - 1.492
     - 0.165

Inside the partition the clock arrives 1.88 ns after its clock pin at ss,
with 0.13 ns of skew. The insertion figure covers every flop of both
clocks. The skew at ss runs from a register of partition 3 (3.589 ns) to a
write-data register of the median update (3.998 ns). The arrivals at the
SRAM pins come from the standard-cell tree and are measured, while every
delay inside the macro is an estimate.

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
     - Shift paths of the 11 chains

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
through two flops in the ``hclk`` domain and must drop its request before
the core domain leaves reset, or the core would take the stale request as
a new transfer. Counting ``hclk`` edges (20 ns each), we need one edge for
the first flop to see the low level, one for the second flop, one for the
slave to act and one spare for a first flop that resolves late. That is
4 x 20 = 80 ns.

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

Power
-----

The top's grid has met1 rails, met4 straps 1.6 um wide every 54.28 um and
met5 straps 3.2 um wide every 27.2 um. The met4 pitch is twice the usual
because each met4 strap takes a stack of vias down to every rail, which
blocks the met2 and met3 tracks beside it. The partition's grid has met1
rails and met4 straps 1.6 um wide every 27.6 um, which end in met4 pins.
The top's met5 straps cross them and the met4 supply rings of the macros
and join them. The core is fed from the chip ring at its four edges, and
the sources for the IR analysis are therefore the strap ends on the core
boundary.

The specification allows 3% of static drop per rail, assuming 6 mW per
SRAM. Each level is analysed alone. The partition is fed at its met4
straps, and the top is analysed from the core boundary to the partition
pins and the macro pins. A cell in a partition sees the two drops in
series, so the 3% is shared out as 2% for the top (36 mV of 1.8 V) and 1%
for the partition (18 mV), and both are locked in the specification's
limits. The top gets the larger share because its straps carry the
current of the whole core in from the edges.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Static drop
     - Limit
     - Basis
   * - Top grid
     - 0.15% (2.8 mV)
     - 2%
     - Estimate, with 6 mW assumed per SRAM
   * - Partition
     - 0.007% (0.12 mV)
     - 1%
     - Measured, 17.8 mW from the workload run of the partition's own
       testbench

Scan
----

The design has 11 scan chains, with ports on the west edge. Chain
2p + j is chain j of partition p, chains 8 and 9 hold the top ``core_clk``
registers, and chain 10 holds the ``hclk`` registers. The partition's
2,323 registers give its two chains 1,162 and 1,161 flops. In the routed
top of release 1.1 chains 8 and 9 hold 1,983 and 1,982 flops and chain 10
holds 86, so one load takes about 79 us at 25 MHz. The functional ECO puts
its 16 registers into chain 9, which then holds 1,998 flops (80 us a load). The scan ports are declared in the
RTL of both levels with their outputs tied low, and the chains are
stitched by location after placement. No chain ends on the first flop of
a synchroniser, and the macros are not on any chain.

Functional ECO: the truncated-frame counter
-------------------------------------------

Version 2 of the design adds ``TRUNC_COUNT`` (Interface, "Register map") to
the routed top of release 1.1. The partition, the floorplan and every cell
of release 1.1 stay where they are, so the change is made on the routed
database and not by a new run of the flow. The committed RTL, model and
testbench stay those of release 1.1, and the build makes the routed top of
release 1.1 from them as before. The change itself lives in ``eco/eco1`` as
patches to the RTL, the model, the vector generator and the testbench, and
the build applies them to a copy in ``build/stc_top_eco1/src``. That copy is
synthesised by the same synthesis script as the top, and its netlist is the
reference that the ECO layout must equal.

The patch to the routed netlist is the smallest one we could find by hand
that is equal to the new RTL register by register, from any state. It has
three parts.

- The counter's 16 registers and their next-state logic are the fan-in cone
  of ``u_regs.trunc_count`` in the resynthesised netlist, copied cell by
  cell. The cone ends at registers and ports, which keep their names in
  both netlists, so its inputs are found by name in the routed database.
- The read data registers ``u_ahb_core.rdata`` load ``acc_rdata`` when the
  access is answered. Their next-state nets are kept and a gate is put in
  front of each D pin. For bits 15:0 the new next state is the old one or'd
  with ``answer & count_hit & trunc_count[i]``. It is exact because
  0x0014 was unmapped, so with ``count_hit`` only the table's answer can
  drive ``acc_rdata``. Bit 9 is or'd with ``answer & id_hit``. Bit 8 takes
  ``tbl_ack & tbl_rdata[8]`` when ``answer & id_hit``, since that is all
  that can drive the bit once the version's 1 is gone from it.
- ``u_regs.acc_error`` loads ``refused`` on ``acc_valid``. Its new next state
  is the old one and'd with ``~(acc_valid & count_hit)``, because 0x0014
  is neither a table nor a sum address.

``answer`` is ``state == ACCESS & acc_done`` in ``stc_ahb_core``, rebuilt
from the state registers, ``u_regs.answer`` and the two ``tbl_ack``
registers. ``id_hit`` and ``count_hit`` are new decoders of ``acc_addr``.
The patch adds 126 cells, of which 93 are the counter's cone and 33 the
gates in front of the 17 registers.

The ECO script works in two stages, each saving its database, and starts
from the routed database of release 1.1:

1. The patch cells are created and connected. A gate that drives a start
   register's D pin is placed at that register, a gate that drives only such
   gates goes with them, and every other new cell goes to the mean of the
   pins it connects to. Fill is taken out only where new cells land, within
   20 sites and two rows, and the new cells are legalised into free sites
   with every start cell locked.
2. The counter's registers are scan flops like every other. Each takes
   ``core_clk`` from the nearest leaf of the tree whose net is named after
   ``core_clk`` alone, so that no clock gate or partition pin lies between
   (those leaves are named after the gate's output), with at most eight new
   registers on one leaf. The reset comes from the net that resets
   ``u_regs.trunc_seen``, a branch of the reset tree off the chain that
   carries the worst recovery path.
3. The 16 registers go into a ``core_clk`` chain (8 or 9, chain 9 in the
   release) as one segment,
   ahead of the chain flop whose link costs the least wire, and the ECO
   writes its own chain list.
4. Setup, hold, slew and capacitance are repaired with every start cell and
   every net that the patch does not touch held as they are, on estimates
   from an incremental global route. Fill is taken out where repair cells
   land as well.
5. The touched nets lose their wires and are routed again, globally and in
   detail. Antennas are repaired on them without a ratio margin, because a
   margin would also change the hundreds of start nets that meet the rule by
   less than the base layout's margin. Fill goes back into the gaps.
6. The flow's report stage and GDS stream run on the result, as for the base.

The ECO has its own sign-off configuration, ``signoff/stc_top_eco1.toml``,
with the specification's limits and release 1.1's goals (die and power). Its
``[frozen]`` table starts from release 1.1's routed DEF as the build makes
it, and keeps ports, pins, pin order, outline, placement and the clock tree,
with the 16 new registers as the clock tree's only exception. The
equivalence check proves the ECO's netlist equal to the patched RTL's
synthesis. The targets map as follows.

.. list-table::
   :header-rows: 1

   * - Target
     - Checked by
   * - No start cell moved
     - goal ``cells_moved`` at most 0, and ``make eco1-targets``
   * - No start cell removed but fill
     - ``make eco1-targets`` (sign-off does not count fill)
   * - At most 400 logic cells added (fill, taps and decaps not counted)
     - ``make eco1-targets``
   * - At most 2,000 of the 27,475 nets rerouted
     - goal ``nets_rerouted`` at most 2000

Measured and estimated figures
------------------------------

Every measured figure of the top in this plan comes from the release run
of release 1.1 on commit bec696f, and those of the partition from the
release runs of releases 1.0 and 1.0.1 (commits bc832f9 and 527a599),
whose partition layout release 1.1 keeps. Figures named as release 1.0's
come from that run. The recorded figures are in ``runs/signoff.csv``. Both levels are
signed off in that run. The partition outline, the die, the band heights,
the placement, the pin positions, the clock arrivals, the chain lengths,
the partition's IR drop and the margins of the partition's port budgets
are measured on the routed layouts and their flat timing. The gate and
wire delays under "Timing budgets" and the time that the top's port
budgets leave inside the core rest on the slow Liberty tables with a
simple repeater model.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack (ns)
     - ``stc_part``
     - ``stc_top``
     - Flat core
   * - Setup, ss, both modes
     - +0.152
     - +0.400
     - +0.223
   * - Hold, ff, both modes
     - +0.079
     - +0.118
     - +0.110

The SRAM macros have a typical Liberty view only, so every figure on a
macro path, the SRAM power and the top's IR drop are estimates, and macro
delays carry the 10% derate.
