Interface
=========

Pilotfish-STC is seen from outside as the top level ``stc_top``. This page
gives everything that can be observed at its ports and registers, cycle by
cycle, so that the design can be verified from it. The partition
``stc_part`` is described at the end, because the top's floorplan and the
partition's port budgets depend on it.

``LANES``, the number of trigger cells a module sends per cycle, is 24.
Where a figure depends on it, the formula is given too, and both levels also
build at the other legal value, 16, which releases 1.0 to 1.2 used.

Three versions of the design are described. Version 1 was the design of
releases 1.0 to 1.1, built at 16 lanes. Version 2 adds the register
``TRUNC_COUNT``, which counts truncated frames, and reads 2 in the version
field of ``ID``. It was made in release 1.2 as a functional change of the
routed top, and from release 2.0 on it is the design, built at 24 lanes.
Version 3 adds ``STATUS.PHASE_LOST``, which records a BCR that moved a beat
phase that was already set, and reads 3 in the version field of ``ID``. It
is made in release 2.2 as a metal-only change of the routed top of release
2.1. Nothing else differs between the versions: registers, objects, latency
and throughput are those of version 2. Where this page says nothing of a
version, the text holds for all of them.

Cycle numbering
---------------

All core-domain timing counts rising edges of ``core_clk``. Cycle *n* is the
clock period that starts at rising edge *n*. A value "at the pins in cycle
*n*" is sampled by rising edge *n* + 1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south, middle
     - core clock, 80 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``mod0_cells`` .. ``mod3_cells``
     - in
     - 7 x LANES (168)
     - core_clk
     - south, in module order
     - one beat of trigger-cell codes per cycle for each module
   * - ``fast_cmd``
     - in
     - 2
     - core_clk
     - north
     - fast command
   * - ``slot_data``
     - out
     - 96
     - core_clk
     - north
     - four 24-bit output slots
   * - ``slot_first``
     - out
     - 1
     - core_clk
     - north
     - first cycle of an output frame
   * - ``slot_trunc``
     - out
     - 1
     - core_clk
     - north
     - the frame dropped objects
   * - ``hclk``
     - in
     - 1
     -
     - east
     - AHB-Lite clock, 50 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - east
     - AHB-Lite reset, active low, released on an ``hclk`` edge
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``
     - in
     - 1, 2, 1, 3, 1
     - hclk
     - east
     - AHB-Lite control
   * - ``haddr``
     - in
     - 16
     - hclk
     - east
     - byte address
   * - ``hwdata``
     - in
     - 32
     - hclk
     - east
     - write data
   * - ``hrdata``
     - out
     - 32
     - hclk
     - east
     - read data
   * - ``hreadyout``, ``hresp``
     - out
     - 1, 1
     - hclk
     - east
     - AHB-Lite response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - west
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - per chain
     - west
     - scan chains

In the functional mode ``scan_en`` and ``test_mode`` are 0. The scan
outputs are tied low in the RTL and are driven only once the chains are
stitched in the layout. Chains 0 to 7 belong to the partitions (chain
2p + j is chain j of partition p), chains 8, 9 and 11 hold the top's
``core_clk`` registers and chain 10 its ``hclk`` registers.

Trigger-cell data
-----------------

A module has 2 x LANES = 48 trigger cells, laid out as a grid 8 cells wide
and LANES / 4 = 6 rows high. Cell *c* is in row *c* / 8 and column *c* mod 8, row 0 being
the south row and column 0 the west column. A crossing is two consecutive
cycles, beat 0 and beat 1. In beat *b*, bits 7i+6 .. 7i of ``modM_cells``
hold lane *i*, which is cell b x LANES + i of module M. Beat 0 therefore
carries rows 0 to 2 and beat 1 rows 3 to 5.

Each cell is a 7-bit code {e[3:0], m[2:0]}. It stands for an energy in
half-LSB units:

.. list-table::
   :header-rows: 1

   * - Exponent
     - Energy
   * - e = 0
     - 2m
   * - e = 1
     - 16 + 2m
   * - e >= 2
     - (17 + 2m) << (e - 1)

The largest code, 127, stands for 507,904, so every energy fits 19 bits.
The same code is used for object energies. An energy *E* is encoded as the
largest code whose energy is at most *E*, so energies of 507,904 and more
give 127, and energies of 0 and 1 give 0.

Fast command and the beat phase
-------------------------------

``fast_cmd`` is sampled every cycle. Code 1 is the bunch-counter reset
(BCR). Codes 0, 2 and 3 do nothing.

A BCR at the pins in cycle *c* declares that the crossing whose beat 0 is at
the module inputs in cycle *c* + 8 has bunch number 0. From then on beat 0
falls on cycles *c* + 8 + 2j. The bunch number rises by one with each
crossing and wraps to 0 after ``ORBIT`` - 1: the next number after *n* is 0
when *n* + 1 equals ``ORBIT`` (in 12 bits), and *n* + 1 modulo 4096
otherwise.

A BCR is *in phase* when the current beat phase already puts beat 0 in cycle
*c* + 8. It then only reloads the bunch counter, and every crossing is
processed as usual. The crossings with beat 0 in cycles *c* + 4 and *c* + 6
keep the numbers that the counter gives them.

