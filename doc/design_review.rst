Design review
=============

Rows R1 to R10 are the faults found when the plan was first reviewed
against the requirements, rows S1 to S5 those of a second review of the
plan, rows C1 and C2 those found while closing the first full pass, and
rows H1 to H3 those found when release 1.0 was rebuilt from a fresh clone,
rows F1 to F8 those of a review of the revised floorplan of release
1.1, made from the requirements and the revised plan alone, and rows E1 to
E10 those of a review of the functional ECO of release 1.2, made from the
requirements, the plan and the change with its ECO method before any layout
work, each with the case that fails, its fix and what covers it. Runs
are named by their ``+test`` value and vector cases by their name in
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The update group followed the crossing number, and an orbit of 3564
       crossings is 4 modulo 8. A class of one bunch then updated only
       module 0, or modules 0 and 2, and kept estimates of 0 elsewhere
     - High
     - Each class has a 3-bit (module, lane half) pointer that advances on
       each crossing of that class, and the word is {class, pointer, beat}
     - Case ``r1_short_class``
   * - R2
     - A row of super-cells at 40, 50, 30 and 20 with ``COLD`` = 100 gave
       the pairs (0, 1), (1, 2) and (2, 3), 220 of energy from 140
     - Medium
     - Only a super-cell that is not yet merged starts or joins a pair
     - Case ``r2_merge_row``
   * - R3
     - Super-cells 3 and 7 cold, with 2 and 6 hot, gave two cold objects,
       because only east pairs were formed
     - Medium
     - East neighbour first, else north neighbour. A 5-bit footprint code
       (18 values, 29 at ``LANES`` = 24) keeps the object at 24 bits
     - Case ``r3_north_pairs``
   * - R4
     - The class was looked up one crossing ahead from the counter plus
       one. At bunch 3563 that gave 3564, outside every range, so bunch 0
       always took class 0
     - Medium
     - ``ORBIT`` is programmable (3564 after reset), and the counter and
       the look-ahead both wrap at it
     - Case ``r4_orbit_wrap``
   * - R5
     - At ``LANES`` = 16 the group size, tap width and density divisor
       stayed at 12, 84 and 48. 128 cells do not divide into groups of
       12, and the density came out at two thirds of its value
     - Medium
     - The group is ``LANES``/2 cells on ``LANES``/4 memories, the tap is
       7 x ``LANES``/2 bits and the divisor is 2 x ``LANES``. The design
       now runs at 16, and 24 stays buildable
     - The testbench and every vector case, at 16. ``make lint-lanes``
       elaborates both levels and runs the model at 24
   * - R6
     - A two-flop synchroniser on ``hresetn`` held the slave in reset two
       ``hclk`` cycles longer than the master, so a write in the first
       cycle after ``hresetn`` was dropped with an OKAY response
     - High
     - The slave uses ``hresetn`` directly, timed as an AHB input. Only
       its copy into the core domain is synchronised
     - ``+test=ahb`` (write and read in the first cycle), ``+test=reset_ahb``
   * - R7
     - A table write during the 256-cycle clear after ``core_rst_n`` ended
       OKAY and was then overwritten, or took port 0 from the clear and
       left a word uncleared
     - Medium
     - Table and running-sum accesses end with ERROR until
       ``STATUS.TABLE_READY``, which needs ``CLEAR_DONE``
     - ``+test=ahb``, ``+test=reset_core``
   * - R8
     - A BCR in beat 1 that declares a new beat 0 read one group again
       before its write-back. One difference was lost from the table but
       kept in the running sum, which then drifted for good
     - Medium
     - A BCR that moves the phase suppresses the updates of the beats in
       flight
     - Case ``r8_phase_move``, with a readback in which each sum equals
       its estimates
   * - R9
     - Two cells at e = 15, m = 0 sum to 557,056, which wrapped the 4-bit
       exponent to 0. The hot object read as empty and was dropped
     - Medium
     - Energies of 507,904 and more encode as code 127
     - Case ``r9_saturation``
   * - R10
     - ``hclk`` and ``hresetn`` begin with h, and the plan held every such
       port to the AHB budget without saying how these two are treated
     - Medium
     - ``hclk`` is a clock and has no port budget. ``hresetn`` is held to
       the AHB input budget
     - Sign-off checks ``sdc`` and ``constrained`` on ``stc_top``, in
       ``func`` and ``scan``
   * - S1
     - A reset of one side in mid-handshake cleared the address, write-data
       or read-data register, and the other side captured the cleared
       value
     - High
     - These registers have no reset and load only for a new transfer.
       The minimum reset lengths cover the abandonment on the other side
     - ``+test=reset_sweep``, ``+test=reset_ahb``
   * - S2
     - After a core reset, objects were built and the table updated before
       the beat phase was known
     - Medium
     - Until the first BCR the slots are empty, ``slot_first`` is low and
       no update is made. ``STATUS.PHASE_VALID`` shows when the phase is
       set
     - Case ``no_bcr`` (``+test=phase``), ``+test=reset_core``
   * - S3
     - Compaction in footprint-code order did not match the position
       order in which the partitions emit objects, so a truncated frame
       could keep different objects
     - Medium
     - Footprint codes are numbered in order of the south-west super-cell,
       so code order equals position order, and compaction follows it
     - Case ``order_by_position``
   * - S4
     - The cell formula of the pileup table contradicted its group
       mapping. At ``LANES`` = 24, group 1 (module 0, beat 1, lane half 0)
       gave cells 12 to 23, where beat 1 holds cells 24 to 47
     - Medium
     - The layout is given per memory and lane, with the row-major cell
       number b x ``LANES`` + i (Interface, "Pileup table layout")
     - Case ``table_map``
   * - S5
     - An object of one half-LSB was nonzero but had energy code 0, so it
       was both present and empty
     - Low
     - An object is empty when its 7-bit energy code is 0. It takes no
       slot and does not count towards truncation
     - Case ``tiny_energy``
   * - C1
     - No bench checked the partition's outputs in the cycles that the top
       blanks, so five mutants of the super-cell zero flags (92, 93, 94,
       103 and 108 of the sign-off's draw) survived
     - Medium
     - The partition's outputs are specified in every cycle, and the
       partition has a bench of its own that checks them against the model
       in every cycle, valid or not
     - The partition bench (``tb/part``)
   * - C2
     - The early margin of ``cell_in`` against its minimum budget was
       0.038 ns at ff, so one buffer that the top moved could break it
     - Medium
     - Each minimum budget is the earliest arrival in the four copies less
       0.2 ns, and the partition closes its hold against it. The check
       fails below 0.10 ns of early and 0.50 ns of late margin
     - ``make partition-budgets``, in both modes at ss and ff
   * - H1
     - The hand-off SPEF of the partition held about 9% more capacitance
       than sign-off's (148.09 against 135.04 pF at ss). Flat timing from the
       hand-off gave +0.006 ns of setup where sign-off's parasitics give
       +0.223 ns, and printed a failing ``obj_data`` budget line inside a
       run that passed
     - High
     - The hand-off extracts each level from its DEF with sign-off's
       extractor, the LEFs that sign-off reads and the kit's cut
       resistances, so its SPEF equals sign-off's. ``make handoff-timing``
       fails on any FAIL line, budget lines included
     - Release 1.0.1 run (``runs/release-1.0.1.rst``), ``make
       handoff-timing``
   * - H2
     - Comments in the partition's port constraints gave arrivals of
       earlier budget rounds (``cell_in`` at 7.1 to 7.8 ns, where the
       release layout gives 5.9 ns)
     - Low
     - Every figure in those comments and in the budget table of the plan
       is the release layout's, read by ``scripts/budget_arrivals.py``
     - Release 1.0.1 run
   * - H3
     - The README and the release record named a tag that a fresh clone
       does not hold
     - Low
     - A release is named by its commit, in the README and in ``runs/``
     - Release 1.0.1 run, fresh clone
   * - F1
     - The revised south band of 220 um (296 um below row A) counted 500
       nets across its centre against 741 tracks. The groups left out
       cell energies to the far update slices, differences back to the sums,
       scan links and row A's read addresses, and undercounted the objects
       and ``cfg_rdata``, for about 650 to 690 nets, while vias under the
       straps and the strip above the partitions take tracks too
     - High
     - The band grew to 260 um (324 um below row A) and the channel and
       north band shrank to the 60 um that every macro needs. The plan
       counts about 650 nets against 809 tracks
     - Release 1.1 run: global routing 188 tracks over the derated
       capacity, no router violation
   * - F2
     - The plan's unit regions cover 89% of the band's width, and a placer
       that treats them as fences leaves about 50,600 um2 for the 12,000
       gates that join no region and for every repair buffer
     - High
     - Tried first: the placer does fence them, and global routing ended
       5,000 to 17,600 tracks over capacity in three arrangements. The
       fences stay off, and only the compaction's slot registers are held,
       at the middle of the object pins
     - ``runs/release-1.1.rst``, attempts 2a to 2c
   * - F3
     - The plan named copy 3 safe and copy 0 at most 550 um from the
       compaction, but every partition is placed R0 with its outputs to the
       east, and 0.22 ns separates release 1.0's margin of 0.717 ns from the
       required 0.50 ns
     - Medium
     - Slot registers held at the mean of the object pins. ``obj_data``
       keeps 1.03 ns of late margin, copy 0 the least. One layout without
       them had 0.428 ns and failed
     - ``make partition-budgets`` in the release 1.1 run
   * - F4
     - Units gathered next to the partitions' north edges could take the
       early margin of ``tap_cells`` (0.205 ns) under 0.10 ns
     - Medium
     - No unit is fenced, and the strip of 8 rows above the partitions stays
       free of cells. ``tap_cells`` keeps 0.149 ns at ff
     - ``make partition-budgets`` in the release 1.1 run
   * - F5
     - The update's control, planned at the channel's centre, sits in the
       soft blockage of the column gap
     - Low
     - No region is used. The control settles beside the gap
     - Release 1.1 layout picture
   * - F6
     - The plan put the reset synchroniser with the register block at the
       east end, while ``core_rst_n`` enters on the west edge
     - Low
     - The synchroniser is left to the placer
     - Release 1.1 run, recovery slack +0.146 ns on the reset tree
   * - F7
     - "Only the output bits and the fast command cross the macro field" is
       false: tap energies, differences, addresses and row B's clock cross
       it too
     - Low
     - The plan names them. They take about 160 of 326 met2 and 163 met4
       tracks in the column gap
     - Plan, "Channels and gaps"
   * - F8
     - The read-data half cycle takes a 10% derate on a typical-only SRAM
       view, where 2 to 2.5 times is more likely at ss, and 0.25 ns of skew
       under the tree's own bound of 0.3 ns
     - Low
     - Unchanged: about 2.5 ns remain even then, and the SRAM figures stay
       listed as estimates
     - Plan, "Read data"
   * - E1
     - "``core_clk`` from the nearest leaf of the tree" can pick a leaf
       behind a clock gate: 230 of the top's 382 leaves are gated, and near
       the patch the nearest ones belong to the compaction's late-beat gate,
       on which the counter would miss clears made in beat-1 cycles. Other
       near leaves feed a partition's clock pin or an ``hclk`` flop. Eleven
       sinks on one plain leaf also arrive about 0.12 ns later at ss
     - High
     - Only leaves whose net is named after ``core_clk`` alone, which no
       gate or partition pin lies behind, and at most eight new registers on
       one leaf. The shift of the old sinks is left to sign-off's slack,
       clock and skew checks
     - ``equiv`` (clock gates proved as enables) and ``clocks`` of
       ``stc_top_eco1``; make flat-timing and clock-insertion on the ECO top
   * - E2
     - "The reset from the nearest buffer of the reset tree" can load the
       serial chain that carries the worst recovery path (+0.146 ns): 16
       reset pins add 0.15 to 0.19 ns there
     - Medium
     - The reset comes from the net that resets ``u_regs.trunc_seen``, a
       branch off that chain
     - ``slack`` of ``stc_top_eco1`` (recovery at ss), make flat-timing
   * - E3
     - "Stitched into chain 8 between the two nearest chain neighbours":
       chain 8 lies at x 39 to 539 only, and its two nearest flops are not
       consecutive, so the link would cut the chain
     - Medium
     - The segment goes into chain 8 or 9 ahead of the flop whose existing
       link costs the least wire, and the ECO writes its own chain list
     - make scan-shift on the ECO netlist with that list
   * - E4
     - Fill is removed only for the first placement, so repair buffers find
       the rows full and legalisation would move start cells
     - Medium
     - Fill is also taken out where repair cells land, with every start
       cell locked
     - ``frozen`` placement and make eco1-targets (no start cell moved)
   * - E5
     - The ECO's ``[frozen]`` table, its exceptions and the mapping of its
       targets to the command's figures are not given, and the command's
       counts are not those of the targets
     - Medium
     - The plan gives the table (ports, pins, pin order, outline, placement
       and clock tree, with the new registers as the clock tree's exception)
       and maps each target to a goal or to make eco1-targets
     - ``frozen`` and ``goals`` of ``stc_top_eco1``; make eco1-targets, seen
       to fail on a moved start cell
   * - E6
     - Saturation at 65535 takes at least 131,070 cycles, 5.8 times the
       longest run, and as vectors about 15 MB of hex
     - Medium
     - One run of its own sends 65,538 truncating crossings back to back
       from the bench, with no vector file (1.3 s in the simulator)
     - +test=trunc_count in the ECO's bench
   * - E7
     - "A counted frame wins over a clearing write" cannot be seen at the
       ports: the edge at which the core takes a write is not specified, so
       a design in which the clear wins passes any port-only test
     - Medium
     - Not fixed. The bench sweeps a clear over a train of truncated frames
       and checks the range that the specification allows, which catches a
       lost clear or a wrong count but not a clear that wins. No assertion
       inside the core was added, so the rule rests on the RTL and on the
       equivalence proof, and it is listed as open
     - +test=trunc_count (the range only); README, "Status"
   * - E8
     - The Interface said that the first transfer served after a core reset
       reads ``TRUNC_COUNT`` as 0, which is false once a truncated frame has
       been counted, as early as 262.5 ns after the reset ends
     - Medium
     - Reworded: the count is 0 until the first truncated frame, no earlier
       than 18 cycles after the first BCR
     - +test=trunc_count and +test=reset_core: every read that the slave
       serves from the first ``hclk`` edge after ``core_rst_n`` ends, before
       the first BCR, reads 0
   * - E9
     - ``TRUNC_COUNT`` was listed as RO while a write clears it, against the
       slave's rule that writes to read-only registers are ignored
     - Low
     - Listed as RC, and named as the exception beside the general rule
     - +test=ahb and +test=trunc_count: a write of any data clears the
       count
   * - E10
     - No fault: the plan's gates in front of ``rdata`` and ``acc_error``
       equal the new RTL's next-state functions from every register state,
       worked by hand for ``tbl_ack`` at ID and 0x0014, ``answer`` = 0 and a
       read of 0x0014
     - None
     - None needed
     - ``equiv`` and ``rtl`` of ``stc_top_eco1``
