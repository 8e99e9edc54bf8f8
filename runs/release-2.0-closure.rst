Release 2.0 from the RTL freeze to closure
==========================================

This record follows release 2.0 from its RTL freeze (commit e3cdf05, laid
out and signed off at commit 55dc19c) to the closure of both levels. At the
freeze the partition gave SIGNOFF PASS, and the top failed ``drc``,
``clocks`` and ``electrical``, global routing ended 972 tracks over and the
port-detour check listed two connections. Each class below gives what
failed, the cause with the lines or coordinates that show it, the fix and
the run that closed it. The partition's layout is the freeze's throughout:
no fix needed it laid out again. Only its timing views were written again,
for the load limit of its outputs.

Figures of flat timing, clock insertion, port budgets, scan shift and port
detours are those of ``make flat-timing``, ``make clock-insertion``,
``make partition-budgets``, ``make scan-shift`` and ``make port-detours``.

DRC: 34 ct.1_b markers
----------------------

The freeze's top had 34 markers of ``ct.1_b`` (maximum length of mcon,
0.17 um), two edges each of 17 contact shapes 0.30 um long in the rows at
x = 530 to 760 um. We read the shapes under every marker in the routed
GDS. Each is one cut of the router's li1-to-met1 via ``VIA_L1M1_PR`` that
overlaps the contact which an ``sdfstp`` flop draws under its ``SET_B`` pin,
0.125 um apart, so that the two 0.17 um cuts merge. Three of them:

.. list-table::
   :header-rows: 1

   * - Marker (um)
     - Router via (centre)
     - Cell contact
   * - (530.34 to 530.64, 1,124.47 to 1,124.64)
     - (530.425, 1,124.55)
     - ``u_regs.range_first[155]`` (``sdfstp_1``), ``SET_B``
   * - (727.46 to 727.76, 1,007.85 to 1,008.02)
     - (727.670, 1,007.93)
     - ``u_regs.range_first[63]`` (``sdfstp_1``), ``SET_B``
   * - (578.18 to 578.48, 1,249.59 to 1,249.76)
     - (578.265, 1,249.67)
     - ``u_update.clearing`` (``sdfstp_1``), ``SET_B``

All 17 lie on the 17 ``sdfstp`` flops (of 203) whose ``SET_B`` the router
entered this way, all in the register block and the update, at x = 530 to
760 um. ``SET_B`` of ``sdfstp`` is a met1 pin, and the cell ties it to its
li1 by an mcon that the cell's LEF does not show: the LEF has only li1 and
met1 obstructions. The router saw no cut there and put its own via 0.125 um
beside it. The partition has no ``sdfstp`` and no marker.

Fix (flow): the top's flow reads a run-time copy of the cell LEF in which
each contact under a met1 signal pin is an mcon obstruction
(``flow/common/cell_contacts.py``: 154 contacts of 47 cells). The router
then keeps its cuts at the spacing rule from them. The first top built
with it had no ``ct.1_b`` marker, and no other rule failed.

Clocks: clock slew 231 ps at tt
-------------------------------

At the freeze 23 register clock pins had a slew of up to 231 ps at tt
against 150 ps (``u_update.g_slice[4].u_slice.estimates[31]``). They sat on
the register leaves of ``core_clk`` to which the layout had moved the
twelve SRAM clock pins after the tree was built, so that the SRAMs arrive
with the registers around them. The CTS log of the freeze lists the pins
up to 158 um (Manhattan) from their leaf buffer, for example::

   SRAM clock pins: g_memory\[4\].u_sram.u_macro/clk1 on clknet_leaf_155_core_clk, 158 um away
   SRAM clock pins: g_memory\[5\].u_sram.u_macro/clk1 on clknet_leaf_128_core_clk, 156 um away

An SRAM clock pin has only 6.9 fF, so the cause was the wire: the leaf
buffer drove its own registers and, at the end of a branch up to twice
the leaf's reach, the SRAM pin.

