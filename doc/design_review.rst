Design review
=============

Rows R1 to R10 are the faults found when the plan was first reviewed
against the requirements, rows S1 to S5 those of a second review of the
plan, rows C1 and C2 those found while closing the first full pass, and
rows H1 to H3 those found when release 1.0 was rebuilt from a fresh clone,
rows P1 to P8 those of a review of the revised floorplan of release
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
   * - P1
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
   * - P2
     - The plan's unit regions cover 89% of the band's width, and a placer
       that treats them as fences leaves about 50,600 um2 for the 12,000
       gates that join no region and for every repair buffer
     - High
     - Tried first: the placer does fence them, and global routing ended
       5,000 to 17,600 tracks over capacity in three arrangements. The
       fences stay off, and only the compaction's slot registers are held,
       at the middle of the object pins
     - ``runs/release-1.1.rst``, attempts 2a to 2c
   * - P3
     - The plan named copy 3 safe and copy 0 at most 550 um from the
       compaction, but every partition is placed R0 with its outputs to the
       east, and 0.22 ns separates release 1.0's margin of 0.717 ns from the
       required 0.50 ns
     - Medium
     - Slot registers held at the mean of the object pins. ``obj_data``
       keeps 1.03 ns of late margin, copy 0 the least. One layout without
       them had 0.428 ns and failed
     - ``make partition-budgets`` in the release 1.1 run
   * - P4
     - Units gathered next to the partitions' north edges could take the
       early margin of ``tap_cells`` (0.205 ns) under 0.10 ns
     - Medium
     - No unit is fenced, and the strip of 8 rows above the partitions stays
       free of cells. ``tap_cells`` keeps 0.149 ns at ff
     - ``make partition-budgets`` in the release 1.1 run
   * - P5
     - The update's control, planned at the channel's centre, sits in the
       soft blockage of the column gap
     - Low
     - No region is used. The control settles beside the gap
     - Release 1.1 layout picture
   * - P6
     - The plan put the reset synchroniser with the register block at the
       east end, while ``core_rst_n`` enters on the west edge
     - Low
     - The synchroniser is left to the placer
     - Release 1.1 run, recovery slack +0.146 ns on the reset tree
   * - P7
     - "Only the output bits and the fast command cross the macro field" is
       false: tap energies, differences, addresses and row B's clock cross
       it too
     - Low
     - The plan names them. They take about 160 of 326 met2 and 163 met4
       tracks in the column gap
     - Plan, "Channels and gaps"
   * - P8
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
       from the bench, with no vector file (1.3 s in the simulator, about
       1.5 s at 24 lanes)
     - +test=trunc_count, in the top's bench since release 2.0
   * - E7
     - "A counted frame wins over a clearing write" cannot be seen at the
       ports: the edge at which the core takes a write is not specified, so
       a design in which the clear wins passes any port-only test
     - Medium
     - Release 1.2 left it open. Since release 2.0 an assertion in the
       register block checks that a frame counted at the edge that takes a
       clearing write leaves a count of one, and the bench lands clears on
       that edge (trains of back-to-back clears over truncated frames)
     - +test=trunc_count, which reaches the case 13 times; ``make
       e7-fault`` fails the assertion on a copy in which the clear wins
   * - E8
     - The Interface said that the first transfer served after a core reset
       reads ``TRUNC_COUNT`` as 0, which is false once a truncated frame has
       been counted, as early as 262.5 ns after the reset ends
     - Medium
     - Reworded: the count is 0 until the first truncated frame, no earlier
       than 18 cycles after the first BCR (19 since release 2.0)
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

Release 2.0 review
------------------

