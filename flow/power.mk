# Power by level, unit and register group of a sign-off run
# The netlists are the runs' own exports (layout/final.v), which match instances.tsv even when
# SIGNOFF_OUT points at another build.

SIGNOFF_OUT ?= $(BUILD)/signoff
POWER_PART_RUN ?= $(SIGNOFF_OUT)/stc_part
POWER_TOP_RUN ?= $(SIGNOFF_OUT)/stc_top
POWER_ROOT ?= .
POWER_CONFIG ?= signoff/stc_top.toml

.PHONY: power-report
power-report:
	python3 scripts/power_report.py --part $(POWER_PART_RUN) --top $(POWER_TOP_RUN) \
		--root $(POWER_ROOT) --config $(POWER_CONFIG) --out $(BUILD)/power/report.txt