Fix (flow, ``flow/stc_top/post_cts.tcl``): each SRAM clock pin gets a
buffer of its own, of the nearest register leaf's size, placed at the pin
just off the macro's edge and fed from the net that feeds that leaf. The
pin then sits one buffer below the same branch as the registers around
it, at the leaf level, and the leaf keeps only its registers. The first
top built with it passed the ``clocks`` check: no clock pin over 150 ps at
tt, and port skew within its limits. Flat skew across partitions and
macros and insertion stay within the specification (table of margins
below).

Electrical: slew at ss and the load of scan_out[0]
--------------------------------------------------

Slew
~~~~

At the freeze 38 pins were over the 0.75 ns slew limit at ss, the worst
``remap21700/B1`` at 1.167 ns beside the diode ``ANTENNA_98``. We read
the nets behind the worst three in the routed DEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Routed length
   * - ``net26538``
     - ``rebuffer29531`` (``buf_16``) at (726, 1,235) um
     - ``remap21700/B1``, ``rebuffer27955``, ``antbuf33016``, ``ANTENNA_98``
       at y = 1,676 to 1,792 um
     - 2,248 um
   * - ``net26361``
     - ``rebuffer29354`` (``buf_16``) at (418, 1,700) um
     - ``remap19924/B1`` at (1,051, 1,700) um
     - 2,257 um
   * - ``net11396``
     - ``rebuffer11400`` (``inv_8``) at (676, 1,686) um
     - ``rebuffer14275``, ``_22824_``, ``load_slew33126``
     - 1,844 um

The loads of ``net26538`` span about 1,340 um of Steiner tree, and the
router laid 2,248 um. These nets cross the north of the die, where global
routing was over capacity, and detailed routing led them round. The last
repair ran after global routing and judged them by their global routes.
After detailed routing the flow's antenna passes put 44 more diodes on
long nets, and nothing repaired slew after that. So detailed routing is
the stage that leaves them long or loaded.

Fix (flow, ``flow/stc_top/route_repair.tcl``, run at the end of the route
stage): the routed wires are extracted with the slow corner's rules,
repair runs on what is over a limit with a tenth of each limit in hand,
and the new and resized cells are placed and their nets routed again, with
antenna repair on them. A round runs again until repair changes nothing,
because the new nets were judged on estimates: one round left 4 pins over
(the new buffers' own nets and a diode of the round's antenna pass), and
the second round took them. A round now runs until repair finds nothing to
change, up to six, and the stage fails if it is still changing cells. The
closure layout settled after one round of 16 cells and ends with no pin
over a limit at any corner.

scan_out[0] of the four copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off read 81.26 fF on ``g_part[0].u_part/scan_out[0]`` against a
limit of 65 fF, and 79 to 81 fF on the other three copies. The top's net
on that pin is 15 um long to a ``buf_4`` beside the pin (``wire33151``),
so the top adds about 5 fF. The other 76 fF are the partition's own: its
timing view gives the output pin ``capacitance : 0.0755``, the wire of
about 430 um inside the partition from the last flop of chain 0 at the
north-west corner to the pin at the north-east corner, and the timer adds
a pin's capacitance to its load. The view's ``max_capacitance`` was the
SDC's 65 fF alone, which the pin's own capacitance broke with nothing
outside. The partition was signed off driving that inside wire and 65 fF
outside, so the stitch order and the buffer at the pin that the top
already has could not move the figure.

Fix (views, ``flow/common/timing_view.tcl``): each output's limit in the
view is its own capacitance plus the SDC's load, the load the partition
was closed with. The partition's layout does not change. Sign-off's
``electrical`` check of the next top passed the four pins.

Global routing: overflow in the SRAM channel
--------------------------------------------

