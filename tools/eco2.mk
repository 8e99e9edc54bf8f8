# Equivalence of the fixed top's routed netlist with the patched RTL, as top-eq-layout proves
# release 2.1's layout against its RTL: scan outputs leave both designs, and scan_en and
# test_mode are held at 0. The new flag register is no scan flop.
ECO2_EQ := $(BUILD)/eqcheck/stc_top_eco2

.PHONY: eco2-eq
eco2-eq: $(ECO2_SRC)/applied $(ECO2)/6_final.v tools/eqcheck_stc_top.yaml $(TOP_EQ_LIBS)
	rm -rf $(ECO2_EQ)
	mkdir -p $(ECO2_EQ)/inputs
	cd $(ECO2_SRC) && $(GATESYN) ref --top stc_top --lib $(SS_LIB) \
		$(foreach lib,$(TOP_EQ_LIBS),--lib $(abspath $(lib))) --blackbox stc_part --remove-port scan_out \
		--findings $(abspath $(ECO2_EQ))/inputs/findings.txt -o $(abspath $(ECO2_EQ))/inputs/reference.v \
		$$(ls rtl/common/*.sv rtl/top/*.sv | sort) > $(abspath $(ECO2_EQ))/reference.log 2>&1
	sed -E -e '/^module stc_top/,/\);/{/^\s*scan_out,$$/d}' \
		-e 's/^(\s*)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' \
		$(ECO2)/6_final.v > $(ECO2_EQ)/inputs/netlist.v
	cp $(SS_LIB) $(ECO2_EQ)/inputs/cells.lib
	cp $(word 1,$(TOP_EQ_LIBS)) $(ECO2_EQ)/inputs/sram.lib
	cp $(word 2,$(TOP_EQ_LIBS)) $(ECO2_EQ)/inputs/part.lib
	cp tools/eqcheck_stc_top.yaml $(ECO2_EQ)/job.yaml
	@if (cd "$$(realpath $(ECO2_EQ))" && timeout 900 eqcheck --config job.yaml > run.log 2>&1); then \
		echo "PASS eco2-eq 6_final: $$(grep -m1 'Verdict' $(ECO2_EQ)/run.log)"; \
	else \
		echo "FAIL eco2-eq 6_final: $$(grep -m1 'Verdict' $(ECO2_EQ)/run.log || tail -3 $(ECO2_EQ)/run.log)"; exit 1; \
	fi

# Four-state reset on the patched RTL and on the fixed top's routed netlist, with the bench's
# version 3 copy
.PHONY: fourstate-eco2
fourstate-eco2: $(ECO2_SRC)/applied $(PART)/6_final.def $(ECO2)/6_final.v
	@status=0; \
	FOURSTATE_DIR=$(BUILD)/fourstate_eco2/rtl FOURSTATE_RTL=$(ECO2_SRC)/rtl FOURSTATE_TESTS=$(ECO2_SRC)/tests \
		bash tools/fourstate.sh 1 || status=1; \
	FOURSTATE_DIR=$(BUILD)/fourstate_eco2/netlist FOURSTATE_TESTS=$(ECO2_SRC)/tests \
		FOURSTATE_NETLISTS="$(PART)/6_final.v $(ECO2)/6_final.v" bash tools/fourstate.sh 1 || status=1; \
	exit $$status
