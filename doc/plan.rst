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
table and about 18,000 cells of its own.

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
directly north of them, and only the 98 output bits and the fast command
cross the macro field.

::

   y (um)
   2170 +-------------------------------------------------------+
        | north band: output and fast-command registers         |
   1976 |            +------------+    +------------+           |
        |            |   SRAM2    |    |   SRAM3    |  MX       |
   1579 |            +------------+    +------------+           |
        |        channel: dout1 registers, median update        |
   1519 |            +------------+    +------------+           |
        |            |   SRAM0    |    |   SRAM1    |  R0       |
   1121 |            +------------+    +------------+           |
        |                                                       |
   1061 | . . . . . . . . . . . . . . . . . . . . . . . . . . . |
        | south band: taps, running sums, density, compaction,  | AHB
        | register block, AHB slave at the east end             | pins
    821 | +----------+ +----------+ +----------+ +----------+   |
        | |    P0    | |    P1    | |    P2    | |    P3    |   |
     16 | +----------+ +----------+ +----------+ +----------+   |
      0 +-------------------------------------------------------+
           mod0_cells   mod1_cells  core_clk mod2_cells  mod3_cells

Partition outline
~~~~~~~~~~~~~~~~~

The first synthesis measured 141,359 um2 of cells for the partition,
without scan. The flow swaps every register for its scan twin after the
floorplan, and in sky130hd the scan flop is 6.26 um2 larger than the plain
one at every drive strength. The 2,323 registers therefore add 14,533 um2
(10.3%). The ``scan_en`` net then needs a buffer tree to its 2,323 loads,
which we estimate at one buf_4 (7.5 um2) per 16 flops, about 1,200 um2.
Together that is 11% on the measured area.

::

   cell area  = 141,359 + 14,533 + 1,200 = 157,100 um2
   core area  = 157,100 / 0.50          = 314,200 um2
   1:2 shape  = w x 2w = 314,200        ->  w = 396.3 um, h = 792.6 um

On the placement grid (0.46 um sites, 2.72 um rows) the core becomes 862
sites by 292 rows, 396.52 x 794.24 um, at 49.9% with scan. A margin of 10
sites at either side and 2 rows at top and bottom keeps the core on whole
sites and rows of the top, so the block is 405.72 x 805.12 um. The
partition is tall and narrow because four of them stand side by side along
the south edge.

Die
~~~

The widest row is the row of partitions. The specification allows
channels of at most 40 um, and the widest on the site grid is 39.56 um
(86 sites).

::

   row of partitions  = 4 x 405.72 + 3 x 39.56 = 1,741.6 um
   macro field width  = 2 x 479.78 + 3 x 60    = 1,139.6 um
   macro field height = 2 x 397.5 + 3 x 60     =   975.0 um

The 60 um around each macro, between them and on their outer sides,
leaves room for the wires to the macro pins, which lie on all four sides,
and for full rows of cells in the channel between the two rows.

The south band holds most of the top logic, for which we have no synthesis
at 16 lanes yet. At 24 lanes the first synthesis of the top measured about
20,900 cells, 208,000 um2 and 4,670 registers, of which the compaction
took 7,560 cells. With 32 objects in place of 48 we take a third off the
compaction and keep the rest as it was, although the update and tap paths
also shrink by a third. This planning estimate of about 18,400 cells,
184,000 um2 and 4,200 registers therefore errs high. Scan flops and their
``scan_en`` tree bring it to about 212,000 um2. At 55% density that is
386,000 um2, which is 217 um of height across the die. We plan 240 um,
because the band also carries the east-west buses described under
"Routing channels". The north band holds about 100 registers and their
pin buffers, and its height is set by routing. The 100 output and command
wires come up the gap between the macro columns and fan out along the
edge, which 60 um of band would carry. We plan 120 um for now, with room
for the pin and hold buffers and two pairs of met5 straps, and shrink the
band once the first layout shows what it uses.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Band, south to north
     - Height (um)
     - Top edge (um)
   * - South margin, for the pin drops and input buffers
     - 16.32
     - 16.32
   * - Partitions
     - 805.12
     - 821.44
   * - South band
     - 240.00
     - 1,061.44
   * - Macro field, including 60 um below, between and above the rows
     - 975.00
     - 2,036.44
   * - North band
     - 120.00
     - 2,156.44
   * - North margin
     - 13.56
     - 2,170.00