A BCR that is not in phase *moves the phase*. So does the first BCR after a
core reset, because until then there is no phase. A BCR that moves the
phase has these effects, and they are all that happens to the crossings in
flight:

- The output pins show empty slots (all zero), ``slot_first`` low and
  ``slot_trunc`` low in cycles *c* + 5 to *c* + 18. The first frame after it
  is that of bunch 0, starting in cycle *c* + 19.
- Beats at the module inputs in cycles *c* - 1 to *c* + 7 update neither the
  pileup table nor the running sums.
- The crossings with beat 0 in cycles *c* + 4 and *c* + 6 are transition
  crossings. They advance no pointer, and their frames fall inside the
  blanked cycles.

From the fall of ``core_rst_n`` the output pins stay blank (empty slots,
``slot_first`` and ``slot_trunc`` low) up to cycle *c* + 18 of the first
BCR after the reset, no update is made and no pointer moves. Two BCRs less
than 8 cycles apart are not supported, and the effect of the second one is
not specified. ``STATUS.PHASE_VALID`` shows that the phase has been set.
It rises at edge *c* + 3 of the first BCR after a core reset.

A BCR that moves a phase that was already set means that the fast-command
stream and the module data disagree, and in versions 1 and 2 the blanked
cycles are the only trace of it. Version 3 records it in
``STATUS.PHASE_LOST``. The BCR acts in cycle *c* + 2, and the bit is set at
the rising edge that ends that cycle, edge *c* + 3, when ``PHASE_VALID`` is
already 1 in cycle *c* + 2. The first BCR after a core reset sets the phase
and not ``PHASE_LOST``, and a BCR in phase sets neither. The bit stays 1
until software writes 1 to it or the core is reset.

A read returns ``STATUS`` as it stands at one ``core_clk`` edge during the
transfer (see "AHB-Lite slave"), so ``PHASE_LOST`` can first be read in
cycle *c* + 3. A read whose address phase is taken after rising edge
*c* + 3 returns 1, a read that ends before that edge returns 0, and a read
that spans it may return either. For example, a BCR at the pins in cycle
100 that moves the phase sets the bit at edge 103, 37.5 ns after edge 100,
and a read whose address phase is taken by an ``hclk`` edge after that
returns ``STATUS`` = 0x0000_0017 (clear done, phase valid, table ready, no
truncated frame). We checked the cycle in the simulator with a copy of the
run ``+test=phase_lost`` that also printed the edge at which the core
answered each read of its read sweep (24 reads across a phase move). The 8
reads answered with ``STATUS`` as it stood in cycle *c* + 2 or earlier
returned 0, and the 16 answered from cycle *c* + 3 on returned 1.

Bunch classes
-------------

Sixteen ranges ``RANGE0`` to ``RANGE15`` each hold a first and a last bunch
number. A crossing takes the class of the lowest-numbered range with
first <= bunch <= last, and class 0 if none matches. A range whose first
number is above its last number matches nothing, which is the reset state.

Objects
-------

Each module gives LANES / 2 = 12 objects per crossing, one for each
super-cell position. An object is 24 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:22
     - module number
   * - 21:17
     - footprint code
   * - 16:12
     - x centroid, in eighths of a cell from the footprint's south-west cell
   * - 11:7
     - y centroid, in eighths of a cell from the footprint's south-west cell
   * - 6:0
     - energy code

An object is *empty* when its energy code is 0. An empty object is all
zero, takes no slot and does not count towards truncation.

Cell energies
~~~~~~~~~~~~~

The energy of cell *c* after pileup subtraction is

   max(energy(code) - floor(density x W[k] / 64), 0)

where ``density`` is the module's density for this crossing (see "Median
update and density"), ``W[k]`` is the module's cell-area weight number *k*
(8 bits, 64 stands for 1.0) and *k* is the cell's 2-bit weight index.

Super-cells
~~~~~~~~~~~

Super-cell *s* covers cells (2r, 2q), (2r, 2q + 1), (2r + 1, 2q) and
(2r + 1, 2q + 1), given as (row, column), where r = s / 4 and q = s mod 4.
The super-cells form a grid of 4 columns by LANES / 8 = 3 rows (2 rows at
``LANES`` = 16). Super-cells 4 to 7 form the middle row. It covers cell rows
2 and 3, so each of its super-cells takes its south cells from beat 0 and its
north cells from beat 1. With the cell energies SW, SE, NW and NE:

- energy E = SW + SE + NW + NE,
- x moment X = SE + NE,
- y moment Y = NW + NE.

Cold merge
~~~~~~~~~~

A super-cell is cold when E < ``COLD``, so an empty super-cell is cold
whenever ``COLD`` is above 0 and can be merged like any other. Super-cells are visited in index
order. A cold super-cell *s* that is not yet merged is merged with its east
neighbour *s* + 1 if *s* is not in column 3 and *s* + 1 is cold and not yet
merged. Otherwise it is merged with its north neighbour *s* + 4 if *s* is
not in the top row and *s* + 4 is cold and not yet merged. The neighbour is
then merged too.

