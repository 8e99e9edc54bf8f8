Top level through routing
=========================

The placed top at 16 lanes met 12.5 ns at ss with 1.678 ns to spare, but the
global router's estimate on that placement overflowed by 1,451 tracks. This
record covers the floorplan and flow changes that removed the overflow, the
clock tree, routing and the first sign-off runs. All figures are for
``LANES`` = 16 with the routed partition's views in ``build/stc_part/abstract``.

Congestion and its cause
------------------------

The estimate on the placement as it was handed over::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total
   met1      404260    92825      22.96%      2 /  0 /   45
   met2      357423   114500      32.03%      0 /  3 /  804
   met3      227980    71344      31.29%      2 /  0 /  292
   met4      162236    33322      20.54%      0 /  1 /  310
   Tightest area (786.6, 1297.2) (814.2, 1324.8) um: 115% of what detailed
   routing can fill; 2.7% of the die is above 100%.

About 1,100 of the 1,451 tracks were vertical, in the 90 um gap between the
SRAM columns beside row A. We traced the 241 nets that the router took
across the middle of that gap. Most were SRAM read data on its way to the
read registers and write data on its way to row B. The placer had put 456 of
the 549 registers of the update logic into the south band, 52 of the 128
read-data registers among them, up to 300 um from the ``dout1`` pins that they
must meet within half a cycle. The read data therefore ran down through the
gap and the row B write data ran up through both gaps. The write port of the east
column also faced the gap, so its write data used it as well.

The other 340 tracks were horizontal, in the south band. Its centre cut
(x = 846 um) carried about 900 nets against roughly 950 usable tracks in its
307 um of height, where the plan had counted 450. Most of them are the
compaction's own wiring, which spreads over 800 um of the band, and the object
buses of P0 and P1. Once the gap was cleared the overflow moved there (864
tracks on met3).

The last few tracks sat at the outer corners of row A, where the side wiring
turns into the south band, and over the partitions' pin fields. Each of those
router cells held a met4 strap, whose stack of vias down to every rail blocks
met2 and met3 tracks beside it and cuts the cell's vertical capacity from
about 20 tracks to 12.

Fixes
-----

The read-data registers are placed at their ``dout1`` pins and held there
while the placer runs (``read_registers.tcl``), which draws the update logic
into the channel between the SRAM rows. The column gap went from 90 to
150 um, and the east column is mirrored about the vertical axis (MY in row A,
R180 in row B), so that every write port faces the free area beside the
field and only the shared read address comes to the gap. The south band went
from 240 to 320 um and the north band, which holds no logic, from 130 to 80 um.
The die grew from 2,160 to 2,189 um in height.

The top logic is spread at a density of 0.30 with a routability aim of 80%
of the router's capacity. An 8-row soft blockage above the partitions keeps
cells off their pin fields, and soft squares of 50 um keep them off the
outer corners of row A. Row A is aligned on the router's grid by its south
edge, which carries the write port, and row B by its north edge. The met4
straps now repeat every 54.28 um in place of 27.14 um, and global routing
holds back 10% of met3 to met5 in place of 20%. Finally the clock tree puts
its non-default rule on half of its levels in place of all of them.

.. list-table:: Steps, in order
   :header-rows: 1

   * - Step
     - Estimate at placement (tracks)
     - WNS at placement (ns)
   * - As handed over
     - 1,451
     - +1.678
   * - Read registers held at ``dout1``, gap 150 um, east column mirrored
     - 1,091 (met3 864, met1 199)
     - +1.593
   * - South band 320 um, north band 80 um
     - 80
     - +1.234
   * - Strip above the partitions, density 0.30, routability aim 0.8
     - 28
     - +1.546
   * - The final set (corner squares, row A by its write edge, met3 to met5
       held back 10%, met4 straps at 54.28 um)
     - 0
     - +1.072

The measures of the last row came one at a time, judged by the flow's own
global route after the clock tree and repair, which went from 42 tracks to
13 and then 4, and to none once the tree's rule was put on half its levels.
With everything in place that route found 2 tracks over at first, and none
after design and timing repair. Detailed routing then ended with no
violation and no antenna fault. We checked each measure by
taking it out of the final set alone.