The die is 1,775 x 2,170 um (3.85 mm2). Its width is the row of partitions
with about 17 um on either side for the edge pins and the strap ends. The
four macros take 0.76 mm2, 20% of the die, and the planned cell area of
the partitions and the top about 0.84 mm2. On either side of the macro
field about 360 um of the die holds no macro. The placer may use that
room for buffers and for top logic near the macro pins, and it is the
reserve if the top comes out larger than estimated.

Placement and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~

These are the planning positions of the lower-left corners. The floorplan
script finds the instances by query and snaps them to the site and
routing grids.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Instances
     - x (um)
     - y (um)
     - Orientation
   * - P0 to P3 (modules 0 to 3)
     - 16.56, 461.84, 907.12, 1,352.40
     - 16.32
     - R0
   * - Memories 0 and 1, row A
     - 377.72, 917.50
     - 1,121.44
     - R0
   * - Memories 2 and 3, row B
     - 377.72, 917.50
     - 1,578.94
     - MX

The macro has its read data ``dout1`` and the port 1 clock on its north
edge, and its write data, port 0 clock and write mask on its south edge.
Row A stands in R0 and row B is mirrored (MX). Each ``dout1`` edge then
faces the channel between the rows, where the update logic sits. The
write ports then face the south band (row A) and the north band (row B),
and the write data reach them through the gap between the macro columns
or around the outer sides of the field, with a full cycle to do so. Note
that the port 1 address is split over three edges of the macro (four bits
on the south edge, three and ``csb1`` on the east edge, one on the north
edge), and the read address register drives around the macro too. It also
has a full cycle. No macro stands against the core edge, since its pins
lie on all four sides.

All four partitions are placed R0 with the clock pin at the middle of
their north edge, and the four placed contexts differ only in their
distance from the centre of the south band.

Routing channels
~~~~~~~~~~~~~~~~

Tracks are counted on the layers that run along each channel (met1 0.34,
met2 0.46, met3 0.68, met4 0.92 and met5 3.40 um pitch). The partitions
route on met1 to met4, and the top on met1 to met5.

.. list-table::
   :header-rows: 1
   :widths: 24 16 24 36

   * - Channel
     - Size (um)
     - Tracks along it
     - Planned use
   * - Between partitions, three
     - 39.56 x 805
     - 86 met2, 43 met4
     - Clock trunk and its buffers in the P1 to P2 channel, top straps.
       The channels are equal so that the four contexts match
   * - South band
     - 240 x 1,775
     - 705 met1, 352 met3, 70 met5
     - About 450 east-west wires at the centre cut
   * - Below row A
     - 60 x 1,140
     - 176 met1, 88 met3, 17 met5
     - Row A write ports, overflow of the south band
   * - Gap between the macro columns
     - 60 x 975
     - 130 met2, 65 met4
     - Output slots and fast command, write and read address wires
   * - Beside the macro field, two
     - 360 x 975
     - 782 met2, 391 met4 each
     - Write and read address wires of the outer macro edges, taps and
       write data around the field
   * - Between the macro rows
     - 60 x 1,775
     - 176 met1, 88 met3, 17 met5
     - ``dout1`` registers and update logic, about 80 wires at the cut
       between the two macro columns
   * - North band
     - 120 x 1,775
     - 352 met1, 176 met3, 35 met5
     - The 100 output and command wires

Across the macro field the demand is about 350 wires past row A (taps,
table access data, the row A write data, the output slots) and about 200
past row B, against about 2,500 vertical tracks in the gap and beside the
field.

The centre cut of the south band is the one to watch. One compaction block
sits at the centre, next to the tap select and the running sums, so the
cut carries the objects, taps, density and configuration of two
partitions, about 450 wires. Against it stand some 640 free tracks (met3,
met5 less its straps and a third of met1), so the compaction needs no
first level near the partitions.

Pins
~~~~