An east pair has E = E(s) + E(s+1), X = X(s) + X(s+1) + 2 E(s+1) and
Y = Y(s) + Y(s+1). A north pair has E = E(s) + E(s+4), X = X(s) + X(s+4)
and Y = Y(s) + Y(s+4) + 2 E(s+4). The moments are therefore taken about the
pair's own south-west cell.

Position *s* holds the object of super-cell *s* if *s* stays single, the
pair's object if *s* starts a pair, and an empty object if *s* was merged
into the pair of an earlier super-cell.

Footprint codes
~~~~~~~~~~~~~~~

Codes are numbered in order of the footprint's south-west super-cell, and
for one super-cell in the order single, east pair, north pair, skipping the
pairs that do not exist. Code order is therefore the position order.

.. list-table::
   :header-rows: 1

   * - SW super-cell
     - single
     - east pair
     - north pair
   * - 0, 1, 2
     - 3s
     - 3s + 1
     - 3s + 2
   * - 3
     - 9
     -
     - 10
   * - 4, 5, 6
     - 11 + 3(s - 4)
     - 12 + 3(s - 4)
     - 13 + 3(s - 4)
   * - 7
     - 20
     -
     - 21
   * - 8, 9, 10
     - 22 + 2(s - 8)
     - 23 + 2(s - 8)
     -
   * - 11
     - 28
     -
     -

Each row below the top has 11 codes and the top row has 7, so there are
11 x (LANES / 8 - 1) + 7 = 29 codes. At ``LANES`` = 16 there is no middle
row. Super-cells 4 to 7 are then the top row, with codes 11 + 2(s - 4) and
12 + 2(s - 4) for s = 4 to 6 and 17 for super-cell 7, which makes 18.

Centroid and energy
~~~~~~~~~~~~~~~~~~~

The energy code is the code of E. If it is 0, the object is empty.
Otherwise x = floor(8 X / E) and y = floor(8 Y / E), with the full E, and
the module number comes from the module's input port (module M at
``modM_cells``). A single super-cell gives centroids of 0 to 8 and a pair
up to 24 along its length.

Output frames
-------------

The 4 x LANES / 2 = 48 objects of a crossing are taken in order of module and then
position (which is also footprint code order). The first eight nonempty
objects fill slots 0 to 7 in that order. Unused slots are zero.
``slot_trunc`` is 1 in both cycles of the frame when more than eight
objects were nonempty.

For the crossing whose beat 0 is at the module inputs in cycle *T*, slots 0
to 3 are at the output pins in cycle *T* + 11 with ``slot_first`` = 1, and
slots 4 to 7 in cycle *T* + 12 with ``slot_first`` = 0. Slot 4i + j is in
``slot_data[24j+23:24j]`` in the frame's cycle i. The last beat is at the
inputs in cycle *T* + 1, so the latency is 11 cycles. Up to release 1.2
the frame came a cycle earlier, in cycles *T* + 10 and *T* + 11.

A frame is sent for every crossing once the phase is set, empty or not.
``STATUS.TRUNC_SEEN`` is set by every frame sent with ``slot_trunc``, and in
version 2 ``TRUNC_COUNT`` counts each such frame once. The count and the
flag take the frame at the rising edge that ends its first cycle, the
cycle in which ``slot_first`` = 1 and ``slot_trunc`` = 1 are at the pins.
For example, a crossing with eleven nonempty objects sends slots 0 to 7
with ``slot_trunc`` = 1, sets ``TRUNC_SEEN`` and adds one to
``TRUNC_COUNT``.

Median update and density
-------------------------

The pileup table holds a 16-bit estimate for each class, module and cell,
in half-LSB units. The running sum of module *m* and class *k* is the sum
of the module's 2 x LANES = 48 estimates of that class, kept in 24 bits (modulo 2^24).

Each class *k* has a 3-bit pointer P[k]. Its bits 2:1 are a module *m* and
bit 0 a lane half *h*. For a crossing of class *k*, both beats use the
pointer as it stands at its beat 0. In beat *b*, the update takes the
LANES / 2 cells of lanes (LANES / 2) h to (LANES / 2) h + LANES / 2 - 1 of
module *m*. For each cell, with *E* the energy of its code (no pileup
subtracted) and *e* its estimate:

- if E > e, the estimate becomes min(e + ``STEP``, 65535);
- if E < e, it becomes max(e - ``STEP``, 0);
- otherwise it is kept.

The differences of the LANES / 2 estimates are added to the running sum of
module *m* and class *k*. The table write and the sum update of one beat are
made together or not at all.

A beat is *issued* when ``CTRL.UPDATE_EN`` is 1, the hardware clear is done,
the phase is set, the beat belongs to a crossing that is not a transition
crossing, and it lies outside cycles *c* - 1 to *c* + 7 of every BCR that
moved the phase. After a crossing whose beat 1 was issued, P[k] advances by
one, modulo 8. Every class therefore visits all 4 x 2 x LANES = 192 cells in 8 of its
own crossings, whatever the length of its range. When ``UPDATE_EN`` changes
while traffic runs, the first beat that sees the new value is not
specified.

