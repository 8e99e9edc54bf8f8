# Checks of the project and continuous integration
# Every check writes under $(BUILD). `make ci` runs them all in order, goes on past a failure
# and ends with the count that CI reads.

CHECKS := $(BUILD)/checks
SIGNOFF_CHECKS := $(BUILD)/signoff/ci
SIGNOFF_THREADS := 4

.PHONY: lint-lanes model-test cases-check fourstate fourstate-netlist floorplan-check-part floorplan-check
.PHONY: spare-check-routed spare-check-fault
.PHONY: bench mutants part-bench part-mutants e7-fault part-ci part-eq part-eq-routed top-eq top-eq-layout top-eq-fault early ci
.PHONY: f4-fault part-alternate top-directed power-report-test

# Model, vectors and RTL

lint-lanes:
	python3 scripts/lint_lanes.py

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py model/test_part_model.py

power-report-test:
	python3 -m pytest -q -p no:cacheprovider scripts/test_power_report.py

cases-check:
	rm -rf $(CHECKS)/cases
	python3 model/gen_cases.py --out $(CHECKS)/cases
	diff -rq tests/cases $(CHECKS)/cases
	rm -rf $(CHECKS)/part_cases
	python3 model/gen_part_cases.py --out $(CHECKS)/part_cases
	diff -rq tests/part_cases $(CHECKS)/part_cases

fourstate:
	FOURSTATE_DIR=$(BUILD)/fourstate bash tools/fourstate.sh

# The same on the routed netlists of both levels
fourstate-netlist: $(PART)/6_final.def $(TOP_FINAL)/6_final.def
	FOURSTATE_DIR=$(BUILD)/fourstate_netlist FOURSTATE_NETLISTS="$(PART)/6_final.v $(TOP_FINAL)/6_final.v" \
		bash tools/fourstate.sh 1

# Floorplan, scan and spare-cell targets of the placed levels

SPARE_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
spare_check_part = python3 scripts/check_spares.py --def $(1) --lef $(SPARE_CELL_LEF)
spare_check_top = python3 scripts/check_spares.py --def $(1) --lef $(SPARE_CELL_LEF) \
	--lef $(TOP)/views/stc_part.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef

floorplan-check-part: $(PART)/3_place.def $(PART)/synth.v
	@status=0; \
	python3 scripts/check_floorplan.py stc_part --def $(PART)/3_place.def --synth $(PART)/synth.v || status=1; \
	$(call spare_check_part,$(PART)/3_place.def) || status=1; \
	exit $$status

# The top's flow reads every corner view of the partition, while its synthesis asks only for the
# slow one, so the views are made first.
floorplan-check: part-abstract $(TOP)/3_place.def $(TOP)/views/stc_part.lef
	@status=0; \
	python3 scripts/check_floorplan.py stc_top --def $(TOP)/3_place.def || status=1; \
	$(call spare_check_top,$(TOP)/3_place.def) || status=1; \
	exit $$status

# Spare cells of both routed levels

spare-check-routed: $(PART)/6_final.def $(TOP)/6_final.def $(TOP)/views/stc_part.lef
	@status=0; \
	$(call spare_check_part,$(PART)/6_final.def) || status=1; \
	$(call spare_check_top,$(TOP)/6_final.def) || status=1; \
	exit $$status

# The check's own tests on small layouts, then faults planted one at a time in copies of the
# placed partition: the output of the first spare NAND2 on a logic net, its input A off the tie
# net, the spare flop's clock pin on the clock port's net, a placement blockage over that NAND2,
# and every spare XOR2 in the die's corner. The check must refuse each copy with the message of its fault.
# Connection lists are edited in place, which holds because the layout writer puts each net's
# connections on its first line.

SPARE_FAULTS := $(CHECKS)/spare_faults