The 112 input pins of each module sit directly below its partition, at the
same offsets as the ``cell_in`` pins of the partition, and each input wire
is a straight drop of about 16 um through its input buffer. Spread evenly
over the whole edge, the 448 bits would sit 3.96 um apart (1,775 / 448),
and grouping them under the partitions at about 3.5 um costs little
against that. The other edges are lightly loaded.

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
     - 4 x 397 um, under the core of each partition
     - About 3.5 um (7 or 8 tracks), met2
   * - South
     - ``core_clk``
     - 1
     - x = 887.3 um, the middle of the P1 to P2 channel
     - met2
   * - North
     - ``slot_data``, ``slot_first``, ``slot_trunc``, ``fast_cmd``
     - 100
     - 592 um, centred on the gap between the macro columns
     - 5.98 um (13 tracks), met2
   * - East
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - 92
     - 186 um, beside the south band
     - 2.04 um (3 tracks), met3
   * - West
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 25
     - 163 um, beside the south band
     - 6.80 um (10 tracks), met3

The partition spreads its 112 ``cell_in`` pins evenly along the south
edge of its core (396.5 um), so they fall on met2 tracks 3.2 or 3.7 um
apart. Its other 249 pins (the Interface section "Partition stc_part"
lists them) are on the north edge, grouped by bus with ``core_clk`` at the
middle. Spread over the core width they are about 1.6 um apart (three or
four met2 tracks). The pin plan is the same for the four copies, because
they share one layout.

Timing budgets
--------------

A register-to-register path in one level leaves about 10.4 ns for logic
and wire at the slow corner (ss, 1.60 V, 100 C):

::

   12.5 period - 0.4 uncertainty - 0.7 clock-to-output - 0.5 setup = 10.9 ns
   10.9 / 1.05 (5% derate)                                         = 10.4 ns

A path that crosses between the top and a partition also loses the 0.7 ns
skew budget. For wires we plan on 1.0 ns per mm. A buf_8 driving 400 um of
met3 takes about 0.38 ns at the slow corner, and the wire resistance adds
little. Gate delays below come from the slow Liberty tables at 0.3 ns
input slew, and all of these are planning figures until the first
placement.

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
differences of a beat are summed in the cycle before. The adder must not be a ripple chain, whose 24 carry
stages take about 10 ns on their own.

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
are registered a cycle earlier. From the partition output register to the
compaction register we have 9.7 ns (10.4 ns less the 0.7 ns skew). The
wire from the outer partitions to the centre takes about 1.0 ns, and the
ranks of the 16 late objects and the select of four slots take about 6 ns
of logic.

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

The partition port budgets are derived in the constraints from the top
floorplan and the top port budgets. We give a first cut here. For each
partition port we find the register at the top end of the path and its
distance from the farthest partition pin across the south band. The
budget is then the top side of the path:

* input delay = 0.7 skew + 0.7 clock-to-output + wire + top logic,
* output delay = 0.7 skew + wire + top logic + 0.5 setup,

rounded up. The partition keeps the rest of 12.1 ns (period less
uncertainty). For ``cell_in`` the top side is the pin budget of 5.0 ns,
the pin buffer and the 16 um drop (0.3 ns) and the skew. ``obj_data`` is
the exception. The compaction is the long side of that path, and the
partition keeps only the 2.1 ns that its output register and buffer need.
Because one set of budgets must hold in all four contexts, the distances
are those of the outer partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 8 30 12 10 12

   * - Port
     - Dir
     - Top end of the path
     - Distance
     - Budget (ns)
     - Partition (ns)
   * - ``cell_in``
     - in
     - South pins
     - 16 um
     - 6.0
     - 6.1
   * - ``beat``, ``tap_sel``, ``density``, ``core_rst_n``
     - in
     - Registers and reset synchroniser, south band centre
     - 1.0 mm
     - 2.5
     - 9.6
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - Register block, east end
     - 1.6 mm
     - 3.5
     - 8.6
   * - ``tap_cells``
     - out
     - Tap select and register (1.4 ns of select)
     - 1.0 mm
     - 4.0
     - 8.1
   * - ``obj_data``
     - out
     - Compaction register (about 6 ns of logic)
     - 1.0 mm
     - 10.0
     - 2.1
   * - ``cfg_rdata``
     - out
     - Register block (1.4 ns of select)
     - 1.6 mm
     - 4.5
     - 7.6

The output register for ``obj_data`` must therefore sit by the north edge
of the partition. The scan ports are timed only in the scan mode, at
40 ns, with 15 ns on each side as a first cut. ``scan_en`` and
``test_mode`` are constant in each mode, and ``module_id`` is tied. On the
minimum side we count the skew against the partition. Hold across the
boundary is then repaired inside the partition, once for all four copies.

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