The density of module *m* for the crossing with beat 0 in cycle *T* is

   min(floor(S / (2 x LANES)), 65535)

where the divisor 2 x LANES is 48 and *S* is the running sum of module *m*
and of the crossing's class, including the updates of every beat at the
module inputs up to cycle *T* - 9 and none later.

Pileup table layout
~~~~~~~~~~~~~~~~~~~

The table is held in LANES / 4 = 6 memories of 256 words of 32 bits. Word
{class[3:0], pointer[2:0], beat} of memory *j* holds two estimates of module
m = pointer[2:1], lane half h = pointer[0] and beat *b*: bits 15:0 hold
lane (LANES / 2) h + 2j and bits 31:16 lane (LANES / 2) h + 2j + 1. The
row-major cell number of lane *i* in beat *b* is b x LANES + i. For
example, bits 31:16 of word 11 of memory 5 hold the estimate of class 0 for
module 2, lane 23 of beat 1, which is cell 47.

Hardware clear
~~~~~~~~~~~~~~

After a core reset the table, the running sums and the pointers are
cleared in 256 cycles. ``STATUS.CLEAR_DONE`` then rises. Every crossing
whose frame is sent before ``CLEAR_DONE`` uses a density of 0.

AHB-Lite slave
--------------

The slave accepts only 32-bit transfers (``hsize`` = 2) at word-aligned
addresses. A transfer starts when ``hsel``, ``htrans[1]`` and ``hready`` are
1. Each transfer crosses into the core domain by a four-phase handshake, so
the slave inserts wait states (``hreadyout`` = 0) until the core domain has
answered. The number of wait states is not fixed. At the rated clocks it
is at most 15, and at most 17 for a transfer that a core reset ends with
ERROR. The next transfer waits until the handshake has returned to idle.
``hrdata`` holds read data in the cycle in which a read ends with OKAY.

The core domain takes each transfer at one ``core_clk`` edge inside it, and
which edge is not specified. A write takes effect at that edge, and a read
returns the registers as they stand in the cycle that the edge starts.

A transfer ends with the two-cycle ERROR response when:

- ``hsize`` is not 2, ``haddr[1:0]`` is not 0, or ``haddr`` is not in the
  register map;
- the core domain is in reset, as the slave sees it;
- it accesses the pileup table or a running sum while ``STATUS.TABLE_READY``
  is 0.

An ERROR transfer has no effect. Writes to read-only registers and to
unused bits are ignored, and unused bits read as 0. ``TRUNC_COUNT`` (RC) is
read-only except that a write clears it.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x5354_0318 (0x5354_0310 at ``LANES`` = 16)
     - 31:16 0x5354, 15:8 version (1 in releases 1.0 to 1.1, 2 in releases
       1.2 to 2.1, 3 from release 2.2), 7:0 ``LANES``
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - 0 ``UPDATE_EN``
   * - 0x0008
     - ``STATUS``
     - RO, bits 3 and 4 W1C (a new frame with ``slot_trunc``, or a phase
       move, wins over a clear in the same cycle)
     - 0
     - 0 ``CLEAR_DONE``, 1 ``PHASE_VALID``, 2 ``TABLE_READY``, 3 ``TRUNC_SEEN``,
       4 ``PHASE_LOST`` (version 3)
   * - 0x000C
     - ``ORBIT``
     - RW
     - 3564
     - 11:0 orbit length in crossings
   * - 0x0010
     - ``STEP``
     - RW
     - 1
     - 7:0 median step
   * - 0x0014
     - ``TRUNC_COUNT`` (version 2)
     - RC: a write of any data clears it
     - 0
     - 15:0 frames sent with ``slot_trunc`` = 1 since the last core reset or
       write to this register, held at 65535
   * - 0x0040 + 4k
     - ``RANGEk``, k = 0..15
     - RW
     - 0x0000_0FFF
     - 11:0 first bunch, 27:16 last bunch
   * - 0x0080 + 0x20 m + 4r
     - partition *m* register *r*, r = 0..4 (0..LANES/8 + 1)
     - RW
     - 0
     - see the partition registers
   * - 0x0100 + 4(16 m + k)
     - ``SUMm_k``
     - RW when ready
     - 0 after the clear
     - 23:0 running sum of module *m*, class *k*
   * - 0x8000 + 0x400 j + 4w
     - ``TABLEj_w``, j = 0..5 (0..LANES/4 - 1)
     - RW when ready
     - 0 after the clear
     - word *w* of memory *j*, 0x8000 to 0x97FC in all

Version 1 answers a transfer to 0x0014 with ERROR, as it does every address
outside its map. In versions 1 and 2, ``STATUS`` bit 4 is unused: it reads 0
and a write to it is ignored.

``PHASE_LOST`` is set by every BCR that moves a phase that was already set
(see "Fast command and the beat phase"). A write of 1 to bit 4 of
``STATUS`` clears it at the edge at which the core domain takes the write,
and a write of 0 leaves it. A phase move at that same edge wins, as a frame
does over a clear of ``TRUNC_SEEN``, and the bit stays 1. Only the core
reset clears it otherwise. Firmware that reads it as 1 knows that at least
one phase move has blanked 14 cycles of frames since the last clear, and
clears it by writing 0x10 to ``STATUS``.