The freeze's first global route ended 1,265 tracks over the adjusted
capacity, with 14 gcell edges carrying more wires than they have free
tracks, and the tightest spot at (759.0, 1,683.6) um at 145% of what
detailed routing can fill. The stage's repairs left 704 tracks and 14
short edges (GRT-1288). Of the 1,265 tracks, 1,050 lay in the channel
between the two SRAM rows at the ends of the middle column, 90 in the
south band and 11 in the north band; all but 36 were horizontal. The
picture ``doc/images/stc_top_congestion_freeze.png`` shows them
(``make top-congestion-map``, tracks over capacity per gcell, full red at
six).

We traced the nets that cross three vertical lines through that channel
(x = 759, 1,000 and 1,241.5 um) back to their registers:

.. list-table::
   :header-rows: 1

   * - Nets crossing
     - West end (231)
     - Centre (183)
     - East end (264)
   * - Table read-back, the six ``estimates`` registers to ``u_update.tbl_rdata``
     - 84
     - 86
     - 88
   * - Update logic of the middle slices (1 and 4) to registers outside the channel
     - about 83
     - about 26
     - about 72
   * - Table write data of the AHB side (``acc_wdata`` to the ``write_data`` muxes)
     - 28
     - 31
     - 46
   * - Slice differences to ``u_sums``
     - 7
     - 12
     - 15

The read-back mux of ``table_word`` mostly takes the memories in pairs (0
with 1, 2 with 3, 4 with 5), and the floorplan puts memories 0 to 2 in the
lower row and 3 to 5 in the upper, so every pair spans two columns and 128
bits of read data run along the channel past the middle column; 211 mux
cells sat in it. The write data registers of the middle column settled on
both sides of their macros, so its update logic and the table write data
crossed the channel's ends in both directions. Cell density in the channel
is 33 to 39%, so crowding is not the cause, and the south band carries
about 950 nets across its centre and cannot give up height.

Tried: memories 2k and 2k + 1 in one column, and the middle column's 64
write data registers held outside their ``din0`` edge during global
placement. In the freeze's flow this cut the first route to 478, 201 and
377 tracks over on three placement seeds, with no short edge, against
1,265, a stop of the flow (GRT-0116) and 1,204 without it. In the closure
flow, with the setup margin of 0.5 ns and the other fixes below, the same
change gave 844, 2,140 and 864 tracks on the same three seeds, against 769,
361 and 2,290 without it, and its first layout (H in the table) ended with
three short edges after the stage's repairs and a setup miss of 1.88 ns
flat, on buffers that the route repair had to lead through the channel.
The change is not in the closure layout, because no draw showed it better.
Other readings tried in the freeze's flow (bands of other heights, the
read data held in the south band, the upper row turned, all write data
held) are in the table of layouts.

Remainder: the closure layout's first global route ends 769 tracks over
the adjusted capacity on 704 gcell edges, mostly at the same channel ends
and in the south band under the compaction, with no edge short of free
tracks::

   [INFO GRT-9038] Overflow: 769 tracks on 704 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 704 gcell edges exceed the adjusted capacity by 769 tracks; all have free tracks.

and the stage's repairs end at 468 tracks on 403 edges, all with free
tracks, with no GRT-1288 warning
(``doc/images/stc_top_congestion_closure.png``). Detailed
routing ends with no violation. What remains is the read-back and update
traffic of the middle column, which the frozen outline and floorplan
leave no other way to go. The figures of the first global route move by a
factor of six between placement seeds of one design, so a single run's
total says little.

Port detours
------------

At the freeze ``scripts/port_detours.py`` listed two connections:
``test_mode`` of copy 0 (1,348 um of wire for a pin 85 um from the port)
and ``obj_data[137]`` of copy 1 (748 um for 238 um). The chain of the
first, from the check's listing::

   from port test_mode at 0,1003
       22 um to rebuffer1135/A (buf_6) at 16,997
      575 um to load_slew16434/A (buf_2) at 516,1071
       76 um to rebuffer28810/A (buf_2) at 515,1002
       11 um to rebuffer28812/A (inv_8) at 524,1000
      588 um to rebuffer4764/A (buf_2) at 26,1002
       62 um to load_slew26168/A (buf_6) at 21,945
        4 um to g_part[0].u_part/test_mode at 22,941

