Sign-off of both levels from a clean build
==========================================

``make signoff NUM_CORES=8`` on commit 84df189 rebuilt both levels from an
empty build folder to GDS, ran the sign-off command on the partition and
then on the top, both with ``--record`` (the figures are in
``signoff.csv`` beside this file), and then the project's own checks of the
assembled core. The RTL is the frozen RTL of commit dc5818b.

Verdicts, as the command printed them::

   SIGNOFF OPEN stc_part (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN stc_top (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, record

The only open item is the partition's control mutants (11 of 20 caught, 14
needed). The top's ``levels`` check is open only because the partition's own
run is. The partition's survivors and why no test at the pins reaches them
are in ``signoff/pending``.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_part
     - stc_top
   * - Setup slack, ss_100C_1v60, both modes (ns)
     - +0.439
     - +0.414
   * - Hold slack, ff_n40C_1v95, both modes (ns)
     - +0.088
     - +0.124
   * - Clock latency / skew at ss (ns)
     - 1.668 / 0.100
     - 3.179 / 0.390 (top registers)
   * - Synthesised cells
     - 16,316
     - 15,974 (81,221 over all levels)
   * - Placed cells
     - 20,106
     - 26,685
   * - Die (um2)
     - 296,031
     - 3,713,248
   * - Utilisation (%)
     - 64.6
     - 61.8 (macros included)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Power on the workload, tt (mW)
     - 11.18
     - 96.90 (81.01 in the SRAMs, estimate)
   * - Static IR drop (%, limit)
     - 0.0068 (1.0)
     - 0.124 (2.0)
   * - Bench: cycles per crossing, latency (cycles)
     - 2.0, 10
     - 2.0, 10

The project's own checks, from the same run::

   PASS flat timing func ss_100C_1v60 setup_wns 0.414 setup_tns 0.000 hold_wns 0.301 hold_tns 0.000 boundary_setup 1.505 boundary_hold 0.482 sinks 13351
   PASS flat timing func ff_n40C_1v95 setup_wns 2.495 setup_tns 0.000 hold_wns 0.102 hold_tns 0.000 boundary_setup 6.006 boundary_hold 0.104 sinks 13351
   PASS flat timing scan ss_100C_1v60 setup_wns 0.414 setup_tns 0.000 hold_wns 0.301 hold_tns 0.000 boundary_setup 3.159 boundary_hold 0.482 sinks 13351
   PASS flat timing scan ff_n40C_1v95 setup_wns 2.495 setup_tns 0.000 hold_wns 0.102 hold_tns 0.000 boundary_setup 7.571 boundary_hold 0.104 sinks 13351
   PASS clock insertion func ss_100C_1v60: 3.592 ns at u_update.g_slice[3].u_slice.estimates[20]$_DFF_P_/CLK (core_clk), limit 6.0
   PASS clock skew func ss_100C_1v60: 0.558 ns on core_clk, from g_memory[0].u_sram.u_macro/clk0 at 3.034 to u_update.g_slice[3].u_slice.estimates[20]$_DFF_P_/CLK at 3.592, limit 0.7
   PASS clock insertion func ff_n40C_1v95: 1.279 ns at u_update.g_slice[3].u_slice.estimates[20]$_DFF_P_/CLK (core_clk), limit 6.0
   PASS clock skew func ff_n40C_1v95: 0.180 ns on core_clk, from g_memory[0].u_sram.u_macro/clk0 at 1.099 to u_update.g_slice[3].u_slice.estimates[20]$_DFF_P_/CLK at 1.279, limit 0.7
   PASS scan shift stc_part: 2 chains, 0 wrong
   PASS scan shift stc_top: 11 chains, 0 wrong
   PASS fourstate seed 1: 1746 core_clk and 1091 hclk samples, 241 frames, 462 cycles with objects, 0 unknown

Changes since the first whole runs
----------------------------------

The first whole run of the top (runs/stc_top_route.rst) failed its slew
check at 211 pins, all on nets driven by partition outputs (0.896 ns
against the top's 0.75 ns at ``g_part[0].u_part/tap_cells[25]``). The
partition's constraints had taken the Liberty limit of 1.5 ns and a 10 fF
load, so its repair left slow edges at its own pins that the top could not
mend. The partition now holds its outputs to 0.75 ns with a 20 fF load; its
synthesised area rose by 0.3% (141,359 to 141,846 um2), its outline by one
site and one row, and the die by 2 x 3 um. The top's slew check then found
no pin over the limit.

The first clean run showed that the floorplan check's planted faults need
the placed DEFs, which a clean build made only through the placement
targets; ``make signoff`` now writes them. The flat-timing fault that damaged
sign-off parasitics could not be built in the copy of the project that the
``faults`` check makes, and now cuts the core period instead.

What was not run: metal density fill and the density rules (the flow places
filler cells only), and any check of the SRAMs at corners other than
typical, because their only timing view is typical; every SRAM figure is an
estimate with the 10% derate.