``TRUNC_COUNT`` counts up by one for each truncated frame and stays at 65535
(0xFFFF) once it gets there, so firmware that reads 65535 knows only that at
least that many frames were truncated. A write clears it at the edge at
which the core domain takes the write. A truncated frame counted at that
same edge wins, as it does over a clear of ``TRUNC_SEEN``, and the count
becomes 1. Firmware that tunes the cold threshold or the weights typically
clears the count, waits a known number of orbits and reads it back.

``TABLE_READY`` is 1 when ``CLEAR_DONE`` is 1, ``UPDATE_EN`` is 0 and no
update is left in the pipeline. Software clears ``UPDATE_EN`` and polls
``TABLE_READY`` before it reads or loads the table. With ``CLEAR_DONE`` at
1, it rises at most five ``core_clk`` edges after the edge that takes the
write clearing ``UPDATE_EN``.

A write to ``TABLEj_w`` changes no running sum, and a write to ``SUMm_k``
no estimate, so software that loads the table writes the matching sums
too.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Bits
   * - 0
     - ``WEIGHTS``
     - 8k + 7 .. 8k: weight W[k], k = 0..3
   * - 1
     - ``COLD``
     - 20:0 cold threshold, in half-LSB units
   * - 2 + i, i = 0 .. 2 (0 .. LANES/8 - 1)
     - ``WSELi``
     - bits 2n + 1 .. 2n: weight index of cell 16i + n

The other offsets of a partition's 0x20 window (r = 5 to 7), and memories
*j* of LANES / 4 and above (6 and 7, at 0x9800 to 0x9FFC), are outside the
register map.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB access to the table or a running sum while updates run
     - ERROR, no effect; the update goes on
   * - AHB access to the table or a running sum during the hardware clear
     - ERROR, no effect; the clear goes on
   * - Configuration write while crossings are in flight
     - The register changes at once. Objects and updates of crossings with
       any beat at the inputs in the 12 cycles before or the cycle of the
       change are not specified. Later crossings use the new value
   * - ``RANGEk`` or ``ORBIT`` write while traffic runs
     - Classes and bunch numbers of the crossings with beat 0 at the inputs
       up to five cycles after the edge that takes the write are not
       specified. Later crossings count on from the last of them with the
       new value
   * - ``SUMm_k`` write while crossings run
     - The densities of crossings with beat 0 at the inputs in the 12
       cycles after the write are not specified. Later crossings use the
       written sum
   * - BCR while updates are in flight
     - In phase: no effect on them. Moving the phase: see "Fast command and
       the beat phase"
   * - ``TRUNC_COUNT`` write and a counted frame in the same cycle
     - The frame wins: the count becomes 1 (version 2)
   * - Write of 1 to ``STATUS.PHASE_LOST`` and a phase move that sets it at
       the same edge
     - The phase move wins: the bit stays 1 (version 3)
   * - ``STATUS`` read while a phase move sets ``PHASE_LOST``
     - The read returns ``STATUS`` at one ``core_clk`` edge during the
       transfer, so ``PHASE_LOST`` reads 0 or 1 when edge *c* + 3 of the
       BCR falls inside the transfer. A read whose address phase is taken
       after that edge reads 1 (version 3)
   * - ``hresetn`` alone while ``PHASE_LOST`` is 1
     - The bit stays 1, and a read in the first ``hclk`` cycle after
       ``hresetn`` rises returns it (version 3)
   * - ``core_rst_n`` alone while ``PHASE_LOST`` is 1
     - The bit is 0 from the first transfer that the slave serves after the
       reset. The first BCR after the reset sets the phase and not
       ``PHASE_LOST`` (version 3)
   * - ``TRUNC_COUNT`` read while truncated frames are sent
     - The read returns the count at one ``core_clk`` edge during the
       transfer. Whether a frame counted during the transfer is included is
       not specified; the next read includes it (version 2)
   * - ``hresetn`` during an AHB transfer
     - The transfer is abandoned. The core domain can still take the
       request until it has seen ``hresetn`` through its synchroniser, up
       to three ``core_clk`` edges later. A request it takes is completed
       with the address and data of that transfer; otherwise the transfer
       has no effect
   * - ``core_rst_n`` during an AHB transfer
     - If the acknowledge reaches the slave before the slave sees the
       reset through its synchroniser, the transfer ends with its own
       answer, because the core-side read data and error registers are not
       reset. A write that ended so is then cleared by the reset like every
       other register. Otherwise the slave ends the transfer with ERROR,
       and a write that the core domain made before the reset is cleared
       by it

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
   * - ``core_rst_n``
     - 4 ``hclk`` periods (80 ns)
     - every core-domain register that holds state or control, the
       partitions, the bunch counter, the phase, the registers of the
       register map (``TRUNC_COUNT`` to 0 in version 2, ``PHASE_LOST``
       to 0 in version 3) and the pointers;
       then the hardware clear runs
   * - ``hresetn``
     - 4 ``hclk`` periods (80 ns)
     - the AHB slave's control and handshake registers
   * - both
     - 4 ``hclk`` periods (80 ns), in any order
     - both of the above

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchroniser. When it is first sampled high at edge *n*, the core domain
leaves reset after edge *n* + 1, so ``fast_cmd`` is sampled from edge
*n* + 2 on. The slave sees ``core_rst_n`` through a two-flop synchroniser
of its own in the ``hclk`` domain, for its fall as for its rise. Every
transfer that starts after ``core_rst_n`` falls, up to at most three
``hclk`` edges after it rises, ends with ERROR, and every transfer that
starts later is served. The slave drops a request that waits for its
acknowledge at most four ``hclk`` edges after ``core_rst_n`` falls.