Rows D1 to D8 are those of a review of the release 2.0 plan, for 24 lanes
and six memories, made from the requirements, the architecture and the plan
with its change that registers every object as it arrives. The cases were
worked against the first 2.0 layout and against the second, which is built
with that change. Slacks are those of flat timing of the routed core with
both levels extracted, at ss unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The budget rule keeps about 1 ns of the partition's own setup slack,
       but the plan raises ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
       together to 8.5 ns and keeps ``obj_data`` at 10.5 ns. ``cfg_addr``
       and ``cfg_write`` end at clock-gate enables, whose clock arrives
       0.94 ns before the mean register arrival (1.18 against 2.12 ns), so
       the partition of the second layout keeps 0.464 ns on ``cfg_addr``
       and 0.846 ns on ``cfg_write``, not the "more than 4 ns" of the plan
       (12.1 - 8.5 leaves 3.6 ns at most). The first 2.0 partition timed
       against the new budgets ends at -0.208 ns from ``cfg_addr`` to
       ``cfg_rdata``. With the arrival register the top needs only 1.94 ns
       after ``obj_data`` (copy 0), yet the partition of the second layout
       ends at -0.040 ns on ``obj_data[41]`` (-0.03 ns in its own finish
       report), where the plan quotes +0.128 ns. ``cell_in`` keeps 0.755 ns
     - High
     - Fixed as proposed: ``cfg_wdata`` 8.5 ns, ``cfg_addr`` and
       ``cfg_write`` 7.5 ns, ``obj_data`` 9.5 ns. The layout of the freeze
       also raised ``tap_cells`` from 6.0 to 6.5 ns, once the partition
       clock moved later (D3) and copy 3 kept only 0.454 ns of late margin
     - Sign-off ``slack`` of ``stc_part`` and ``make partition-budgets``
       on the layout of the RTL freeze (``runs/release-2.0-freeze.rst``)
   * - D2
     - The plan budgets only the late path of the compaction. The ranks of
       the early halves also take a full cycle from the arrival register
       (six nonempty flags per module, a running sum over the four modules
       and a subtract), and in the second layout that path fails by
       0.126 ns, from ``u_compaction.arrived[168]`` (x 898, y 985 um, by
       copy 1) to ``early_through[3][4]`` (x 1,878, y 1,594 um, in the
       strip east of row A). Two more endpoints fail (-0.087 and
       -0.002 ns). The path holds 1.42 ns of slew buffers over about
       1.6 mm, three ripple carries of 0.77 to 0.92 ns, and 0.37 ns of clock
       skew (launch 4.179 ns, capture 3.747 ns). The late path, planned at
       8.2 ns with 2.2 ns to spare, keeps 0.326 ns
     - High
     - Fixed in the RTL: each object's nonempty count within its module
       and each module's count are formed ahead of the arrival register
       and registered with it (and stored with the late halves), so both
       the early ranks and the late path start from counts. Holding the
       arrival registers in a block beside the slot registers was tried
       and overflowed global routing (19,000 tracks), so no register is
       held. The same layout then met setup by 0.254 ns
     - ``make flat-timing`` on the layout of the freeze; the top's bench on
       the new RTL, and a random comparison of 200,000 cycles between the
       old compaction and the new one a cycle later (no difference, and
       92,225 cycles differ with a planted error in the module counts)
   * - D3
     - The plan holds the skew only by the tree's bound of 0.3 ns, with the
       partition pins balanced by their timing view. The tree builder
       reports 105 and 108 ps, but flat timing gives 0.736 ns in the first
       2.0 layout and 0.703 ns in the second, both over the specification's
       0.7 ns. In both the partitions' registers arrive early (mean 3.74 ns)
       against the top's (mean 4.06 and 4.11 ns), whose own registers spread
       over 0.53 and 0.39 ns. The plan records the miss of the first layout
       and names no fix
     - Medium
     - Fixed with the buffer pair: two buffers of the tree's family ahead
       of each partition clock pin, inserted after the tree and before
       timing repair, add about 0.37 ns at ss. A tighter bound on the tree
       (0.15 ns) and a tree built at the slow corner alone were tried
       first and made the skew worse (0.76 and 1.02 ns), and the router's
       own tree repair on the routed top could not lower it (0.686 ns
       before and after)
     - ``make clock-insertion`` on the layout of the freeze: 0.559 ns at
       ss, with the SRAM clock pins also moved to register leaves (a tree
       that delayed four SRAM read clocks by 0.6 ns had given 0.905 ns)
   * - D4
     - The plan moves the frame to *T* + 11 and *T* + 12 and names only the
       Interface. The reference model and the case generator still place
       the frame at *T* + 10, so do the vector cases, the testbench fails
       any latency other than 10 in two checks, its runs of full and
       patterned crossings expect the frame 18 cycles after the BCR, and
       the Interface section "Resets" still lets the first truncated frame
       leave 18 cycles after the first BCR, where it is now 19. With the
       new compaction and the testbench of that time, ``+test=directed`` fails every case with
       170,665 errors (``slot_first`` one cycle late in every frame), where
       the old compaction passes
     - Medium
     - Fixed as proposed, after the review: the model, vectors and
       testbench follow the new frame, and "Resets" gives 19 cycles
     - ``+test=directed``, ``+test=phase``, ``+test=trunc_count``, and
       ``bench_latency_cycles`` at 11
   * - D5
     - The plan sizes the south band at its centre line (about 770 nets
       against 836 tracks), but the compaction's 1,152 early and late
       registers and its ranks lie at x 1,033 to 1,977 um and up to y
       1,656 um beside row A, so the busiest cut is near x = 1,500 um.
       There 995 routed nets cross the band in the first 2.0 layout (836
       tracks by the plan's count) and 1,010 in the second (802 tracks in
       its 321 um band), with 532 of them on met1 over the cell rows, where
       the plan counts a quarter. Global routing ends about 5,400 tracks
       over capacity in the second layout. Sign-off of the first layout
       finds 14 mcon length violations (``ct.1_b``) in the band at x 671 to
       720 um and 110 pins over the 0.75 ns slew limit (up to 1.88 ns),
       where the plan states that routing ends without a violation. The
       second layout has 19 pins over the slew limit, up to 1.28 ns on the
       scan link of ``early_rank[2][4][5]`` in the strip east of row A
     - Medium
     - Fixed at closure for sign-off, with a named remainder of overflow.
       The ``ct.1_b`` markers were router vias beside the contacts of
       ``sdfstp`` pins, which the cell LEF did not show, and the slew misses
       were nets that detailed routing lengthened or loaded with diodes
       after the last repair; the flow now shows those contacts to the
       router and repairs slew on the routed wires. The channel's overflow
       is the table read-back and update traffic of the middle column.
       Pairing the memories in columns cut it in the freeze's flow but not
       in the closure's, and the closure layout's first global route ends
       769 tracks over the adjusted capacity with no gcell edge short of
       free tracks. Detailed routing ends without a violation
       (``runs/release-2.0-closure.rst``)
     - Sign-off ``drc`` and ``electrical`` of ``stc_top``, and the
       congestion map of ``make top-congestion-map``
   * - D6
     - With the arrival register the top has 5,263 registers, 5,177 of
       them on ``core_clk``, so chains 8 and 9 hold 2,589 and 2,588 flops in
       the second layout, against the plan's 2,300. One load takes 2,589 x
       40 ns = 103.6 us, not 92 us, and the top's chains are 52% longer
       than the partitions' (1,698), so they alone set the shift time. The
       synthesis table, the tree's sink count and the scan section still
       give 4,685 and 4,599 registers
     - Low
     - Fixed after the freeze with a third ``core_clk`` chain on the new
       ports ``scan_in[11]`` and ``scan_out[11]``, so the ``hclk`` chain
       keeps bit 10. The three chains hold 1,782, 1,782 and 1,781 flops,
       4.9% over the partitions', and one load takes 71.3 us in place of
       107 us. The plan gives these figures
     - ``make scan-shift`` on the routed netlists, with the chain lengths
       in its log, and ``make floorplan-check``, which holds the chains to
       ``SCAN_CHAINS``
   * - D7
     - No fault in the memories, the update or the latency. The six macros
       stand as planned in both layouts (gaps of 150 um, 115 um beside the
       field, 62.18 um channel and north band, every ``dout1`` facing the
       channel), and ``dout1`` meets its capture flop with 4.72 ns (first)
       and 4.90 ns (second) of setup slack, with the 10% derate on the
       macro's clock to output. Each group is read at edge *t* + 2 and
       written at *t* + 5, when the read is of the other beat. The pointer
       advances at the edge that ends beat 1 and is added to the next
       crossing's pointer when the class repeats, so a word returns after
       eight crossings of its class, at least 16 cycles. After a phase move
       the last write (beat *c* - 2, edge *c* + 3) comes seven edges before
       the first new read (beat *c* + 8, edge *c* + 10). The last object
       reaches the pins in cycle *T* + 12, 11 cycles after the last beat,
       which is the limit, with no cycle to spare
     - None
     - None needed
     - ``r1_short_class``, ``r8_phase_move``, ``make flat-timing`` and
       ``bench_latency_cycles``
   * - D8
     - No fault in the static drop or the cell limits. The top's worst drop
       is 2.95 mV (0.164%) at the middle macro of row A, 985 um from the
       nearest met5 feed, with the partitions at 0 mW. At the plan's 25 mW
       a partition, a met5 strap over the partitions carries about 1.6 mA
       along 1,970 um at 8.9 mOhm per um, fed at both ends, which adds
       about 3.6 mV, so the top stays near 0.4% against its 2%. Synthesis
       gives 23,588 cells for the partition and 20,475 for the top (20,907
       with the arrival register), against the limits of 48,000 and
       42,000. The core places about 154,000 cells, twice the
       specification's estimate, as the plan states
     - None
     - None needed
     - Sign-off ``ir`` of ``stc_top`` once the partition's workload gives
       its power, and ``size`` at both levels

