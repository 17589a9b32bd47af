# ancd build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
ANCD_FILE_LIST ?= rtl/files.f
BUILD ?= build/flow
ORFS_WORK = $(BUILD)/orfs
SYNTH_ODB = $(ORFS_WORK)/results/ihp-sg13g2/ancd/base/1_synth.odb
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

export NUM_CORES
export QT_QPA_PLATFORM ?= offscreen
export ANCD_BUILD = $(BUILD)
export ANCD_SYNTH_ODB = $(SYNTH_ODB)
export ANCD_FILE_LIST := $(abspath $(ANCD_FILE_LIST))
RTL_FILES = $(foreach file,$(filter %.sv %.v,$(shell cat $(ANCD_FILE_LIST))),$(firstword $(wildcard $(file) $(dir $(ANCD_FILE_LIST))$(file)) $(file)))

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan grid place report-place check-floorplan test-check-floorplan early ci-flow clean-flow

# Synthesis
synth: $(SYNTH_ODB)

$(SYNTH_ODB): flow/config.mk flow/ancd.sdc $(RTL_FILES)
	$(ORFS) synth

# Floorplan, macros, pins and scan cells
floorplan: $(BUILD)/2_1_floorplan.odb

$(BUILD)/2_1_floorplan.odb: $(SYNTH_ODB) flow/floorplan.tcl flow/common.tcl flow/ancd.sdc
	mkdir -p $(BUILD)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log

# Power grid
grid: $(BUILD)/2_2_grid.odb

$(BUILD)/2_2_grid.odb: $(BUILD)/2_1_floorplan.odb flow/grid.tcl flow/common.tcl
	$(OPENROAD) flow/grid.tcl 2>&1 | tee $(BUILD)/2_2_grid.log

# Global and detailed placement
place: $(BUILD)/3_place.odb report-place

$(BUILD)/3_place.odb: $(BUILD)/2_2_grid.odb flow/place.tcl flow/common.tcl flow/ancd.sdc
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log

# Signoff-mode timing, picture and densities of the placed design
report-place: $(BUILD)/3_place.odb flow/report_place.tcl
	$(OPENROAD) flow/report_place.tcl 2>&1 | tee $(BUILD)/3_report.log

# Floorplan and scan targets
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# The check must fail on a placed design with one macro turned
test-check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) tests/cases/floorplan_turned_macro.tcl
	if ANCD_PLACED_ODB=$(BUILD)/bad_turned_macro.odb $(OPENROAD) scripts/check_floorplan.tcl >$(BUILD)/check_bad.log 2>&1; then \
		echo "check_floorplan passed a turned macro"; exit 1; \
	else \
		grep "FAIL COEF orientation" $(BUILD)/check_bad.log && echo "check_floorplan rejected the turned macro"; \
	fi

# Constraints and taps before routing
early: $(BUILD)/3_place.odb
	signoff run signoff/ancd.toml --early $(BUILD)/3_place.odb

# Flow part of CI
ci-flow: place check-floorplan test-check-floorplan early

clean-flow:
	rm -rf $(BUILD)

# Reference model checks
ci-model:
	python3 -m pytest -q model

# Lock, design, bench, coverage and mutants under the sign-off tool
ci-signoff:
	signoff run signoff/ancd.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci

# Row of four instances flushed by the minimum reset
ci-row:
	bash tests/row/run.sh

# Everything that CI runs; the flow runs beside the simulations
CI_PARTS = ci-model ci-signoff ci-row ci-flow

ci:
	@mkdir -p build/ci; \
	for part in $(CI_PARTS); do \
		( $(MAKE) --no-print-directory $$part > build/ci/$$part.log 2>&1; echo $$? > build/ci/$$part.rc ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
		echo "=== $$part"; tail -n 25 build/ci/$$part.log; \
		if [ "$$(cat build/ci/$$part.rc)" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$part passed"; \
		else failed=$$((failed + 1)); echo "ci: $$part FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

.PHONY: ci ci-model ci-signoff ci-row