The pin hung on a branch of the port's tree that timing repair had built
for the top's gates beside copy 1. ``test_mode`` and ``scan_en`` were timed
at 12.5 ns in the layout's constraints with an input delay of 4 ns, and
drive thousands of the top's loads, so repair rebuilt their trees for
timing that no sign-off mode checks: both modes hold them constant. With
``test_mode`` alone taken out of timing, the next layout listed ``scan_en``
of copies 0 and 1 instead (2,141 um for 79 um and 2,952 um for 582 um),
and then, with ``scan_en`` at the tester's period, copy 0 once more at 592
um for 79 um: the pin still took whatever branch of the 4,691-load tree
lay near.

Fix (flow): after global placement each of the two ports feeds the four
partition pins through a buffer of their own at the port
(``flow/stc_top/input_buffers.tcl``), and branches left without a load are
taken out. The port's own net is held as it is, since in one layout hold
repair put a buffer on it and hung the new buffer on a branch again
(1,244 um for 72 um). In the layout's constraints ``scan_en``'s paths into
``core_clk`` registers get three cycles (37.5 ns, inside the tester's
40 ns), and ``test_mode`` is timed as before. Repair then buffers the
partitions' net along their north edges.

``obj_data[137]`` of copy 1 ran 684 um from a buffer at (965, 1,002) um to
its arrival register at (1,142, 1,002) um, 177 um away: a route led round
the south band's congestion. It was not listed in any later layout.

Scan balance (review row D6)
----------------------------

The freeze's top stitched its 5,345 ``core_clk`` flops into chains 8 and
9 of 2,673 and 2,672 flops, 57% longer than the partitions' 1,698, so they
alone set the shift time of a chip (107 us a load at 25 MHz). Commit
112ba55 adds a third ``core_clk`` chain on the new ports ``scan_in[11]``
and ``scan_out[11]``, so that the ``hclk`` chain keeps bit 10, with the
Interface, the port budgets, the layout's chain setting, the floorplan
check, the benches and the scan-shift bench brought to it
(``runs/top_scan_chains.rst``). This is the only RTL change after the
freeze, and the equivalence proof of the top now takes that commit as its
reference. The pins join the test pins on the west edge, which the pin
plan holds. In the closure layout ``make scan-shift`` flushes every chain:

::

   PASS scan shift stc_top: 12 chains, 0 wrong
     chain 8, 1782 flops, 1783 bits checked, 0 wrong
     chain 9, 1782 flops, 1783 bits checked, 0 wrong
     chain 10, 86 flops, 3479 bits checked, 0 wrong
     chain 11, 1781 flops, 1784 bits checked, 0 wrong

and chains 0 to 7 pass through the partitions with 1,698 and 1,697 flops
each. The longest chain is 4.9% over the partitions', and a load takes
71.3 us.

Margins that the fixes moved
----------------------------

Two margins moved in the layouts between the fixes, and each got a fix of
its own before the classes above were closed.

- Flat setup in scan mode at ss fell to -1.098 ns when ``test_mode`` was
  taken out of the layout's timing (layout E). The path is ``core_rst_n``
  through the reset bypass of test mode into the synchronous reset of
  ``config_registers`` in copy 3: 7.76 ns to the partition pin and 2.81 ns
  inside, against the 10 ns of ``crossings.sdc``. The flow saw 0.59 ns to
  spare on the same path, because the partition's timing view gives the
  pin a setup time of 1.70 ns at ss, which credits the partition's own
  clock insertion to a path that ignores clock latency; flat timing
  counts the 2.81 ns and the flop's 0.53 ns setup. The layout's
  constraints now hold the paths from ``core_rst_n`` to the four
  partition pins to 8 ns, and ``test_mode`` is timed again (its partition
  pins have their own net now). Flat scan setup went to +1.30 ns.