.. list-table:: Final set with one measure taken out
   :header-rows: 1

   * - Taken out
     - Estimate at placement
     - Global route after repair
   * - Nothing
     - 0
     - 0
   * - Strip above the partitions
     - 6
     - 6
   * - Corner squares
     - 1
     - 1
   * - Both blockages
     - 8
     - 5
   * - Row A aligned by its north edge
     - 2
     - 3
   * - met3 to met5 held back 20%
     - 16
     - 20
   * - met4 straps at 27.14 um
     - 9
     - 7
   * - Non-default rule on every level of the tree
     - 0
     - 4
   * - Density 0.40, no routability aim
     - 21
     - 17

Clock tree
----------

The tree builder reads the partitions' insertion delay from their timing
views and balances the four clock pins against it. The SRAM clock pins are
sinks of the same tree as the top's registers, and its skew is bounded at
0.3 ns. Flat timing of the routed core (``tools/flat_timing.sh``, then
``scripts/clock_insertion.py``) gave these arrivals of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Partitions (ns)
     - Top registers (ns)
     - SRAM pins (ns)
     - Insertion (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 3.189 to 3.308
     - 3.183 to 3.539
     - 3.232 to 3.584
     - 3.584
     - 0.401
   * - ff_n40C_1v95
     - 1.189 to 1.256
     - 1.175 to 1.258
     - 1.157 to 1.261
     - 1.261
     - 0.105

Both are well inside the specification's 6.0 ns and 0.7 ns. The latest sink
is the port 0 clock of the north-east SRAM.

Timing and sign-off
-------------------

After the tree, timing was repaired once the constraints had been read again
with the tree built, with a hold margin of 0.15 ns at the fast corner. The
flow's last report gave +0.88 ns of setup and at least +0.13 ns of hold.
Flat timing gave +0.246 ns of setup at ss and +0.105 ns of hold at ff in
``func``, and +1.157 ns of setup in ``scan``.

The first whole sign-off run (22 minutes at ``-j 4``) failed on four checks
besides the run record. ``htrans[0]`` is never read, since the interface
starts a transfer on ``htrans[1]`` alone, and it is now listed with that
reason. One net into ``g_part[2].u_part/density[6]`` broke the met3 side-area
ratio (511 against 400). The partition's abstract states each input's gate
area for one layer, which the router's antenna check counts only from that
layer up, while the sign-off's counts it on every layer. The top's copy of
the abstract now states it without a layer. On the old layout the router's
check then flagged that net and 12 others, and after the rebuild the
sign-off's checker finds none.

The slew check fails on 211 pins at ss, the worst 0.896 ns against the
constraints' 0.75 ns at ``g_part[0].u_part/tap_cells[25]``. Every one of
them lies on a net driven by a partition output (60 ``tap_cells``, 12
``cfg_rdata`` and one ``obj_data`` of the four copies). The partition's own
timing view gives 0.83 ns at that pin before any top wire is attached, and
ten outputs of each copy exceed 0.75 ns with no outside load, so the top
cannot mend them. The fault ``partition_clock_root_resistive`` could not be
built in the run's copy of the project, which holds no ``build/signoff``.
These stand in ``signoff/pending``.

The second whole run, on the layout rebuilt with the corrected abstract,
ended ``SIGNOFF OPEN`` in 18 minutes: 28 checks passed, and electrical,
faults and the run record are open as above. Levels is open because the
partition's own run is open.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Placed, as handed over
     - Routed
   * - Overflow (tracks)
     - 1,451 (estimate)
     - 0 (flow's global route)
   * - Setup WNS at ss, ``func`` (ns)
     - +1.678 (ideal clocks)
     - +0.926 (sign-off)
   * - Hold at ff (ns)
     - -0.330 (ideal clocks)
     - +0.121 (sign-off)
   * - Router violations, DRC markers
     -
     - 0, 0
   * - Cell area (um2)
     - 245,880
     - 263,515
   * - Die (um)
     - 1,692 x 2,160
     - 1,692 x 2,189
   * - Static IR drop on the top's grid
     -
     - 0.13% (2.3 mV)

The SRAMs have a typical Liberty view only, so every slack on an SRAM path
and the SRAM share of power and IR drop are estimates.