``hresetn`` is used directly by the slave, so a transfer in the first
``hclk`` cycle after ``hresetn`` rises is taken. While ``hresetn`` is low
the slave drives ``hreadyout`` 1 and ``hresp`` 0. The core domain sees it
through a synchroniser and abandons its side of the handshake.

The address, write data and read data registers of the handshake have no
reset. They are loaded only by a new transfer, so a transfer abandoned by
either reset completes with its own values or not at all. ``hrdata`` is
therefore unknown until the first read completes. The minimum lengths
cover a two-flop view of the other domain's reset, with one edge lost to
metastability and one edge to act. For ``core_rst_n`` that is four
``hclk`` periods, in which the slave drops its request before the core
domain leaves reset. For ``hresetn`` it is about 50 ns of ``core_clk``
edges, and we give it the same minimum so that one figure serves both.

No port takes a transfer while the logic behind it is in reset. AHB
transfers end with ERROR, and module data and fast commands are ignored
until the first BCR after the core reset. ``TRUNC_COUNT`` is therefore 0
from the core reset until the first truncated frame, which leaves the pins
no earlier than 19 cycles after the first BCR, and a transfer served before
that reads 0. A core reset in the middle of a count clears it, whatever was
counted before. The AHB reset alone leaves the count as it is. The same
holds for ``PHASE_LOST`` in version 3: the core reset clears it, and
``hresetn`` alone leaves it.

In test mode (``test_mode`` = 1) the synchronisers of the core reset in
both domains are bypassed and the clock gates are held open. The core reset
then acts and releases at once in both domains, so that with ``hresetn``
high a transfer that starts in the first ``hclk`` cycle after
``core_rst_n`` rises is served. A register behind
a clock gate loads on every ``core_clk`` edge, whatever its enable. The
partition registers of all four modules therefore take the configuration
write data on every edge, and that data is the ``hwdata`` of the last
transfer that the slave passed to the core, a read's included. After a write
of a word to any partition register, every partition register of every
module reads back that word cut to its width, as long as the following reads
carry the same ``hwdata``. Test mode serves structural test, and the top's
trigger outputs (``slot_data``, ``slot_first`` and ``slot_trunc``) are not
specified in it, nor are ``STATUS.TRUNC_SEEN``, ``TRUNC_COUNT``,
``RANGEk`` and ``SUMm_k``. The
partition's own outputs are, with ``scan_en`` = 0 (see "Partition
``stc_part``").

Partition ``stc_part``
----------------------

The partition serves one module and is free-running: every cycle's input is
processed, and the top knows which outputs belong to a crossing. It uses
``core_rst_n`` from the top's synchroniser as a synchronous reset, which
clears its configuration registers and its beat flags.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing
   * - ``cell_in``
     - in
     - 7 x LANES (168)
     - the module's beat, as at the top's pins in the same cycle
   * - ``beat``
     - in
     - 1
     - 0 in the cycles in which ``cell_in`` holds beat 0, any sequence
       allowed
   * - ``tap_sel``
     - in
     - 1
     - lane half to copy to ``tap_cells``, in the same cycle as ``cell_in``
   * - ``density``
     - in
     - 16
     - sampled in cycles with ``beat`` = 1, for the rows that follow
   * - ``tap_cells``
     - out
     - 7 x LANES / 2 (84)
     - cycle t + 2: the lanes of half ``tap_sel`` of ``cell_in``, both of
       cycle t
   * - ``obj_data``
     - out
     - 24 x LANES / 4 (144)
     - cycle t + 6: half of the objects of the crossing formed in cycle t or
       t - 1; object i of a cycle in bits 24i + 23 .. 24i
   * - ``module_id``
     - in
     - 2
     - tied, module number
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 4, 32
     - a write in cycle n takes effect at edge n + 1
   * - ``cfg_rdata``
     - out
     - 32
     - register ``cfg_addr`` of cycle n, in cycle n + 1
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - two chains

The rules below give ``obj_data``, ``tap_cells`` and ``cfg_rdata`` in every
cycle, for any sequence on the inputs with ``scan_en`` = 0. A register "as it
stands in cycle n" holds what the edges up to edge n have loaded.

Regular crossings
~~~~~~~~~~~~~~~~~