- The late margin of the port budgets fell to 0.04 ns on ``obj_data`` of
  copy 2 (layout E), against 0.51 ns at the freeze and 0.76 ns on copy 0
  of the same layout: repair stopped at 0.05 ns of setup slack, and how
  much of the budget a copy keeps depends on where its paths land. Repair
  now keeps 0.5 ns of setup in hand (``SETUP_SLACK_MARGIN``), the margin
  the budgets must keep. The next layout kept 0.86 ns, and the closure
  layout keeps 0.546 ns, with flat setup at ss unchanged at +0.210 ns
  (inside the partition).

Margins at closure
------------------

From ``make signoff`` in a fresh clone of commit d5f2e2c with an empty
build folder (37.5 minutes at the default 8 threads, exit 0), which
rebuilt both levels to GDS and ran every check. The layouts are those of
run J below, figure for figure.

.. list-table::
   :header-rows: 1

   * - Margin
     - Limit
     - Closure
     - From
   * - Flat setup at ss, ``func`` / ``scan``
     - not negative
     - +0.210 / +1.113 ns
     - ``make flat-timing``
   * - Flat hold at ff, both modes
     - not negative
     - +0.056 ns (own extraction), +0.112 ns (hand-off parasitics)
     - ``make flat-timing``, ``make handoff-timing``
   * - Skew across partitions and macros, ss / ff
     - at most 0.7 ns
     - 0.440 / 0.212 ns
     - ``make clock-insertion``
   * - Insertion, ss / ff
     - at most 6.0 ns
     - 3.817 / 1.433 ns
     - ``make clock-insertion``
   * - Partition port budgets, all four copies
     - 0.50 ns late, 0.10 ns early
     - 0.546 ns late, 0.108 ns early (0.116 ns on the flow's own
       extraction)
     - ``make partition-budgets``, ``make handoff-timing``
   * - Static IR drop of the top, partitions' power included
     - 2% (partition 1%)
     - 0.221% (3.97 mV) on VDD, 0.210% on VSS; partition 0.010%
     - sign-off ``ir``
   * - Scan shift
     - every chain clean
     - 2 partition and 12 top chains, 0 wrong bits
     - ``make scan-shift``
   * - Four-state reset bench on the routed netlists
     - no unknown
     - 0 unknown
     - ``make fourstate-netlist``
   * - Pin plan
     - passes, and refuses a moved pin
     - 493 pins and 1,972 pins of 4 copies; the 2 um fault refused
     - ``make pin-plan-check pin-plan-fault``
   * - Port detours
     - none over 3 times and 300 um
     - none; worst ``scan_en`` 1.13 times
     - ``make port-detours``

