Repair cells of the release 1.0 top
===================================

The routed top of release 1.0 (commit c4b8b3a) holds 27,851 placed cells
without taps, fillers and decaps, for 16,132 synthesised. We counted them
by kind from their names, traced every repair cell back through repair
buffers to the synthesised driver of its net, gave each flat gate the unit
whose registers its fan-out feeds, and placed and repaired the unrepaired
placement again in memory with one setting changed at a time. The netlist
is flat, so only registers carry their unit's name. 12,007 of the 12,015
flat gates take a unit from their fan-out, 13 restructured gates none.

The census that produced these tables was run on the release 1.0 build
with ``make top-census`` (``scripts/census``), which reruns on any build
of the top.

Cells by kind and stage
-----------------------

::

     stage              synth  rebuf  restr  hold  load  port  clock  ant.buf ant.diode  tie  total
     1_synth            16132      0      0     0     0     0      0       0         0    0  16132
     2_floorplan        16093     76      0     0     0     0      0       0         0   92  16261
     3_3_place_gp       15990   8462      0     0     0   634      0       0         0   89  25175
     3_4_place_resized  15990   8462      0     0  1024   634      0       0         0   51  26161
     3_5_place_dp       14049   7620   3187     0   624   631      0       0         0   50  26161
     4_cts              13606   7396   3661   197   563   630    742       0         0   50  26845
     5_1_grt            13606   7396   3661   878   705   630    742      80        16   50  27764
     6_final            13606   7396   3661   878   705   630    742     100        83   50  27851

Timing-driven global placement adds 8,386 repeaters in one step. The setup
repair after detailed placement met setup with its first sizing pass (WNS
+0.281 ns, no violating end) and went on to buffer and rebuild until
+1.753 ns, swapping 2,526 synthesised gates for 3,661 rebuilt ones.

Where the repeaters serve
-------------------------

::

     repeaters by unit of the original driver, and where they are placed
     driver unit          cells  south  field  sides  north
     u_update              1866    242    935    609     80
     u_compaction          1572   1240     38    292      2
     u_sums                 938    278    110    550      0
     u_ahb_core             713    458    128    127      0
     u_density              534    266     10    258      0
     port.scan_en           436    199     72    152     13
     u_regs                 361    143    157     56      5
     partition.obj_data     322    316      0      6      0
     u_output_regs          238      0     38    101     99
     total                 7396   3400   1559   2187    204

     net group                 cells  rebuf  restr  hold  load  length (um)
     u_compaction internal      4094   1475   2408   163    48   316,588
     u_update internal          2497   1428    996    25    48   335,525
     u_sums internal            1178    929    123    27    99   174,987
     obj_data to compaction      999    322      0   617    60   100,954
     u_density internal          505    416     14     0    75    64,669
     u_ahb_core internal         466    341     70     0    55    82,743

About 9,200 of the 12,640 repeater, rebuilt, hold and load cells serve
nets inside one unit. Of the 2.46 m of routed signal wire, 1.66 m hang on
repair buffers, with a median of 173 um a net. 780 of the 878 hold buffers
pad the objects between the partitions' output registers and the
compaction's first stage.

Where the units sit
-------------------

::

     unit           cells   area   centroid   core x      core y      core/need
     u_update        3777  35212   731,1622   171-1448   1506-1848       7.5
     u_compaction    3320  43546  1195,1004   678-1577    864-1212       4.3
     u_sums          3039  55541   219,1241    62- 434    932-1625       2.8
     u_regs           971  17519  1023,1114   768-1411    972-1361       8.6
     u_density        888   9560   224,1179    76- 415    883-1590      15.0

"Core" is the box of the 10% to 90% percentiles, "need" the cells' area at
60% utilisation. The update's read ports face the channel and its write
ports the far edge of each SRAM, 397.5 um away, and its control registers
sat in the west strip. The running sums and density sat in the west strip.
The compaction leaned east, and its slot registers sat at x 1,507 um, 1.2
mm from the objects of copy 0.

What each repair buys
---------------------

Placement and repair were run again in memory from the unrepaired
placement (``3_2_place_iop``), with one setting changed:

::

     run                                   after placement   after electrical   after setup repair   worst (ns)
     control, density 0.30                  25175             26161              26676                +1.33
     density 0.45                           24242             25539              26133                +1.47
     density 0.60                           23359             24893              25976                +1.16
     no placer repair                       16909             22455              26812                +1.05
     setup repair by sizing alone           25175             26161              26182                +0.27
     setup repair without restructuring     25175             26161              26293                +0.57
     ideal wires                            17597             17667              17678                +1.65

Without any repair the worst slack is -12.4 ns with 1,603 failing ends,
mostly slew and load. With only slew and load repaired, two groups still
fail: the compaction's first stage from the partition outputs (96 ends at
-3.6 ns) and the update's arithmetic from the step setting (88 ends at
-3.6 ns).

Reading
-------

The repair is electrical in the first place, and it is there because of
wire length: with ideal wires the same steps add 1,200 to 1,400 cells and
meet setup by 1.6 ns. The wires are long because each unit lies between
anchors on opposite sides of the floorplan, and a higher density alone
barely gathers it. The floorplan of release 1.1 (design plan,
"Floorplan") takes this as its starting point. What this census did not
settle: the clock-tree, hold and antenna counts of the in-memory reruns,
and hold per unit at ff.
