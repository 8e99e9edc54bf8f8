Detours on the partitions' port nets
=====================================

Each of the four partition copies has 492 signal pins and its clock, and
the top reaches them through input buffers, repeaters and the buffer trees
of shared signals. In release 1.1 the net from ``mod3_cells[73]`` to
``cell_in[73]`` of copy 3 ran 2,866 um of wire for a pin distance of 23 um,
and the bit arrived 2.4 ns after its neighbours. ``make port-detours``
(``scripts/port_detours.py``) looks for such nets in the routed top. It
follows every signal pin through buffers and inverters back to the real
driver of an input, or forward to every real load of an output, and adds
up the routed wire along that chain. On a net with several loads only the
branch from the net's driver to the next cell of the chain counts. A
connection is listed when its wire is more than three times the Manhattan
distance between the two pins and more than 300 um above it. A pin that
cannot be followed, a net without routing or a route that does not join
the two pins fails the check. The limits are options of the script
(``--ratio`` and ``--excess``). The four clock pins are left to the clock
insertion and skew checks.

First 2.0 layout
----------------

We ran the check on the routed top of the first 2.0 layout
(``build/stc_top/6_final.def``, die 2,001 x 2,201 um). It read the design
and followed all 3,294 connections of the 1,968 pins in 10 s on one thread,
with no errors, and listed four::

   DETOUR g_part[0].u_part/test_mode and port test_mode: 2255 um routed for 85 um (26.7 times, 2170 um over)
   DETOUR g_part[1].u_part/test_mode and port test_mode: 1845 um routed for 587 um (3.1 times, 1258 um over)
   DETOUR g_part[3].u_part/cell_in[89] and port mod3_cells[89]: 831 um routed for 22 um (37.9 times, 809 um over)
   DETOUR g_part[0].u_part/scan_en and port scan_en: 883 um routed for 79 um (11.2 times, 804 um over)
   3294 connections, 4 over 3 times and 300 um above the pin distance, 0 errors, 4 clock pins left to the clock tree checks
   FAIL port detours

.. list-table::
   :header-rows: 1

   * - Copy
     - Connections
     - Listed
     - Worst ratio
   * - 0
     - 828
     - 2
     - 26.7 (``test_mode``)
   * - 1
     - 822
     - 1
     - 3.1 (``test_mode``)
   * - 2
     - 822
     - 0
     - 2.5 (``obj_data[45]``)
   * - 3
     - 822
     - 1
     - 37.9 (``cell_in[89]``)

Outside these four and the ``obj_data`` group, no connection runs more
than 2.2 times its distance. The worst ``obj_data`` connection runs 315 um
for 66 um (4.7 times, 249 um over) to a compaction register. With the limits lowered to two times and 150 um, 21
connections are listed, 15 of them ``obj_data`` bits of copies 2 and 3.

Causes
------

``cell_in[89]`` of copy 3 repeats the fault of release 1.1. The input
buffer ``input956`` sits under the pin, but the chain then runs west
through ``load_slew16196`` at x = 1,565 um to the inverter pair
``rebuffer4586`` and ``rebuffer4587`` at x = 1,363 um, in the rows under
copy 2, and back through ``load_slew16324`` at x = 1,759 um to the pin at
x = 1,769 um. Its neighbours ``cell_in[88]`` and ``cell_in[90]`` take 25
and 22 um. Reading the layout after each stage shows that the pair already
lay at x = 1,351 um after global placement. The hook that puts the input
buffers under their pins (``flow/stc_top/input_buffers.tcl``) then removes
the repeaters between each buffer and its partition pin, but it stops at
the first cell that is not a ``buf`` or ``clkbuf``, so an inverter pair
left by timing-driven placement stays where it was. Repair after placement
then buffered the 200 um and 400 um legs. Five other ``cell_in`` chains
hold an inverter pair (bits 89 and 121 of copies 1 and 2, and bit 121 of
copy 3), and none of them takes more than 44 um of wire.

``test_mode`` enters at the west edge at y = 1,003 um and has nine real
loads: the four partition pins on the north edges (x = 22, 525, 1,027 and
1,529 um) and five gates of the top at x = 843 to 938 um, about 110 um
above copy 1. Its tree has 18 buffers and inverters. The input buffer
``input981`` sits at x = 655 um, the signal reaches the five gates at
x = 935 um, and copies 0 and 1 are fed from there back west through the
inverter pair ``rebuffer28208`` (x = 846 um) and ``rebuffer28209``
(x = 469 um). The pair was added by the repair after global routing, and
after placement ``input981`` sat at x = 830 um. Because both mode files
hold ``test_mode`` constant, the detour costs wire and cells but no timing.

``scan_en`` of copy 0 takes a branch of the signal's tree (511 buffers and
inverters for 4,691 loads) that also feeds the top's scan registers at
x = 24 to 60 um and y = 941 to 1,087 um. That branch leaves the port's
buffers at x = 40 um, goes 200 um east to ``rebuffer10768`` and 125 um
north to ``rebuffer10679`` at (239, 1,130) um before it comes back to the
group at x = 61 um, so the pin gets 883 um of wire for 79 um. Shift runs
at 25 MHz and the function holds ``scan_en`` at 0, so this too costs only
wire.

Planted faults
--------------

We moved ``input567``, the input buffer of ``cell_in[40]`` of copy 1,
800 um east along its row in a copy of the DEF. We did not route it
again. A straight met3 wire from each old pin position to the new one,
with its vias, stands in for the route.
In a second copy the buffer was moved and the routes were left as they
were.

.. list-table::
   :header-rows: 1

   * - Input
     - Limits
     - Result
   * - First 2.0 layout
     - 3 times, 300 um
     - FAIL, 4 listed (exit 1)
   * - First 2.0 layout
     - 40 times, 300 um
     - PASS, none listed (exit 0)
   * - Buffer moved, wire stretched
     - 3 times, 300 um
     - FAIL, 5 listed, ``cell_in[40]`` of copy 1 first (exit 1)
   * - Buffer moved, wire stretched
     - 40 times, 300 um
     - FAIL, ``cell_in[40]`` of copy 1 alone (exit 1)
   * - Buffer moved, routes kept
     - 3 times, 300 um
     - FAIL, 4 listed and 1 error (exit 1)

The stretched fault was listed as
``1621 um routed for 22 um (74.0 times, 1600 um over)``, with 813 um of
wire to ``input567`` at x = 1,433 um and 809 um back to the pin. With the
routes kept the check reported
``no route of net mod1_cells[40] leads from port mod1_cells[40] to input567/A``.

Open
----

The check fails on the first 2.0 layout. The input buffer hook does not
yet take inverter pairs out of the ``cell_in`` chains, and the trees of
``test_mode`` and ``scan_en`` are left as repair built them. The planted
faults were made on copies of the DEF by a script outside the project,
and they are not a make target.
The check measures the centre lines of the routed wires and counts no via.
It covers the pins of the partition copies only, not other top nets.