``core_clk`` enters at the middle of the south edge and runs north up the
channel between P1 and P2 to a trunk in the south band. From the trunk the
tree feeds the four partition clock pins, the top registers and both clock
pins of each macro. Inside each partition a separate tree runs from its
clock pin, and the top tree is balanced to that insertion delay. The arrival
at a partition pin plus the insertion inside the partition must then equal
the arrival at the top registers and at the macro pins. The macro clock pins
are sinks of the same tree as the top registers and not of a separate macro
tree, since a macro has no internal clock tree to balance.

The specification allows at most 6.0 ns of insertion to every flop and
macro clock pin. These are the planning figures at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 48 14 16

   * - Segment
     - Length
     - Delay (ns)
   * - Pin to the trunk, up the P1 to P2 channel
     - 0.9 mm
     - 0.9
   * - Trunk to the partition clock pins (P1 and P2 padded to match P0
       and P3)
     - 0.8 mm
     - 0.8
   * - Inside the partition, pin to flops through one clock gate
     - 1.0 mm
     - 2.3
   * - Total to the partition flops
     -
     - 4.0
   * - Trunk to the top sinks, padded so that they also arrive at 4.0 ns
       (the farthest, at the east end of the north band, is 2.0 mm away)
     - 2.0 mm
     - 3.1

All sinks of ``core_clk`` then land near 4.0 ns, 2.0 ns inside the
limit. The ``hclk`` tree serves only the AHB slave at the east end, about
0.3 mm from its pin, and we plan about 1 ns.

The skew across partitions and macros must stay within 0.7 ns. We share
it out as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Share
     - Skew (ns)
   * - Spread inside one partition
     - 0.25
   * - Mismatch between the four partition clock pins
     - 0.10
   * - Top registers and macro pins against the mean partition arrival
     - 0.25
   * - Reserve
     - 0.10
   * - Total
     - 0.70

Sign-off also holds the registers on port paths within 0.5 ns of the
mean arrival, which this split keeps. Insertion and skew are measured on
flat timing of the assembled core, where partition flops, top flops and
macro pins are seen together.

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

The top straps are met4 (vertical) and met5 (horizontal). The partition
grid has met1 rails and met4 straps, which end in met4 pins. The top joins
the partition pins and the met4 supply pins of the macros from met5. The
core is fed from the chip ring at its four edges, and the sources for the
IR analysis are therefore the strap ends on the core boundary.

The specification allows 3% of static drop per rail, assuming 6 mW per SRAM,
24 mW for the four. Each level is analysed alone. The partition is fed at its met4 pins, and the
top is analysed from the core boundary to the partition pins and the macro
pins. Because a cell in a partition sees the two drops in series, the 3% is
shared out as 2% for the top (36 mV of 1.8 V) and 1% for the partition (18
mV), and both are locked in the specification's limits. The top gets the
larger share because its straps carry the current of the whole core over
about 0.9 mm from the edges to the centre of the south band. The partition
straps carry only the current of one partition to the nearest met5 via. The
strap widths and pitch are set from the first IR analysis with the activity
of the workload run.

Scan
----

The design has 11 scan chains, with ports on the west edge. Chain
2p + j is chain j of partition p, chains 8 and 9 hold the top ``core_clk``
registers, and chain 10 holds the ``hclk`` registers. The partition's 2,323
registers give its two chains about 1,160 flops each. The top's core
chains are longer, about 2,050 flops each on the estimate of 4,200 top
registers, and one load takes about 82 us at 25 MHz. The scan ports are
declared in the RTL of both levels with their outputs tied low, and the
chains are stitched by location after placement. No chain ends on the
first flop of a synchroniser, and the macros are not on any chain.

Planning figures
----------------

The partition figures rest on its first synthesis at 16 lanes (16,373
cells, 2,323 registers and 141,359 um2, measured), with the scan swap and
the ``scan_en`` tree added as an estimate. The top's own figures (18,400
cells, 4,200 registers, 212,000 um2 with scan) are a planning estimate
scaled from its first synthesis at 24 lanes. The height of the south band,
the length of the top scan chains and so the die height follow from it,
and they are recomputed from the top's first synthesis at 16. The wire, gate and clock delays above come from
the slow Liberty tables with a simple repeater model and are planning
figures until the first placement and clock tree. The SRAM macros have a
typical Liberty view only, so every figure on a macro path is an estimate
and carries the 10% derate.