spare-check-fault: $(PART)/3_place.def
	python3 -m pytest -q -p no:cacheprovider scripts/test_check_spares.py
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)
	@def=$(PART)/3_place.def; faults=$(SPARE_FAULTS); \
	first() { awk -v master=sky130_fd_sc_hd__$$1 '$$1 == "-" && $$2 ~ /^spare_/ && $$3 == master { print $$2; exit }' $$def; }; \
	gate=$$(first nand2_1); flop=$$(first dfrtp_1); \
	net=$$(awk '/^NETS / { nets = 1 } nets && $$1 == "-" && $$2 ~ /^[A-Za-z0-9_]+$$/ && $$2 !~ /^spare_/ \
		&& $$3 == "(" && $$4 != "PIN" { print $$2; exit }' $$def); \
	corner=$$(awk -v name="$$gate" '$$1 == "-" && $$2 == name { for (i = 4; i < NF; i++) \
		if ($$i == "PLACED" || $$i == "FIXED") { print $$(i + 2), $$(i + 3); exit } }' $$def); \
	if [ -z "$$gate" ] || [ -z "$$flop" ] || [ -z "$$net" ] || [ -z "$$corner" ]; then \
		echo "FAIL spare faults: no placed spare NAND2, spare flop or logic net in $$def"; exit 1; \
	fi; \
	set -- $$corner; \
	sed "/^NETS /,/^END NETS/s/^\( *- $$net \)(/\1( $$gate Y ) (/" $$def > $$faults/output.def; \
	sed "s/ ( $$gate A )//" $$def > $$faults/input.def; \
	sed -e "s/ ( $$flop CLK )//" -e "/^NETS /,/^END NETS/s/^\( *- core_clk ( PIN core_clk )\)/\1 ( $$flop CLK )/" \
		$$def > $$faults/clock.def; \
	sed "/^SPECIALNETS /i BLOCKAGES 1 ;\n    - PLACEMENT RECT ( $$1 $$2 ) ( $$(($$1 + 1000)) $$(($$2 + 1000)) ) ;\nEND BLOCKAGES" \
		$$def > $$faults/blockage.def; \
	sed -E "/^ *- spare_[^ ]+ sky130_fd_sc_hd__xor2_1 /s/\( -?[0-9]+ -?[0-9]+ \)/( 0 0 )/" $$def > $$faults/reach.def; \
	status=0; \
	for fault in "output:$$gate/Y not open" "input:$$gate/A not tied" "clock:$$flop/CLK not tied (net core_clk" \
		"blockage:$$gate in a placement blockage" "reach:FAIL reach: kinds beyond 100 um: xor2 "; do \
		name=$${fault%%:*}; message=$${fault#*:}; \
		if $(call spare_check_part,$$faults/$$name.def) > $$faults/$$name.log; then \
			echo "FAIL spare fault $$name: the check passed it"; status=1; \
		elif grep -qF "$$message" $$faults/$$name.log; then \
			echo "PASS spare fault $$name: $$message"; \
		else \
			echo "FAIL spare fault $$name: no '$$message' in $$faults/$$name.log"; status=1; \
		fi; \
	done; \
	exit $$status

# Testbench and mutants, each run in a folder of its own

bench: bench-vectors
	signoff run signoff/stc_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage \
		--out $(SIGNOFF_CHECKS)/stc_top_bench

mutants: bench-vectors
	signoff run signoff/stc_top.toml -j $(SIGNOFF_THREADS) --only mutants \
		--out $(SIGNOFF_CHECKS)/stc_top_mutants

part-bench:
	signoff run signoff/stc_part.toml -j $(SIGNOFF_THREADS) --only design,bench,coverage \
		--out $(SIGNOFF_CHECKS)/stc_part_bench

part-mutants:
	signoff run signoff/stc_part.toml -j $(SIGNOFF_THREADS) --only mutants \
		--out $(SIGNOFF_CHECKS)/stc_part_mutants

# Review row E7: the trunc_count run in Poppy on rtl/, where the assertion of the register
# block holds and its case is reached, and on a copy of rtl/ with a planted fault, where the
# clear wins and the assertion must fail
e7-fault: bench-vectors
	E7_DIR=$(BUILD)/e7 bash tools/e7_fault.sh

# Review row F4: the phase_lost run in Poppy on rtl/, where a phase move meets a clearing write,
# and on a copy in which the clear wins over the phase move, where the register block's assertion
# must fail
f4-fault: bench-vectors
	F4_DIR=$(BUILD)/f4 bash tools/f4_fault.sh

# Review row G1: the partition's directed bench of full and empty positions in turn, on rtl/,
# where it must pass, and on a copy for each planted fault of a register that holds while its
# position forms no object, where it must fail. Its vectors are made again and compared first.
PART_ALTERNATE_FAULTS := part_output_held_on_code_zero part_energy_held_on_empty_pair

part-alternate:
	rm -rf $(CHECKS)/directed
	python3 scripts/gen_part_alternate.py --out $(CHECKS)/directed
	for file in part_alternate.hex part_alternate_mask.hex; do \
		cmp tests/directed/$$file $(CHECKS)/directed/$$file || exit 1; \
	done
	DIRECTED_DIR=$(BUILD)/directed bash tools/directed_bench.sh stc_part $(PART_ALTERNATE_FAULTS)

# The top's directed benches on rtl/, where each must pass, and on a copy whose AHB slave leaves
# its request up outside BUSY, where one must fail. SLAVE_PROBES adds the core reset bench's
# trials that set the slave's registers by name, which sign-off's netlist runs cannot take.
TOP_DIRECTED_FAULTS := ahb_request_left_up_outside_busy

top-directed: bench-vectors
	DIRECTED_DIR=$(BUILD)/directed DIRECTED_DEFINES=SLAVE_PROBES bash tools/directed_bench.sh stc_top \
		$(TOP_DIRECTED_FAULTS)

# Placed partition: constraints, placement and supplies in each mode

PART_MODES := func scan

part-ci: $(PART)/3_place.odb
	@status=0; \
	for mode in $(PART_MODES); do \
		CHECK_DB=$< CHECK_SDC=constraints/stc_part/$$mode.sdc CHECK_LIBERTY=$(SS_LIB) \
			$(call layout,scripts/ci_flow_checks.tcl) || status=1; \
	done; \
	exit $$status

# Equivalence of the placed partition with its RTL
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below. The scan outputs leave both designs, and scan_en
# is held at 0.

PART_EQ := $(BUILD)/eqcheck/stc_part
# The placed netlist by default; part-eq-routed takes the routed one
PART_EQ_NETLIST := $(PART)/3_place.v

$(PART)/3_place.v: $(PART)/3_place.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(call layout,$(FLOW_HOME)/scripts/write_verilog.tcl)

$(PART)/6_final.v: $(PART)/6_final.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(call layout,$(FLOW_HOME)/scripts/write_verilog.tcl)

part-eq-routed: $(PART)/6_final.v
	$(MAKE) --no-print-directory part-eq PART_EQ_NETLIST=$< PART_EQ=$(BUILD)/eqcheck/stc_part_routed

part-eq: $(PART_EQ_NETLIST) tools/eqcheck_stc_part.yaml
	rm -rf $(PART_EQ)
	mkdir -p $(PART_EQ)/inputs
	$(GATESYN) ref --top stc_part --lib $(SS_LIB) --remove-port scan_out \
		--findings $(PART_EQ)/inputs/findings.txt -o $(PART_EQ)/inputs/reference.v $(PART_RTL)
	sed -E -e '/^module /,/\);/{/^\s*scan_out,$$/d}' \
		-e 's/^(\s*)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' \
		$(PART_EQ_NETLIST) > $(PART_EQ)/inputs/netlist.v
	cp $(SS_LIB) $(PART_EQ)/inputs/cells.lib
	cp tools/eqcheck_stc_part.yaml $(PART_EQ)/job.yaml
	cd "$$(realpath $(PART_EQ))" && timeout 900 eqcheck --config job.yaml

# Equivalence of the top's synthesised netlist with the RTL of freeze
# The bunch-range registers of the register block have been clocked through gates since
# freeze, so the proof takes a library clock gate for the enable of its registers and starts
# both designs from a reset. Two clocks leave glitches on clocks and resets unchecked. The
# fault run swaps the enables of two range gates in a copy of the netlist and must fail.

TOP_EQ := $(BUILD)/eqcheck/stc_top
# The reference is the RTL of the checkout (committed RTL for the layout netlists). Releases 2.0
# to 2.2 compared with the RTL of release 2.0's freeze with the third top scan chain (112ba55);
# release 2.3 changes the RTL, so a commit named here would compare with an older design.
FROZEN_RTL :=
TOP_EQ_LIBS := $(TOP)/views/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_ss_100C_1v60.lib

$(TOP_EQ)/inputs/reference.v: tools/eqcheck_stc_top.yaml $(TOP_EQ_LIBS)
	rm -rf $(TOP_EQ)
	mkdir -p $(TOP_EQ)/inputs $(TOP_EQ)/frozen
ifeq ($(FROZEN_RTL),)
	cp -r rtl $(TOP_EQ)/frozen/
else
	git archive $(FROZEN_RTL) rtl | tar -x -C $(TOP_EQ)/frozen
endif
	cd $(TOP_EQ)/frozen && $(GATESYN) ref --top stc_top --lib $(SS_LIB) \
		$(foreach lib,$(TOP_EQ_LIBS),--lib $(abspath $(lib))) --blackbox stc_part \
		--findings ../inputs/findings.txt -o ../inputs/reference.v \
		$$(ls rtl/common/*.sv rtl/top/*.sv | sort)
	cp $(SS_LIB) $(TOP_EQ)/inputs/cells.lib
	cp $(word 1,$(TOP_EQ_LIBS)) $(TOP_EQ)/inputs/sram.lib
	cp $(word 2,$(TOP_EQ_LIBS)) $(TOP_EQ)/inputs/part.lib
	cp tools/eqcheck_stc_top.yaml $(TOP_EQ)/job.yaml

top-eq: $(TOP)/synth.v $(TOP_EQ)/inputs/reference.v
	cp $(TOP)/synth.v $(TOP_EQ)/inputs/netlist.v
	cd "$$(realpath $(TOP_EQ))" && timeout 900 eqcheck --config job.yaml

# The placed and routed netlists carry the stitched chains: the scan outputs leave both
# designs, as in the partition's proof, and scan_en and test_mode are held at 0.
$(TOP)/3_place.v: $(TOP)/3_place.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(call layout,$(FLOW_HOME)/scripts/write_verilog.tcl)

$(TOP)/6_final.v: $(TOP)/6_final.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(call layout,$(FLOW_HOME)/scripts/write_verilog.tcl)

TOP_EQ_LAYOUT := $(BUILD)/eqcheck/stc_top_layout

top-eq-layout: $(TOP)/3_place.v $(TOP)/6_final.v tools/eqcheck_stc_top.yaml $(TOP_EQ_LIBS)
	@status=0; \
	for stage in 3_place 6_final; do \
		dir=$(TOP_EQ_LAYOUT)/$$stage; rm -rf $$dir; mkdir -p $$dir/inputs $$dir/frozen; \
		git archive $(or $(FROZEN_RTL),HEAD) rtl | tar -x -C $$dir/frozen; \
		(cd $$dir/frozen && $(GATESYN) ref --top stc_top --lib $(SS_LIB) \
			$(foreach lib,$(TOP_EQ_LIBS),--lib $(abspath $(lib))) --blackbox stc_part --remove-port scan_out \
			--findings ../inputs/findings.txt -o ../inputs/reference.v \
			$$(ls rtl/common/*.sv rtl/top/*.sv | sort)) > $$dir/reference.log 2>&1 || status=1; \
		sed -E -e '/^module stc_top/,/\);/{/^\s*scan_out,$$/d}' \
			-e 's/^(\s*)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' \
			$(TOP)/$$stage.v > $$dir/inputs/netlist.v; \
		cp $(SS_LIB) $$dir/inputs/cells.lib; \
		cp $(word 1,$(TOP_EQ_LIBS)) $$dir/inputs/sram.lib; \
		cp $(word 2,$(TOP_EQ_LIBS)) $$dir/inputs/part.lib; \
		cp tools/eqcheck_stc_top.yaml $$dir/job.yaml; \
		if (cd "$$(realpath $$dir)" && timeout 900 eqcheck --config job.yaml > run.log 2>&1); then \
			echo "PASS top-eq $$stage: $$(grep -m1 'Verdict' $$dir/run.log)"; \
		else \
			echo "FAIL top-eq $$stage: $$(grep -m1 'Verdict' $$dir/run.log || tail -3 $$dir/run.log)"; status=1; \
		fi; \
	done; \
	exit $$status

top-eq-fault: $(TOP)/synth.v $(TOP_EQ)/inputs/reference.v
	python3 scripts/swap_gate_enables.py $(TOP)/synth.v $(TOP_EQ)/inputs/netlist.v \
		'u_regs.g_range[0].u_gate.u_cell' 'u_regs.g_range[1].u_gate.u_cell'
	cd "$$(realpath $(TOP_EQ))" && if timeout 900 eqcheck --config job.yaml > fault.log 2>&1; then \
		echo "FAIL top-eq fault: the proof passed a netlist with two range gates swapped"; exit 1; \
	fi
	grep -E 'Verdict: NOT-EQUIVALENT' $(TOP_EQ)/fault.log
	@echo "PASS top-eq fault: the proof refused a netlist with two range gates swapped"

# Constraints and taps of both levels before routing

early: $(PART)/3_place.def part-abstract $(TOP)/3_place.def
	@status=0; \
	signoff run signoff/stc_part.toml -j $(SIGNOFF_THREADS) --early $(PART)/3_place.def \
		--out $(SIGNOFF_CHECKS)/stc_part_early || status=1; \
	signoff run signoff/stc_top.toml -j $(SIGNOFF_THREADS) --early $(TOP)/3_place.def \
		--out $(SIGNOFF_CHECKS)/stc_top_early || status=1; \
	exit $$status

# Continuous integration
# One line per step, with the tail of each failed step's log at the end.

CI_STEPS := lint-lanes model-test power-report-test cases-check fourstate floorplan-check-part floorplan-check spare-check-fault \
	bench mutants e7-fault f4-fault part-bench part-mutants part-alternate top-directed part-ci part-eq top-eq top-eq-fault \
	early

ci:
	@mkdir -p $(CHECKS)/logs
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(CHECKS)/logs/$$step.log 2>&1; then \
			result=PASS; passed=$$((passed + 1)); \
		else \
			result=FAIL; failed=$$((failed + 1)); failures="$$failures $$step"; \
		fi; \
		printf '%s %-21s %5d s  %s\n' $$result $$step $$(($$(date +%s) - start)) $(CHECKS)/logs/$$step.log; \
	done; \
	for step in $$failures; do \
		echo; \
		echo "$$step, last lines of its log:"; \
		tail -n 20 $(CHECKS)/logs/$$step.log | cut -c1-200 | sed 's/^/    /'; \
	done; \
	echo; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Flat timing of the assembled core, clock insertion and skew, scan shift through every chain

.PHONY: flat-timing clock-insertion scan-shift partition-budgets
# They judge the top as it is handed over (TOP_FINAL).
flat-timing:
	BUILD=$(BUILD) TOP_BUILD=$(notdir $(TOP_FINAL)) bash tools/flat_timing.sh

clock-insertion:
	python3 scripts/clock_insertion.py $(BUILD)/flat_timing

scan-shift:
	BUILD=$(BUILD) TOP_BUILD=$(notdir $(TOP_FINAL)) bash tools/scan_shift.sh

partition-budgets:
	BUILD=$(BUILD) TOP_BUILD=$(notdir $(TOP_FINAL)) FLAT_DONE=$(FLAT_DONE) bash tools/partition_budgets.sh

# The flat-timing check on a planted fault: a copy of the top's netlist in which one functional
# flop's clock pin is on a spare cluster's tie net, where only spare flops' clock pins may be.
# The check must fail on the unclocked pin.
.PHONY: flat-timing-fault
FLAT_FAULT_OUT := $(BUILD)/checks/flat_timing_fault
flat-timing-fault:
	@mkdir -p $(FLAT_FAULT_OUT); \
	if BUILD=$(BUILD) TOP_BUILD=$(notdir $(TOP_FINAL)) FLAT_FAULT=clock FLAT_OUT=$(FLAT_FAULT_OUT) \
			bash tools/flat_timing.sh > $(FLAT_FAULT_OUT)/run.log 2>&1; then \
		echo "FAIL flat timing fault: the check passed a functional flop clocked from a spare tie net"; exit 1; \
	elif grep -q '^clock_fault: ' $(FLAT_FAULT_OUT)/run.log && \
			grep -q '^FAIL flat timing func ss_100C_1v60: 1 register clock pins without exactly one clock arrival' \
			$(FLAT_FAULT_OUT)/run.log; then \
		grep '^clock_fault: ' $(FLAT_FAULT_OUT)/run.log; \
		echo "PASS flat timing fault: the check refused the planted unclocked flop"; \
	else \
		echo "FAIL flat timing fault: not refused for the planted flop, see $(FLAT_FAULT_OUT)/run.log"; exit 1; \
	fi

# Census of the top's cells
# Each stage is dumped and timed in a session of one thread, four stages at a time. The
# synthesised netlist and the floorplan are dumped as well, because the repair cells are told
# apart by the names that synthesis gave and the floorplan kept. The routed stage is timed on
# sign-off's parasitics, else on the router's own, and only on a file newer than its database,
# because parasitics of an earlier layout still read, with just a warning for each changed net.

.PHONY: top-census
CENSUS := $(BUILD)/census
CENSUS_STAGES := 1_synth 2_floorplan 3_3_place_gp 3_5_place_dp 4_cts 5_1_grt 6_final
CENSUS_TIMED := 3_3_place_gp 3_5_place_dp 4_cts 5_1_grt 6_final
CENSUS_SPEF := $(BUILD)/signoff/stc_top/parasitics/ss_100C_1v60.spef

top-census: NUM_CORES = 1
top-census:
	rm -rf $(CENSUS)
	mkdir -p $(CENSUS)/dumps $(CENSUS)/logs
	printf '%s\n' $(CENSUS_STAGES) | xargs -P 4 -n 1 sh -c \
		'CENSUS_DB=$(TOP)/$$0.odb CENSUS_OUT=$(CENSUS)/dumps/$$0 \
			$(call layout,scripts/census/dump.tcl) > $(CENSUS)/logs/dump_$$0.log 2>&1 \
		|| { tail -n 3 $(CENSUS)/logs/dump_$$0.log; echo "FAIL census dump of $$0"; exit 1; }'
	printf '%s\n' $(CENSUS_TIMED) | xargs -P 4 -n 1 sh -c \
		'case $$0 in [123]_*) built=0 ;; *) built=1 ;; esac; \
		spef=; if [ $$0 = 6_final ]; then \
			for file in $(CENSUS_SPEF) $(TOP)/6_final.spef; do \
				if [ -z "$$spef" ] && [ $$file -nt $(TOP)/6_final.odb ]; then spef=$$file; fi; \
			done; \
		fi; \
		CLOCK_TREE_BUILT=$$built CENSUS_SPEF=$$spef CENSUS_DB=$(TOP)/$$0.odb CENSUS_OUT=$(CENSUS)/dumps/$$0 \
			CENSUS_LIBERTY="$(SS_LIB) $(TOP_LIBS)" CENSUS_SDC=constraints/stc_top/func.sdc \
			$(call layout,scripts/census/timing.tcl) > $(CENSUS)/logs/timing_$$0.log 2>&1 \
		|| { tail -n 3 $(CENSUS)/logs/timing_$$0.log; echo "FAIL census timing of $$0"; exit 1; }'
	python3 scripts/census/census.py $(CENSUS)/dumps --out $(CENSUS)