Release 2.2 review
------------------

Rows F1 to F4 are those of a review of the release 2.2 plan, version 3 as a
metal-only fix on the routed top of release 2.1, made by reading the plan
before any layout work. The fixes were made in the fix's scripts, and the
figures are those of the fixed layout. The fix's configuration and make
targets named below are those of release 2.2's commit, a148dc7.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The spare flop was to take the clock and reset "of the registers
       beside it". The register block lies among the 16 range registers,
       each clocked through a gate that only its own write opens, and the
       running sums nearby are gated and have no reset. A flop on the leaf
       of ``RANGE3`` loads only when ``RANGE3`` is written, so a phase move at
       any other edge is lost
     - High
     - The flop takes the ``core_clk`` leaf net that clocks
       ``u_regs.trunc_seen`` and that register's reset net, which no clock
       gate or partition pin feeds. Its cluster is the one nearest that
       leaf's wiring (``spare_54``, 99 um of new branch), because each um of
       branch loads the leaf's buffer
     - Sign-off ``equiv`` and ``rtl`` of ``stc_top_eco2`` against the patched
       RTL, ``make eco2-eq``, sign-off ``clocks`` (146 ps of slew at tt on
       the leaf, against 150 ps), flat timing and ``make clock-insertion``
       with the new sink
   * - F2
     - Routing every changed net again cannot hold via3 to met5. The set
       term reads ``phase_move``, whose inverted copies run on met4, and a
       router held to met3 tears out a net's met4 wiring and moves its
       neighbours. Antenna repair would add diodes, which change the base
       layers
     - High
     - Every net that the fix leaves alone is held as special wiring in the
       routing session. A tapped net on met1 to met3 keeps its wiring as its
       own there, and the router only adds the branch. A tapped net with
       met4 wiring (two of them) is held too, and the new pin and one of its
       old pins form a branch net, spliced into it afterwards. Only the new
       nets and the nets whose loads change are routed again, on met1 to met3.
       No antenna repair was needed
     - Sign-off ``frozen`` of ``stc_top_eco2`` (base layers and via3 to
       met5 held), ``make eco2-layers`` and its planted met4 fault
       ``make eco2-layers-fault``
   * - F3
     - Slew, not the period, binds the new wires. Every spare drives like a
       size-1 cell, no existing driver may be resized or buffered, and the
       nearest cluster may be 140 um away
     - High
     - Each new branch is estimated at ss before routing
       (``reports/eco_slew_estimate.rpt``). The first routed layout still
       showed 0.92 ns at ss on the ``nand4_1`` that fed read-data bit 4's
       a22o, so the bit's term now joins after that a22o. Spare ``buf_4`` and
       ``buf_2`` cells drive the long wires between the flop and its logic
     - Sign-off ``electrical`` and ``slack`` of ``stc_top_eco2``, run by
       ``--only`` before the whole run, and ``make eco2-paths``
   * - F4
     - "A phase move wins over a clear at one edge" cannot be seen at the
       ports, because the interface fixes neither the edge at which a BCR
       acts nor the one at which the core takes a write. A patched RTL in
       which the clear wins passes every port test, and equivalence would
       then prove the layout equal to the wrong RTL
     - Medium
     - An assertion and a cover for a set and a clear of ``PHASE_LOST`` at
       one edge in the patched register block
     - ``+test=phase_lost``, which sends phase-moving BCRs 9 cycles apart
       under back-to-back clears until the cover is reached, and
       ``make f4-fault``, in which the fault copy
       ``tests/faults/f4_clear_wins.patch`` fails on the assertion (in CI)

