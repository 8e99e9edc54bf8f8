# Layer-by-layer comparison of the fixed top with release 2.1's top

LAYERS_CHECK = $(CHECKS)/layers

# The six masks of the metal-only fix, drawn datatypes only. Pin and label shapes of the top
# come from its ports, which the fix holds, and the router writes none, so those datatypes
# must not change either.
ECO2_LAYERS := mcon.drawing met1.drawing via.drawing met2.drawing via2.drawing met3.drawing
compare_layers = $(PYTHON_EXE) scripts/gds_layers.py $(1) $(2) --top stc_top --allow $(ECO2_LAYERS)

# A copy of the fix with one more met4 box must be refused, and the refusal must name met4.
define refused_on_met4
	if $(call compare_layers,$(1),$(2)) > $(3) 2>&1; then \
		echo "FAIL $(4): the comparison passed a planted met4 box ($(3))"; exit 1; \
	elif grep -q '^FAIL layers: .*met4\.drawing' $(3); then \
		echo "PASS $(4): $$(grep '^FAIL layers' $(3) | sed 's/^FAIL layers: //')"; \
	else \
		echo "FAIL $(4): no refusal of met4.drawing in $(3)"; tail -n 3 $(3); exit 1; \
	fi
endef

.PHONY: eco2-layers eco2-layers-fault layers-fault

eco2-layers: $(TOP)/stc_top.gds $(ECO2)/stc_top.gds
	@mkdir -p $(LAYERS_CHECK)
	$(call compare_layers,$(TOP)/stc_top.gds,$(ECO2)/stc_top.gds) | tee $(LAYERS_CHECK)/eco2.log

# Planted met4 box
define plant_met4
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("stc_top")
middle = top.bbox().center()
top.shapes(layout.layer(71, 20)).insert(db.Box(middle.x, middle.y, middle.x + 2000, middle.y + 2000))
layout.write(sys.argv[2])
endef
export plant_met4

eco2-layers-fault: $(TOP)/stc_top.gds $(ECO2)/stc_top.gds
	@mkdir -p $(LAYERS_CHECK)
	$(PYTHON_EXE) -c "$$plant_met4" $(ECO2)/stc_top.gds $(LAYERS_CHECK)/eco2_met4.gds
	@$(call refused_on_met4,$<,$(LAYERS_CHECK)/eco2_met4.gds,$(LAYERS_CHECK)/eco2_fault.log,eco2-layers-fault)
	rm -f $(LAYERS_CHECK)/eco2_met4.gds

# Small layouts for CI: a row of gates and a via under a met4 and met5 grid. The fix moves the
# via, lengthens a met2 wire and redraws the gate's met1, which the comparison must pass, and
# the fault adds one met4 box to the fix.
define layer_cases
import sys
import klayout.db as db

folder = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
layer = {name: layout.layer(number, datatype) for name, number, datatype in (
    ("li1", 67, 20), ("met1", 68, 20), ("via", 68, 44), ("met2", 69, 20), ("met4", 71, 20), ("met5", 72, 20))}

top = layout.create_cell("stc_top")
gate = layout.create_cell("gate")
gate.shapes(layer["li1"]).insert(db.Box(0, 0, 460, 2720))
gate.shapes(layer["met1"]).insert(db.Box(0, -240, 460, 240))
via = layout.create_cell("via_m1m2")
via.shapes(layer["met1"]).insert(db.Box(-160, -130, 160, 130))
via.shapes(layer["via"]).insert(db.Box(-75, -75, 75, 75))
via.shapes(layer["met2"]).insert(db.Box(-130, -160, 130, 160))
for column in range(10):
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(column * 460, 0)))
old_via = top.insert(db.CellInstArray(via.cell_index(), db.Trans(1000, 5000)))
wire = top.shapes(layer["met2"]).insert(db.Box(870, 5000, 1130, 20000))
top.shapes(layer["met4"]).insert(db.Box(0, 10000, 50000, 11600))
top.shapes(layer["met5"]).insert(db.Box(20000, 0, 21600, 30000))
layout.write(f"{folder}/start.gds")

old_via.delete()
top.insert(db.CellInstArray(via.cell_index(), db.Trans(3000, 5000)))
wire.box = db.Box(870, 5000, 1130, 25000)
gate.shapes(layer["met1"]).insert(db.Box(0, 2480, 460, 2960))
layout.write(f"{folder}/fixed.gds")

top.shapes(layer["met4"]).insert(db.Box(30000, 20000, 30400, 20400))
layout.write(f"{folder}/fault.gds")
endef
export layer_cases

layers-fault:
	rm -rf $(LAYERS_CHECK)/cases
	mkdir -p $(LAYERS_CHECK)/cases
	$(PYTHON_EXE) -c "$$layer_cases" $(LAYERS_CHECK)/cases
	@cases=$(LAYERS_CHECK)/cases; \
	if ! $(call compare_layers,$$cases/start.gds,$$cases/fixed.gds) > $$cases/fixed.log 2>&1; then \
		echo "FAIL layers-fault: the allowed change was refused ($$cases/fixed.log)"; exit 1; \
	elif ! grep -q '^met2\.drawing .* yes$$' $$cases/fixed.log; then \
		echo "FAIL layers-fault: the lengthened met2 wire was not seen ($$cases/fixed.log)"; exit 1; \
	fi
	@$(call refused_on_met4,$(LAYERS_CHECK)/cases/start.gds,$(LAYERS_CHECK)/cases/fault.gds,$(LAYERS_CHECK)/cases/fault.log,layers-fault)