In normal operation beat 0 of a crossing is at the inputs in cycle *T* and
beat 1 in cycle *T* + 1, and ``density`` carries the crossing's density in
cycle *T* - 1, together with beat 1 of the crossing before. The crossing's
objects, as given in "Objects", come out at positions 0 to LANES / 4 - 1
(0 to 5) in cycle *T* + 7 and at positions LANES / 4 to LANES / 2 - 1 (6 to
11) in cycle *T* + 8.
This follows from the general rules below.

Rows and crossings
~~~~~~~~~~~~~~~~~~

Input cycle *t* *counts as beat 1* when ``beat`` is 1 in cycle *t* and
``core_rst_n`` is high in cycles *t* and *t* + 1. Every other cycle counts as
beat 0.

Every input cycle *t* gives a *row* of LANES cell energies. Lane *i* of the
row is

   max(energy(code) - P[k], 0)

where *code* is lane *i* of ``cell_in`` in cycle *t*, *k* is the weight index
of cell b x LANES + i in ``WSEL`` as it stands in cycle *t* + 1, *b* is
``beat`` in cycle *t*, and P[k] is pileup product *k* as it stands in cycle
*t* + 1.

The partition also keeps one *held row*. Three registers load only on a
condition, and each holds its value at the other edges:

.. list-table::
   :header-rows: 1

   * - Register
     - Loads at edge *e* when, in normal operation
     - Value loaded
   * - partition register *r*
     - ``core_rst_n`` is low in cycle *e* - 1, or cycle *e* - 1 writes
       register *r*
     - 0 if ``core_rst_n`` is low in cycle *e* - 1, else ``cfg_wdata`` of
       cycle *e* - 1 cut to the register's width
   * - pileup products
     - ``beat`` is 1 and ``core_rst_n`` is high in cycle *e* - 2
     - P[k] = floor(D x W[k] / 64) for k = 0 .. 3, with D the ``density``
       of cycle *e* - 2 and W[k] from ``WEIGHTS`` as it stands in cycle
       *e* - 1
   * - held row
     - cycle *e* - 3 counts as beat 0
     - the row of cycle *e* - 3

A row therefore uses the density of the last cycle before it in which
``beat`` was 1 and ``core_rst_n`` high, and the held row in cycle *t* + 2 is
the row of the last cycle before *t* that counts as beat 0.

The *crossing formed in cycle t* has the held row as it stands in cycle
*t* + 2 as cells 0 to LANES - 1 and the row of cycle *t* as cells LANES to
2 x LANES - 1. Its objects follow "Super-cells", "Cold merge", "Footprint
codes" and "Centroid and energy" from these cell energies, with ``COLD`` as
it stands in cycle *t* + 2 and the module number from ``module_id``.

``obj_data`` in cycle *t* + 6 holds:

- positions 0 to LANES / 4 - 1 of the crossing formed in cycle *t*, if cycle
  *t* counts as beat 1;
- positions LANES / 4 to LANES / 2 - 1 of the crossing formed in cycle
  *t* - 1, if cycle *t* counts as beat 0.

Object *i* of a cycle is the first of these positions plus *i*. Every field
of the objects shown in a cycle, the centroids included, comes from that one
crossing. Three beat sequences show how this works:

- Beats 0, 1 in cycles *T* and *T* + 1, then beat 0 in *T* + 2: the
  crossing formed in *T* + 1 is that of cycles *T* and *T* + 1, and it fills
  cycles *T* + 7 and *T* + 8.
- Beat 1 repeated, beats 0, 1, 1, 0 in cycles *T* to *T* + 3: cycle
  *T* + 7 shows positions 0 to 5 of the crossing of cycles *T* and *T* + 1,
  and cycles *T* + 8 and *T* + 9 show all of the crossing of cycles *T* and
  *T* + 2. Positions 6 to 11 of the crossing of cycles *T* and *T* + 1 never
  appear. Rows *T* and *T* + 1 use the density of cycle *T* - 1, and row
  *T* + 2 that of cycle *T* + 1.
- Beat 0 repeated, beats 1, 0, 0, 1 in cycles *T* - 1 to *T* + 2: cycle
  *T* + 7 shows positions 6 to 11 of the crossing formed in cycle *T*, whose
  cells 24 to 47 are row *T*, taken with the weight indices of cells 0 to 23
  because its ``beat`` was 0. Cycles *T* + 8 and *T* + 9 show the crossing of
  cycles *T* + 1 and *T* + 2.

``tap_cells`` in cycle *t* + 2 holds lanes (LANES / 2) h to
(LANES / 2) h + LANES / 2 - 1 of ``cell_in`` in cycle *t*, with *h* the
``tap_sel`` of cycle *t*, lane (LANES / 2) h + j in bits 7j + 6 .. 7j.

``cfg_rdata`` in cycle *n* + 1 holds partition register ``cfg_addr`` of cycle
*n* as it stands in cycle *n*, with unused bits 0, so a write in cycle *n* is
not seen. Addresses 2 + LANES / 8 to 15 (5 to 15) are outside the register
map and read 0.

Reset
~~~~~