The top's sign-off figure of IR counts each partition with the 26.66 mW
of its own run (sign-off's note: "each stc_part counts with the 26.66 mW
of its own run"), so the partitions' power is in it. The SRAMs' power is
the 6 mW each of ``[power]``, an estimate. The early budget margin of
0.108 ns is the closest of all to its limit.

Layouts tried
-------------

Each row is one layout of the top; the partition is the freeze's
throughout. A letter names a layout of the closure work, built with the
flow on 4 threads (A to G) or 8 (H, I, J); a layout repeats exactly at
either count (J equals G). "Over" is the first global route's tracks over
the adjusted capacity from its congestion report.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Layout
     - Change
     - Result
   * - freeze
     - 55dc19c
     - 34 ``ct.1_b``; clock slew 231 ps; 38 slew pins, 4 ``scan_out[0]``
       loads; over 1,265 with 14 short edges; 2 detours
   * - A
     - contacts in the cell LEF, SRAM clock drivers, view load limits,
       ``test_mode`` untimed
     - no ``ct.1_b``; clocks and loads pass; 43 slew pins (worst
       1.92 ns); detours: ``test_mode`` gone, ``scan_en`` of copies 0 and
       1 listed
   * - B
     - A with one round of route repair, from its global route
     - 22 slew pins, worst 2.27 ns on the new buffers' own nets: one round
       is not enough
   * - C
     - ``scan_en`` at the tester's period, route repair
     - 4 slew pins (1.27 ns); ``scan_en`` of copy 0 at 592 um for 79 um
   * - D
     - C with route repair in rounds
     - electrical passes, setup +0.161 ns in sign-off
   * - E
     - third scan chain, own nets for the partitions' test pins
     - detours pass; flat scan setup -1.098 ns, budget late margin
       0.04 ns; a cell and a net of one name stopped sign-off's readers
   * - F
     - setup margin 0.5 ns, ``test_mode`` timed, the bypass into the
       partitions held to 8 ns, names apart
     - flat +0.210 / +1.298 ns, budgets 0.863 / 0.156 ns; ``scan_en`` of
       copy 0 at 1,244 um for 72 um through a hold buffer on the port net
   * - G
     - port nets of ``scan_en`` and ``test_mode`` left as they are,
       partitions' buffer at the port
     - every project check passes; whole sign-off fails only on the
       pending rows, the committed views and the record
   * - H
     - G with memories paired in columns and the middle write data held
     - over 844 with 3 short edges after repair; flat setup -1.882 ns on
       route-repair buffers led through the channel: rejected
   * - H2
     - H with setup repair in the route repair
     - did not settle in six rounds: rejected
   * - I
     - H with half of each slew and load limit in hand
     - over 691, 31 short edges; flat -0.115 ns, budget -0.036 ns:
       rejected
   * - J
     - G built clean at 8 threads (commit b00082a, then d5f2e2c)
     - equal to G; over 769, no short edge; the closure layout
   * - seeds
     - placement seeds 2 and 3 of G and of H, to global route
     - G: over 361 and 2,290; H: 2,140 and 864, no short edge in any

The freeze flow's own layouts of the congestion study, on 4 threads to
global route (over, short edges, setup at global route): the freeze 1,265
/ 14 / -0.21 ns; bands of 220 and 95 um 6,529 / 6; all write data at
``din0`` or beside the read registers stopped the flow (GRT-0116); read
data held in the south band 3,516 / 1; the upper row turned 5,470; pairing
alone 1,516 / 0; pairing with a 24 by 4 slot block 1,262 / 0; pairing with
the middle write data held 478 / 0 (+0.19 ns), and 201 and 377 on seeds 2
and 3.

Sign-off runs
-------------

In the clone of commit d5f2e2c, after ``make signoff``:

::

   SIGNOFF PASS stc_part: 29 passed; not applicable: frozen, macros, levels, faults, record
   SIGNOFF PASS stc_top: 32 passed; not applicable: frozen, record

and then ``signoff run`` with ``--release`` at both levels (6.7 and 23.4
minutes):

::

   SIGNOFF PASS stc_part: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS stc_top: 33 passed; not applicable: frozen

``make signoff`` ran from 04:43 to 05:21 and exited 0; its other steps
(flat timing, clock insertion, scan shift, four-state benches, port
detours, partition budgets, the hand-off with its parasitics and timing,
and the pin plan with its fault) all passed.

``runs/release-2.0-closure-signoff.txt`` holds the verdicts, the five
worst setup and hold paths of the top at ss and ff in ``func``, and the
electrical and drc items, as ``scripts/signoff_excerpts.py`` writes them.
``runs/signoff.csv`` holds the figures of the whole run. CI (``bash
.ci/run``) passed 16 of 16 checks on d5f2e2c in a fresh clone with an empty
``HOME``, in 13.3 minutes.

Open
----

- Global routing ends 769 tracks over the adjusted capacity (above), a
  named remainder. Its figure moves by a factor of six between placement
  seeds.
- The early budget margin is 0.108 ns against 0.10 ns, and the late one
  0.546 ns against 0.50 ns: both hold, with little to spare.
- The layouts are chaotic: a change anywhere moves slack and overflow by
  tenths of a nanosecond and by hundreds of tracks. The flow repeats a
  layout exactly for the same inputs, at 4 or 8 threads.
- The fix for ``ct.1_b`` is in the top's flow only. The partition maps no
  ``sdfstp`` flop and its drc passes, and it was not laid out again.