Release 2.3 review
------------------

Rows G1 to G5 are those of a review of the release 2.3 plan, version 3 in
the RTL and the core's power brought down, made by reading the plan before
any RTL or layout work. The fixes were made in the RTL and the flow of
release 2.3, and the figures are those of its release run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan gated the registers of a position that forms no object,
       the output register and the divisor among them. A position counts
       as empty only by its energy code, and these data registers have no
       reset. A crossing with an object at position 0 and the next one
       with none there leaves the old object in the output register, so
       the top compacts it a second time. With eight real objects in the
       frame the copy sets ``slot_trunc`` and pushes out the eighth. A
       gated super-cell sums register likewise adds the previous
       crossing's energy and moments into a cold pair
     - High
     - The super-cell sums, the pair energy, the divisor and the output
       register with its code load in every cycle. Only the pair moments
       and whole parts (merge), the remainders, upper quotient bits,
       triple divisor and shape (divider) and the density sample are
       gated, and a zero energy gives code 0 and an all-zero output word
       whatever the gated registers hold. At the top only the 17 bits
       beside each object's code are gated, and the codes, ranks and
       counts load in every cycle
     - ``+test=part_alternate``, a directed bench beside the locked one
       that turns every position and all 29 footprints from full to empty
       within and across crossings and checks every output bit (1,866
       cycles), and its two planted faults
       ``part_output_held_on_code_zero`` and
       ``part_energy_held_on_empty_pair`` (sign-off ``faults`` of
       ``stc_top``); the
       locked benches of both levels on RTL and netlists (sign-off
       ``bench`` and ``gatesim``)
   * - G2
     - The plan listed cold super-cells among the arithmetic to hold
       still. With ``COLD`` = 16, super-cells of E = 5, X = 2 and E = 6,
       X = 3 form a pair of E = 11 and X = 17, whose centroid is 12
       eighths. With the second held at zero the object has E = 5 and a
       centroid of 3
     - High
     - No super-cell is held. A merge gate opens on a nonzero energy of
       either member of the pair, so a cold super-cell that joins a pair
       brings its sums. Only the divider of a position with a zero pair
       energy stands still, because its gated input registers do
     - The locked benches of both levels with the merge cases
       ``r2_merge_row`` and ``r3_north_pairs``, and ``+test=part_alternate``,
       which forms every east and north pair
   * - G3
     - The plan's split took 6 mW for each SRAM and 31.1 mW for each
       partition. In sign-off of release 2.2 each SRAM draws 9.08 mW,
       because the specification's 6 mW is added to the 3.08 mW of its
       typical view, and each partition copy counts with the 26.46 mW of
       its own run. The part that the RTL and layouts can move is
       therefore 127.1 mW, not 145.6 mW, and taking a tenth of it off
       181.6 mW ends at 168.9 mW, above the plan's target of 167.0 mW
     - Medium
     - The split is restated from sign-off's figures of release 2.2, and
       the target is a tenth of 127.1 mW off, at most 169.0 mW, as a goal
       on ``power_mw`` in the top's locked limits
     - Sign-off ``goals`` of ``stc_top`` (166.83 mW in the release
       run), and ``make power-report``, which splits the power by level,
       unit and register group and fails when its total differs from
       sign-off's by more than 0.1%
   * - G4
     - The plan bounded the layout's power recovery by setup alone. The
       partition's hold delay on ``obj_data`` sits on paths with about
       1 ns of late margin, so removing cells on paths with positive slack
       takes it first and fails hold at ff and the 0.10 ns early budget
       margin. A clock leaf buffer shrunk from ``clkbuf_16`` to
       ``clkbuf_8`` at 100 fF moves its slew from 118 ps to 181 ps,
       over the 150 ps allowed at tt
     - Medium
     - Recovery only makes logic cells smaller and removes none. It takes
       back every change on a path that falls under the stage's setup
       margin or past 0.6 ns of output slew, and never touches hold, port,
       antenna or delay cells, the clock tree, clock gates or registers.
       Hold repair and the partition budget check run after it. The
       partition's leaves are sized by the tree builder to 0.21 ns of
       slew at ss in clusters of 32 sinks, not shrunk one by one. Route
       repair keeps every buffer and repairs hold on the routed partition
       only below 0.05 ns, since a repair to 0.1 ns once added 236 hold
       buffers and left an ``obj_data`` output 0.12 ns short of its budget
     - Sign-off ``slack``, ``electrical`` and ``clocks`` of both levels
       (clock slew 130.5 ps in the partition and
       116.2 ps in the top at tt), ``make partition-budgets``
       (0.581 ns late and 0.227 ns early margin) and ``make
       flat-timing``
   * - G5
     - The plan kept release 2.2's committed views. The partition's LEF
       holds per-pin antenna areas from its routing, and its pin plan names
       the top's nets in each copy, so a new routing changes both. Either
       ``rebuilt`` fails or stale antenna figures reach the chip. With the
       fix's configuration gone, nothing compares the committed top views
       with the build
     - Medium
     - The outlines, pin names, layers and positions are held by the
       floorplan and checked against release 2.2's pin plan. Every view is
       committed again from the release 2.3 layouts, and the top's
       ``[[rebuilt]]`` entries now stand in its own sign-off configuration
     - Sign-off ``rebuilt`` and ``macros`` of both levels, ``make
       pin-positions-check`` against release 2.2's plan with its planted
       fault ``make pin-positions-fault``, and ``make pin-plan-check``

Release 2.4
-----------

Row K1 is a fault of the AHB slave found after release 2.3 by reading its
RTL against the Interface section "Resets". It was fixed in the RTL of
release 2.4, which lays out the top again.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The slave's view of the core reset was cleared by ``core_rst_n``
       directly and fed the next state of its control registers, which
       that reset does not clear. A fall just before an ``hclk`` edge,
       while a transfer waits, could leave the request flop at 1 and the
       state at ERROR. The request was cleared only in BUSY, so it stayed
       up through the reset, the core domain made the refused write after
       it, and the next transfer ended at once with that write's answer
     - High
     - ``core_rst_n`` is data to a two-flop synchroniser in the ``hclk``
       domain, which gives the slave its view of the reset for the fall
       as for the release, and every state but BUSY clears the request.
       The 80 ns minimum covers the synchroniser's four edges. The crossing
       constraints and sign-off's crossing entries name the synchroniser
     - ``tb/directed/stc_top_core_reset_tb.sv``, which lets the reset
       fall at random points of waiting transfers and also places the
       split at the edge, with its planted fault
       ``ahb_request_left_up_outside_busy`` (``make top-directed``), the
       slave's assertion that the request drops one cycle after it leaves
       BUSY, and sign-off ``crossings``
