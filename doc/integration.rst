Integration notes
=================

Pilotfish-STC is delivered as one hard block, ``stc_top``, of 1,694 x
2,192 um (3.71 mm2) in sky130hd. It contains four hardened partitions and
four SRAM macros, routes on met1 to met5 and is handed over as GDS, LEF,
Liberty, a netlist, SPEF and SDC for the ``func`` and ``scan`` modes. The
module data enter on the south edge and the output slots leave on the
north edge. The link receivers therefore sit along the south side of the
block and the serializers along the north side.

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

Both clocks shift at 25 MHz in the ``scan`` mode. The port budgets count
from the mean clock arrival at the registers inside the block, and the
receivers and serializers around the core must be balanced to the same
insertion delay. Measured on the routed block, ``core_clk`` reaches its
flops and SRAM clock pins 3.31 to 3.61 ns after the pin at ss and 1.18 to
1.33 ns at ff, with 0.30 ns of skew at ss and 0.14 ns at ff. The
specification's limits are 6.0 ns and 0.7 ns. The block's timing views
give the mean arrival.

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

``fast_cmd`` is sampled on every ``core_clk`` edge with an input budget of
6.5 ns. Code 1 is the bunch-counter reset (BCR). The chip must send each
BCR eight cycles before beat 0 of bunch 0 reaches the module inputs, as
the Interface section "Fast command and the beat phase" defines. The first
BCR after a core reset sets the beat phase, and nothing is sent on the
slots before it. A later BCR that moves the phase blanks the slots for 14
cycles, and in normal running each BCR is expected to fall in phase.

Ports and budgets
-----------------

The ports, their widths and their edges are listed in the Interface
section "Top-level ports". Pin positions and pitches are in the design
plan, section "Pins", and the port budgets in its section "Port budgets".
Each module's 112 input pins lie directly below the partition that serves
it, about 3.4 um apart over 377 um, in module order from the west, and
each receiver should abut the south edge below its group of pins. The
output slots and the fast command occupy 592 um in the middle of the north
edge, the AHB-Lite ports 186 um of the east edge and the reset and scan
ports 163 um of the west edge, both of these beside the band of top logic
above the partitions.

Power
-----

The block has one supply and one ground. Its straps are met4 (vertical,
every 54.28 um) and met5 (horizontal, every 27.2 um), and they end on the
core boundary on all four edges, where the chip ring must connect to them.
The static IR drop of the block is held to 3% of the supply, shared as 2%
for the top level and 1% for the partitions, with 6 mW assumed for each
SRAM. The routed block shows 0.12% on the top's grid, an estimate because
of the assumed SRAM power, and 0.006% inside a partition. The drop of the
chip ring up to the strap ends comes on top of this.

Scan
----

The block has 11 scan chains, with ``scan_in`` and ``scan_out`` on the
west edge. Chains 0 to 7 run through the partitions, chains 8 and 9
through the top ``core_clk`` registers and chain 10 through the ``hclk``
registers. The longest are the two top chains, with 1,983 and 1,982
flops. For shift, the tester sets ``test_mode`` and ``scan_en`` to 1
and clocks both clock pins at 25 MHz. ``test_mode`` bypasses the reset
synchronisers, letting ``core_rst_n`` act directly, and it holds the clock
gates open. In the functional mode both pins are 0. The SRAM macros are
not on the chains.

Measured figures and estimates
------------------------------

The SRAM macros have a typical Liberty view only. Every timing figure on a
macro path is therefore an estimate that carries a 10% derate, and the
macro power for the IR analysis is the assumed 6 mW each, not a
characterised figure, so the top's IR drop is an estimate too. The block
size, the clock arrivals, the partition's IR drop and the chain lengths
above are measured on the routed layout.
