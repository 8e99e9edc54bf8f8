Sign-off of both levels from a clean build
==========================================

``make signoff NUM_CORES=8`` on commit dbfa30c rebuilt both levels from an
empty build folder to GDS, ran the sign-off command on the partition and
then on the top, both with ``--record`` (the figures are in
``signoff.csv`` beside this file), and then the project's own checks of the
assembled core. The RTL is the frozen RTL of commit dc5818b. The make
target ended with status 0.

Verdicts, as the command printed them::

   SIGNOFF OPEN stc_part (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN stc_top (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, record

The only open item is the partition's control mutants (12 of 20 caught, 14
needed). The top's ``levels`` check is open only because the partition's own
run is. The partition's survivors and why no test reaches them are in
``signoff/pending``. The top's goals (die area among them) and its ten
planted faults passed.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_part
     - stc_top
   * - Setup slack, ss_100C_1v60, both modes (ns)
     - +0.315
     - +1.405
   * - Hold slack, ff_n40C_1v95, both modes (ns)
     - +0.085
     - +0.114
   * - Clock latency / skew at ss (ns)
     - 1.615 / 0.082
     - 3.306 / 0.229 (top registers)
   * - Synthesised cells
     - 16,337
     - 16,134 (81,465 over all levels)
   * - Placed cells
     - 19,884
     - 26,382
   * - Die (um2)
     - 296,031
     - 3,713,248
   * - Utilisation (%)
     - 63.7
     - 61.9 (macros included)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Power on the workload, tt (mW)
     - 10.82
     - 95.08 (79.59 in the SRAMs, estimate)
   * - Static IR drop (%, limit)
     - 0.0064 (1.0)
     - 0.124 (2.0)
   * - Bench: cycles per crossing, latency (cycles)
     - 2.0, 10
     - 2.0, 10
   * - Coverage, lines / branches (%)
     - 100 / 100
     - 100 / 99.2
   * - Mutants caught, all / control
     - 29 of 30 / 12 of 20
     - 29 of 30 / 18 of 20

The project's own checks, from the same run::

   PASS flat timing func ss_100C_1v60 setup_wns 0.315 setup_tns 0.000 hold_wns 0.382 hold_tns 0.000 boundary_setup 1.620 boundary_hold 0.444 sinks 13351
   PASS flat timing func ff_n40C_1v95 setup_wns 2.784 setup_tns 0.000 hold_wns 0.069 hold_tns 0.000 boundary_setup 6.218 boundary_hold 0.069 sinks 13351
   PASS flat timing scan ss_100C_1v60 setup_wns 1.405 setup_tns 0.000 hold_wns 0.382 hold_tns 0.000 boundary_setup 3.352 boundary_hold 0.444 sinks 13351
   PASS flat timing scan ff_n40C_1v95 setup_wns 2.784 setup_tns 0.000 hold_wns 0.069 hold_tns 0.000 boundary_setup 7.795 boundary_hold 0.069 sinks 13351
   PASS clock insertion func ss_100C_1v60: 3.611 ns at u_regs.range_first[21]$_DFFE_PP1P_/CLK (core_clk), limit 6.0
   PASS clock skew func ss_100C_1v60: 0.301 ns on core_clk, from g_part[3].u_part/divider.obj_data[59]$_DFF_P_/CLK at 3.310 to u_regs.range_first[21]$_DFFE_PP1P_/CLK at 3.611, limit 0.7
   PASS clock insertion func ff_n40C_1v95: 1.326 ns at u_update.g_slice[0].u_slice.write_data[4]$_DFF_P_/CLK (core_clk), limit 6.0
   PASS clock skew func ff_n40C_1v95: 0.144 ns on core_clk, from g_part[3].u_part/config_registers.select_bank[1].word[7]$_SDFF_PP0_/CLK at 1.182 to u_update.g_slice[0].u_slice.write_data[4]$_DFF_P_/CLK at 1.326, limit 0.7
   PASS scan shift stc_part: 2 chains, 0 wrong
   PASS scan shift stc_top: 11 chains, 0 wrong
   PASS fourstate seed 1: 1746 core_clk and 1091 hclk samples, 241 frames, 462 cycles with objects, 0 unknown
   PASS partition budgets func ss_100C_1v60 late_margin 0.689 early_margin 0.161 timed 1420 constant 20 untimed 0 open 0
   PASS partition budgets func ff_n40C_1v95 late_margin 2.262 early_margin 0.038 timed 1420 constant 20 untimed 0 open 0
   PASS partition budgets scan ss_100C_1v60 late_margin 0.689 early_margin 0.161 timed 1416 constant 20 untimed 4 open 0
   PASS partition budgets scan ff_n40C_1v95 late_margin 2.262 early_margin 0.038 timed 1416 constant 20 untimed 4 open 0

The scan mode's clock insertion and skew equal the functional mode's, and
four-state seeds 2 and 3 pass like seed 1. The picture in the README,
``doc/images/stc_top.png``, is this run's ``make top-routed-picture``
scaled to 320 pixels wide with 256 colours.

Changes since the first whole runs
----------------------------------

Against the clean run of commit 84df189, the partition's port budgets now
hold in all four placed copies (``partition_budgets.rst``). The partition
closes with larger output loads, which cost it 0.12 ns of setup slack, and
the top buffers the longer nets from its outputs. The top's own setup slack
rose from +0.414 to +1.405 ns. The reports of the earlier run are not kept,
so we have not traced which path set its figure. The bench has a ninth run, in test mode,
which also runs on both netlists.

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