A cycle with ``core_rst_n`` low clears every partition register at the next
edge, and a write in that cycle is lost. It also makes itself and the cycle
before it count as beat 0, and the products are not loaded from it. Nothing
else is reset, so the outputs follow the rules above during a reset and
after it. There is one more effect. When cycle *t* counts as beat 0 and
``core_rst_n`` is low in cycle *t* + 2, each nonempty object shown in cycle
*t* + 6 carries a footprint code from the lower positions. Object *i* is then
given the single code of position *i*, plus 1 if it is an east pair and 2 if
it is a north pair.

The data path has no reset (the input stage, the products, the rows, the
held row and the stages after them up to ``obj_data``), and neither have the
``tap_cells`` and ``cfg_rdata`` registers. The partition registers are
cleared only by ``core_rst_n``. After power-up, with cycle 0 the first cycle
in which the inputs are driven, each value is unknown until it is loaded from
known values:

- ``tap_cells`` is known from cycle 2.
- A partition register is known from its first load, by a reset, a write or
  test mode. ``cfg_rdata`` in cycle *n* + 1 is known when the register read
  in cycle *n* is, and outside the register map from cycle 1.
- The products are known after a load at an edge *e* of 2 or more with a
  known ``WEIGHTS`` in cycle *e* - 1. A row is known when the products and
  ``WSEL`` that it uses are. The held row is known after it has loaded a
  known row at an edge of 3 or more. A crossing is known when its two rows
  and its ``COLD`` are. ``obj_data`` is unknown in cycles 0 to 5 and known
  in a later cycle when the crossing that it shows is known.

For example, with ``core_rst_n`` low in cycles 0 to 3 and beat 0 in every
even cycle, the products are first loaded at edge 7 from cycle 5, and
``obj_data`` is known from cycle 13, the first cycle of the crossing of
cycles 6 and 7.

Test mode
~~~~~~~~~

With ``test_mode`` = 1 and ``scan_en`` = 0 the clock gates are held open. The
three registers of the table above then load at every edge *e* for which
``test_mode`` is 1 in cycle *e* - 1, with the values that the table gives:

- Every partition register takes ``cfg_wdata`` of cycle *e* - 1 cut to its
  width, or 0 while ``core_rst_n`` is low, whatever ``cfg_write`` and
  ``cfg_addr`` are. When ``test_mode`` is 1 and ``core_rst_n`` high in cycle
  *n* - 1, ``cfg_rdata`` in cycle *n* + 1 therefore shows the ``cfg_wdata``
  of cycle *n* - 1, cut to the width of register ``cfg_addr`` of cycle *n*
  (0 outside the register map).
- The products are loaded from the ``density`` of cycle *e* - 2 and the
  ``WEIGHTS`` of cycle *e* - 1, so row *t* uses the density of cycle *t* - 1
  and the weights of cycle *t*.
- The held row takes the row of cycle *e* - 3 whatever that cycle counts as,
  so the crossing formed in cycle *t* has rows *t* - 1 and *t*.

``beat`` still chooses the weight indices of each row and the half shown on
``obj_data``, and every other rule above is unchanged.

``scan_en`` = 1 holds every clock gate of the partition open too, whatever
``test_mode`` is. Every register is then clocked at each ``core_clk`` edge
whatever its functional enable, so the registers behind a gate shift with
all the others and no write, beat or reset is needed to open their gates.
The chains exist only in the layout, where a register clocked with
``scan_en`` = 1 takes the value of the register before it on its chain, or
``scan_in`` at the head of the chain. The RTL and the synthesised netlist
have no chains. There a register clocked with ``scan_en`` = 1 takes its
functional input, and the three registers of the table load at every edge
*e* with ``scan_en`` = 1 in cycle *e* - 1, as in test mode.

We specify only what both forms share. When ``scan_en`` returns to 0, the
registers hold what the shift left in them, and the outputs follow the
rules above with these values unknown until they are loaded again from known
values:

- ``tap_cells`` in cycle *n* is unknown when ``scan_en`` is 1 in cycle
  *n* - 2 or *n* - 1, and ``cfg_rdata`` in cycle *n* when it is 1 in cycle
  *n* - 1.
- A row is unknown when ``scan_en`` is 1 in its own cycle or the next. The
  products are unknown after an edge *e* with ``scan_en`` = 1 in cycle
  *e* - 2 or *e* - 1, and the held row after an edge *e* with ``scan_en`` = 1
  in any of cycles *e* - 3 to *e* - 1.
- ``obj_data`` in cycle *n* is unknown when ``scan_en`` is 1 in any of
  cycles *n* - 6 to *n* - 1, and otherwise known when the crossing that it
  shows is known.
- Every partition register is unknown after an edge *e* with ``scan_en`` = 1
  in cycle *e* - 1. There is one exception. When ``scan_en`` has been 1 for
  at least as many cycles in a row as the partition's longer chain has flops
  (Design plan, "Scan"), with ``scan_in`` and ``cfg_wdata`` at 0 in each of
  those cycles, every partition register holds 0 after the last of them.

For example, after such a shift of zeros ``cfg_rdata`` reads 0 at every
address from the second cycle with ``scan_en`` = 0 until a register is
loaded again, even where the registers held other values before the shift.
A test can rely on this to see every gate open without a chain in the
design.
