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

# Every stage that writes a database runs at the thread count that built the released
# layout, whatever NUM_CORES is, so that make with its defaults repeats it byte for byte
# (the detailed router, repair and tree builder give other results at other counts).
# NUM_CORES sets only the checks.
LAYOUT_CORES ?= 8
STAGE_OPENROAD = NUM_CORES=$(LAYOUT_CORES) openroad -exit -no_init -threads $(LAYOUT_CORES)

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(LAYOUT_CORES)

.PHONY: synth floorplan grid place repair-place cts hold global-route detail-route eco eco2 eco3 patch patch2 patch3 final layout views signoff report-place picture check-floorplan test-check-floorplan check-clock test-check-clock abut-timing test-abut-timing netsim netsim-self-test early ci-flow clean-flow

# Synthesis
synth: $(SYNTH_ODB)

$(SYNTH_ODB): flow/config.mk flow/synth.tcl flow/ancd.sdc $(RTL_FILES)
	$(ORFS) synth

# Floorplan, macros, pins and scan cells
floorplan: $(BUILD)/2_1_floorplan.odb

$(BUILD)/2_1_floorplan.odb: $(SYNTH_ODB) flow/floorplan.tcl flow/common.tcl flow/ancd.sdc
	mkdir -p $(BUILD)
	$(STAGE_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log

# Power grid
grid: $(BUILD)/2_2_grid.odb

$(BUILD)/2_2_grid.odb: $(BUILD)/2_1_floorplan.odb flow/grid.tcl flow/common.tcl
	$(STAGE_OPENROAD) flow/grid.tcl 2>&1 | tee $(BUILD)/2_2_grid.log

# Global and detailed placement
place: $(BUILD)/3_place.odb report-place

$(BUILD)/3_place.odb: $(BUILD)/2_2_grid.odb flow/place.tcl flow/common.tcl flow/ancd.sdc
	$(STAGE_OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log

# Setup repair after placement
repair-place: $(BUILD)/3_2_repair.odb

$(BUILD)/3_2_repair.odb: $(BUILD)/3_place.odb flow/repair_place.tcl flow/common.tcl flow/ancd.sdc
	$(STAGE_OPENROAD) flow/repair_place.tcl 2>&1 | tee $(BUILD)/3_2_repair.log

# Clock tree and setup repair against it
cts: $(BUILD)/4_1_cts.odb

$(BUILD)/4_1_cts.odb: $(BUILD)/3_2_repair.odb flow/cts.tcl flow/clock_tree.tcl flow/common.tcl flow/ancd.sdc
	$(STAGE_OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/4_1_cts.log

# Hold repair in both modes
hold: $(BUILD)/4_2_hold.odb

$(BUILD)/4_2_hold.odb: $(BUILD)/4_1_cts.odb flow/hold.tcl flow/common.tcl flow/ancd.sdc
	$(STAGE_OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/4_2_hold.log

# Global route, repair on its parasitics and antenna diodes
global-route: $(BUILD)/5_1_grt.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_2_hold.odb flow/global_route.tcl flow/common.tcl flow/ancd.sdc
	$(STAGE_OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/5_1_grt.log

# Fill and detailed route
detail-route: $(BUILD)/5_2_route.odb

# The detailed router's result depends on its thread count, so the routing stages run at
# a fixed count whatever NUM_CORES is (r14 was routed at 8)
ROUTE_CORES ?= 8
ECO_CORES ?= 8

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/common.tcl
	NUM_CORES=$(ROUTE_CORES) openroad -exit -no_init -threads $(ROUTE_CORES) flow/detail_route.tcl 2>&1 | tee $(BUILD)/5_2_route.log

# Final database, netlist, DEF, SPEF and GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
PYTHON_EXE ?= python3
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

final: $(BUILD)/6_final.gds

# Last repairs on the routed database, with sign-off's parasitics, and a full route
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb flow/eco.tcl flow/eco_common.tcl flow/common.tcl flow/ancd.sdc
	NUM_CORES=$(ECO_CORES) openroad -exit -no_init -threads $(ECO_CORES) flow/eco.tcl 2>&1 | tee $(BUILD)/5_3_eco.log

# Further rounds on the last routed database (flow/eco2.tcl): delay cells off failing
# setup paths, a clock buffer for an early port register, memory outputs under their
# capacitance limit, one pass of sizing, hold mended at register inputs, and a full route.
# The patch stage takes round 2; round 3 is not in the chain, since on r15E it ended at
# -0.163 ns and on r18, r19 and r22 at -0.189 to -0.237 ns, against round 2's -0.109 ns
# (runs/r15_eco_rounds.rst, runs/r17_eco_round3.rst).
eco2: $(BUILD)/5_4_eco2.odb
eco3: $(BUILD)/5_5_eco3.odb

# Round 2 runs at the thread count of r15C, whose route it repeats only at that count
ECO2_CORES ?= 7

$(BUILD)/5_4_eco2.odb: $(BUILD)/5_3_eco.odb flow/eco2.tcl flow/eco_common.tcl flow/extract.tcl flow/common.tcl flow/ancd.sdc
	ANCD_ECO_ROUND=2 NUM_CORES=$(ECO2_CORES) openroad -exit -no_init -threads $(ECO2_CORES) flow/eco2.tcl 2>&1 | tee $(BUILD)/5_4_eco2.log

$(BUILD)/5_5_eco3.odb: $(BUILD)/5_4_eco2.odb flow/eco2.tcl flow/eco_common.tcl flow/extract.tcl flow/common.tcl flow/ancd.sdc
	ANCD_ECO_ROUND=3 $(OPENROAD) flow/eco2.tcl 2>&1 | tee $(BUILD)/5_5_eco3.log

# Held-wire patch of round 2's routed database (flow/patch.tcl, flow/patch_route.py): the
# over-limit memory output's buffer moved to its pin and sizing on the failing setup
# paths, with only the changed nets routed and every other wire held in place
patch: $(BUILD)/5_5_patch.odb

PATCH_CORES ?= 8

$(BUILD)/5_5_patch.odb: $(BUILD)/5_4_eco2.odb flow/patch.tcl flow/patch_route.py flow/eco_common.tcl flow/extract.tcl flow/common.tcl flow/ancd.sdc
	NUM_CORES=$(PATCH_CORES) openroad -exit -no_init -threads $(PATCH_CORES) flow/patch.tcl 2>&1 | tee $(BUILD)/5_5_patch.log

# Round 2 of the patch (5_6_patch2), in the chain: the clock of each register at a
# failing setup end whose own outputs have slack comes later, through a buffer or delay
# cell beside it (useful skew), with the leaf clock nets routed again and every other
# wire held. Sizing in this round (ANCD_PATCH_SIZE=1: buffers moved to weak far drivers,
# then swaps to stronger twins) is not in the chain: on r23 it reached -0.065 ns (r24)
# and -0.074 ns without the moves (r25), each with 3 antenna nets among the rerouted
# ones (runs/r23_patch.rst).
patch2: $(BUILD)/5_6_patch2.odb

PATCH2_CORES ?= 8

$(BUILD)/5_6_patch2.odb: $(BUILD)/5_5_patch.odb flow/patch.tcl flow/patch_route.py flow/eco_common.tcl flow/extract.tcl flow/common.tcl flow/ancd.sdc
	ANCD_PATCH_ROUND=2 NUM_CORES=$(PATCH2_CORES) openroad -exit -no_init -threads $(PATCH2_CORES) flow/patch.tcl 2>&1 | tee $(BUILD)/5_6_patch2.log

# Round 3 of the patch (5_7_patch3), in the chain: the buffers between scan_en and the
# memory enable gates sized with the test pins free, since the ECO and patch rounds time
# mode func, where scan_en is held (r37's final database failed make check-scan-enable
# at -0.227 ns); the changed nets routed with every other wire held
patch3: $(BUILD)/5_7_patch3.odb

PATCH3_CORES ?= 8

$(BUILD)/5_7_patch3.odb: $(BUILD)/5_6_patch2.odb flow/patch.tcl flow/patch_route.py flow/eco_common.tcl flow/extract.tcl flow/common.tcl flow/ancd.sdc
	ANCD_PATCH_ROUND=3 NUM_CORES=$(PATCH3_CORES) openroad -exit -no_init -threads $(PATCH3_CORES) flow/patch.tcl 2>&1 | tee $(BUILD)/5_7_patch3.log

FINAL_INPUT ?= $(BUILD)/5_7_patch3.odb

$(BUILD)/6_final.odb: $(FINAL_INPUT) flow/final.tcl flow/common.tcl flow/ancd.sdc
	ANCD_FINAL_INPUT=$(FINAL_INPUT) $(STAGE_OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/6_final.log

# The layout file names its LEFs from the DEF's folder
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
		--lef-files $(BUILD)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
	klayout -zz -rd design_name=ancd -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/6_gds.log

# Hand-off views: Liberty and SPEF at each corner, constraints by mode, abstract, netlist, pin order, GDS
VIEWS = $(BUILD)/views

views: $(foreach corner,slow typ fast,$(VIEWS)/ancd_$(corner).lib) $(VIEWS)/ancd_func.sdc \
	$(VIEWS)/ancd_shift.sdc $(VIEWS)/ancd_pins.csv $(VIEWS)/ancd.gds

$(VIEWS)/ancd_%.lib: $(BUILD)/6_final.odb flow/views.tcl flow/ancd.sdc
	mkdir -p $(VIEWS)
	ANCD_CORNER=$* $(STAGE_OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log

# Each mode's constraints read the slow and fast SPEF; mode func also writes the abstract and netlist
$(VIEWS)/ancd_%.sdc: $(VIEWS)/ancd_slow.lib $(VIEWS)/ancd_fast.lib flow/views.tcl flow/ancd.sdc
	ANCD_CORNER=none ANCD_MODE=$* $(STAGE_OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log

$(VIEWS)/ancd.lef $(VIEWS)/ancd.v: $(VIEWS)/ancd_func.sdc

$(VIEWS)/ancd_pins.csv: $(BUILD)/6_final.odb scripts/pin_order.py
	mkdir -p $(VIEWS)
	openroad -exit -no_init -python scripts/pin_order.py 2>&1 | tee $(BUILD)/pin_order.log

$(VIEWS)/ancd.gds: $(BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# Liberty models against the routed netlist, one corner a session
check-models: views
	@status=0; for corner in slow typ fast; do \
		ANCD_CORNER=$$corner sta -exit scripts/check_models.tcl 2>&1 | tee $(BUILD)/check_models_$$corner.log || status=1; \
	done; exit $$status

# The model check must fail on a model written from parasitics scaled by 1.5
test-check-models: views
	mkdir -p $(BUILD)/bad_models
	python3 tests/cases/scale_spef.py $(VIEWS)/ancd_slow.spef $(BUILD)/bad_models/scaled.spef 1.5
	ANCD_VIEWS=$(BUILD)/bad_models ANCD_CORNER=slow ANCD_SPEF=$(BUILD)/bad_models/scaled.spef $(OPENROAD) flow/views.tcl >$(BUILD)/bad_models/views.log 2>&1
	if ANCD_VIEWS=$(BUILD)/bad_models ANCD_CORNER=slow ANCD_SPEF=$(VIEWS)/ancd_slow.spef sta -exit scripts/check_models.tcl >$(BUILD)/bad_models/check.log 2>&1; then \
		echo "check_models passed a model from parasitics scaled by 1.5"; exit 1; \
	else \
		grep -m1 -E "^Model check at the slow corner: [0-9]+ pins failed" $(BUILD)/bad_models/check.log && echo "check_models rejected the model from scaled parasitics"; \
	fi

# Two instances, the headset row and the earbud on the models, one corner a session
abut-models: views
	@status=0; for corner in slow fast; do for row in 2 4 1; do \
		ANCD_CORNER=$$corner ANCD_ROW=$$row sta -exit scripts/abut_models.tcl 2>&1 | tee $(BUILD)/abut_models_$${row}_$$corner.log || status=1; \
	done; done; exit $$status

# The abutted models must fail when a joint pin has lost its arcs
test-abut-models: views
	mkdir -p $(BUILD)/bad_abut_models
	python3 tests/cases/drop_model_arc.py $(VIEWS)/ancd_fast.lib $(BUILD)/bad_abut_models/ancd_fast.lib 'res_in[5]'
	if ANCD_VIEWS=$(BUILD)/bad_abut_models ANCD_CORNER=fast ANCD_ROW=2 sta -exit scripts/abut_models.tcl >$(BUILD)/bad_abut_models/abut.log 2>&1; then \
		echo "abut_models passed a model without the arcs of res_in[5]"; exit 1; \
	else \
		grep "FAIL setup across the joint" $(BUILD)/bad_abut_models/abut.log && echo "abut_models rejected the model"; \
	fi

# The pin order must fail on a bus pin moved off its twin's offset
test-pin-order: $(BUILD)/6_final.odb
	$(OPENROAD) tests/cases/pin_moved.tcl
	if ANCD_ODB=$(BUILD)/bad_moved_pin.odb ANCD_VIEWS=$(BUILD)/bad_pins openroad -exit -no_init -python scripts/pin_order.py >$(BUILD)/pin_order_bad.log 2>&1; then \
		echo "pin_order passed a moved pin"; exit 1; \
	else \
		grep "FAIL res_in\[5\] at .* faces res_out\[5\]" $(BUILD)/pin_order_bad.log && echo "pin_order rejected the moved pin"; \
	fi

.PHONY: check-models test-check-models abut-models test-abut-models test-pin-order test-eco-guard test-patch-guard test-patch-antenna test-patch-diode-move

# Every stage from the netlist to the GDS
layout: final

# Signoff-mode timing, picture and densities of the placed design
report-place: $(BUILD)/3_place.odb flow/report_place.tcl
	$(OPENROAD) flow/report_place.tcl 2>&1 | tee $(BUILD)/3_report.log

# Picture of the final layout, for runs/
picture: $(BUILD)/6_final.odb flow/picture.tcl
	$(OPENROAD) flow/picture.tcl 2>&1 | tee $(BUILD)/6_picture.log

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

# Clock tree targets on the routed design
check-clock: $(BUILD)/6_final.odb
	$(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(BUILD)/check_clock.log

# The clock check must fail on a memory clock made late
test-check-clock: $(BUILD)/6_final.odb
	$(OPENROAD) tests/cases/clock_late_memory.tcl
	if ANCD_ROUTED_ODB=$(BUILD)/bad_late_memory_clock.odb $(OPENROAD) scripts/check_clock.tcl >$(BUILD)/check_clock_bad.log 2>&1; then \
		echo "check_clock passed a late memory clock"; exit 1; \
	else \
		grep -E "FAIL memory clock scheduler.coef_memory.macro/A_CLK: .* registers -[0-9]" $(BUILD)/check_clock_bad.log && \
			echo "check_clock rejected the late memory clock"; \
	fi

# The ECO stage's open-net check must fail on a routed design with a load moved off its wires
test-eco-guard: $(BUILD)/6_final.odb
	if $(OPENROAD) tests/cases/eco_open_net.tcl >$(BUILD)/eco_guard_bad.log 2>&1; then \
		echo "check_open_drivers passed a load moved off its wires"; exit 1; \
	else \
		grep -E "the route left [0-9]+ drivers partly unconnected" $(BUILD)/eco_guard_bad.log && \
			echo "check_open_drivers rejected the moved load"; \
	fi

# The patch stage's open-driver stop on the same bad design
test-patch-guard: $(BUILD)/6_final.odb
	if ANCD_GUARD=patch $(OPENROAD) tests/cases/eco_open_net.tcl >$(BUILD)/patch_guard_bad.log 2>&1; then \
		echo "the patch stage passed a load moved off its wires"; exit 1; \
	else \
		grep -E "the patch left [0-9]+ drivers partly unconnected" $(BUILD)/patch_guard_bad.log && \
			echo "the patch stage rejected the moved load"; \
	fi

# The patch stage's antenna pass: a diode on a named pin's net, and a stop on a report
# whose pin is not on the named net
test-patch-antenna: $(BUILD)/6_final.odb
	$(OPENROAD) tests/cases/patch_antenna_report.tcl > $(BUILD)/patch_antenna_good.log 2>&1 || \
		{ tail -5 $(BUILD)/patch_antenna_good.log; echo "the antenna pass failed on a good report"; exit 1; }
	grep -E "^antenna pass: one sg13g2_antennanp on " $(BUILD)/patch_antenna_good.log
	if ANCD_CASE=bad $(OPENROAD) tests/cases/patch_antenna_report.tcl >$(BUILD)/patch_antenna_bad.log 2>&1; then \
		echo "the antenna pass took a pin on another net"; exit 1; \
	else \
		grep -E "antenna report .*: pin .* is not on net " $(BUILD)/patch_antenna_bad.log && \
			echo "the antenna pass rejected the pin on another net"; \
	fi

# The patch stage's diode move: a diode named by a route violation goes at least 4 sites
# off, and the move stops on a violation that names no diode of the stage and on a diode
# that the legalizer shifts from its free place
test-patch-diode-move: $(BUILD)/6_final.odb
	$(OPENROAD) tests/cases/patch_diode_move.tcl > $(BUILD)/patch_diode_move_good.log 2>&1 || \
		{ tail -5 $(BUILD)/patch_diode_move_good.log; echo "the diode move failed on a good report"; exit 1; }
	grep -E "^diode move: patch_diode_[0-9]+ [0-9]+ sites west" $(BUILD)/patch_diode_move_good.log
	if ANCD_CASE=foreign $(OPENROAD) tests/cases/patch_diode_move.tcl >$(BUILD)/patch_diode_move_foreign.log 2>&1; then \
		echo "the diode move passed a violation that names no diode"; exit 1; \
	else \
		grep -E "a violation of the patch route names no diode of the stage" $(BUILD)/patch_diode_move_foreign.log && \
			echo "the diode move rejected the violation without a diode"; \
	fi
	if ANCD_CASE=moved $(OPENROAD) tests/cases/patch_diode_move.tcl >$(BUILD)/patch_diode_move_moved.log 2>&1; then \
		echo "the diode move passed a diode that the legalizer shifted"; exit 1; \
	else \
		grep -E "the legalizer moved diode patch_diode_[0-9]+ from its free place" $(BUILD)/patch_diode_move_moved.log && \
			echo "the diode move rejected the shifted diode"; \
	fi

# Flat timing of two abutted instances, one corner a session
abut-timing: $(BUILD)/6_final.odb
	ANCD_CORNER=slow sta -exit scripts/abut_timing.tcl 2>&1 | tee $(BUILD)/abut_slow.log
	ANCD_CORNER=fast sta -exit scripts/abut_timing.tcl 2>&1 | tee $(BUILD)/abut_fast.log

# Scan shift, bus latency and four-state reset simulations of the netlist, with the
# chain lengths that the placement stage stitched
NETSIM_ODB ?= $(BUILD)/3_place.odb
NETSIM_CHAINS = $(BUILD)/3_place.log
NETSIM = NETSIM_BUILD=$(BUILD)/netsim/$(basename $(notdir $(NETSIM_ODB))) bash tests/netlist/run.sh

netsim: $(NETSIM_ODB)
	$(NETSIM) $(NETSIM_ODB) $(NETSIM_CHAINS)

# The netlist simulations must fail on a netlist with broken chains and bus stages, an
# ungated memory enable, bus_if.own_tag[0] on a chain and a result holding register
# without its reset
netsim-self-test: $(NETSIM_ODB)
	$(NETSIM) --self-test $(NETSIM_ODB) $(NETSIM_CHAINS)

# The shift simulation must fail on the netlist with bus_if.own_tag[0] back on chain 0
# as its scan twin, with that chain's length counted one longer so that only the strap fails
STRAP_BAD = $(BUILD)/bad_strap/$(basename $(notdir $(NETSIM_ODB)))

test-netsim-strap: $(NETSIM_ODB)
	mkdir -p $(STRAP_BAD)
	ANCD_ODB=$(NETSIM_ODB) ANCD_BAD_ODB=$(STRAP_BAD)/strap_on_chain.odb ANCD_CHAIN_LOG=$(NETSIM_CHAINS) \
		ANCD_BAD_CHAIN_LOG=$(STRAP_BAD)/chains.log openroad -exit -no_init tests/cases/strap_on_chain.tcl >$(STRAP_BAD)/build.log 2>&1 || \
		{ tail -5 $(STRAP_BAD)/build.log; echo "no database with the strap register on a chain"; exit 1; }
	grep "^strap_on_chain: " $(STRAP_BAD)/build.log
	if NETSIM_BUILD=$(STRAP_BAD)/netsim bash tests/netlist/run.sh $(STRAP_BAD)/strap_on_chain.odb $(STRAP_BAD)/chains.log >$(STRAP_BAD)/netsim.log 2>&1; then \
		echo "the netlist simulations passed bus_if.own_tag[0] on a chain"; exit 1; \
	else \
		grep -E "^netsim: " $(STRAP_BAD)/netsim.log; \
		grep -E "^chains: bus_if\.own_tag\[0\]\S* is on chain 0" $(STRAP_BAD)/netsim.log && \
		grep -E "^scan: bus_if\.own_tag\[0\] differs from inst_tag\[0\]" $(STRAP_BAD)/netsim.log && \
			echo "the shift simulation rejected bus_if.own_tag[0] on a chain"; \
	fi

# The shift simulation must fail with TAP2's port-B enable put back on its ungated net
UNGATED_BAD = $(BUILD)/bad_ungated/$(basename $(notdir $(NETSIM_ODB)))

test-netsim-ungated: $(NETSIM_ODB)
	mkdir -p $(UNGATED_BAD)
	ANCD_ODB=$(NETSIM_ODB) ANCD_BAD_ODB=$(UNGATED_BAD)/ungated_memory.odb \
		openroad -exit -no_init tests/cases/ungated_memory.tcl >$(UNGATED_BAD)/build.log 2>&1 || \
		{ tail -5 $(UNGATED_BAD)/build.log; echo "no database with an ungated enable"; exit 1; }
	if NETSIM_BUILD=$(UNGATED_BAD)/netsim bash tests/netlist/run.sh $(UNGATED_BAD)/ungated_memory.odb $(NETSIM_CHAINS) >$(UNGATED_BAD)/netsim.log 2>&1; then \
		echo "the shift simulation passed an ungated enable"; exit 1; \
	else \
		grep -E "^scan: MEN of identifier\.lanes\[2\]\.lane\.memory\.macro/B_MEN high in [1-9]" $(UNGATED_BAD)/netsim.log && \
			echo "the shift simulation rejected the ungated enable"; \
	fi

.PHONY: test-netsim-strap test-netsim-ungated

# scan_en through the memory enable gates, timed in the flow's mode (scan_en free, its
# budget of 0 ns from the mean clock arrival) with the routed parasitics, one corner a
# session. Both sign-off modes hold scan_en constant, so neither times its change.
SCAN_ENABLE = openroad -exit -no_init -threads 1 scripts/check_scan_enable.tcl

check-scan-enable: $(BUILD)/6_final.odb
	@status=0; \
	for corner in slow fast; do \
		log=$(BUILD)/check_scan_enable_$$corner.log; \
		ANCD_BUILD=$(BUILD) ANCD_CORNER=$$corner $(SCAN_ENABLE) >$$log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|check_scan_enable)" $$log; \
		grep -q "^check_scan_enable: PASS" $$log || { echo "check_scan_enable: no pass at $$corner ($$log)"; status=1; }; \
	done; \
	exit $$status

# It must fail with TAP2's port-B enable ungated, which scan_en no longer reaches, and
# with scan_en's late budget moved to 6.0 ns
test-check-scan-enable: $(BUILD)/6_final.odb
	ANCD_ODB=$(BUILD)/6_final.odb ANCD_BAD_ODB=$(BUILD)/bad_ungated_memory.odb \
		openroad -exit -no_init tests/cases/ungated_memory.tcl >$(BUILD)/check_scan_enable_ungated_build.log 2>&1 || \
		{ tail -5 $(BUILD)/check_scan_enable_ungated_build.log; echo "no database with an ungated enable"; exit 1; }
	if ANCD_ROUTED_ODB=$(BUILD)/bad_ungated_memory.odb ANCD_CORNER=slow $(SCAN_ENABLE) >$(BUILD)/check_scan_enable_ungated.log 2>&1; then \
		echo "check_scan_enable passed an ungated enable"; exit 1; \
	fi
	grep -E "^FAIL identifier\.lanes\[2\]\.lane\.memory\.macro/B_MEN.* no max path from scan_en" $(BUILD)/check_scan_enable_ungated.log
	if ANCD_BUILD=$(BUILD) ANCD_CORNER=slow ANCD_SCAN_EN_MAX=6.0 $(SCAN_ENABLE) >$(BUILD)/check_scan_enable_late.log 2>&1; then \
		echo "check_scan_enable passed a scan_en budget of 6.0 ns"; exit 1; \
	fi
	grep -E "^FAIL .* setup +-[0-9]" $(BUILD)/check_scan_enable_late.log | head -3
	@echo "check_scan_enable rejected the ungated enable and a late scan_en"

.PHONY: check-scan-enable test-check-scan-enable

# The abutted timing must fail at the joint and in the row with the capacitances scaled up a hundredfold
test-abut-timing: $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/bad_abut
	ln -sf $(abspath $(BUILD))/6_final.v $(BUILD)/bad_abut/6_final.v
	python3 tests/cases/scale_spef.py $(BUILD)/6_final.slow.spef $(BUILD)/bad_abut/6_final.slow.spef 100
	if ANCD_BUILD=$(BUILD)/bad_abut ANCD_CORNER=slow sta -exit scripts/abut_timing.tcl >$(BUILD)/abut_bad.log 2>&1; then \
		echo "abut_timing passed scaled parasitics"; exit 1; \
	else \
		grep "FAIL setup across the joint" $(BUILD)/abut_bad.log && grep "FAIL setup across the row" $(BUILD)/abut_bad.log && \
			echo "abut_timing rejected the scaled parasitics"; \
	fi

# No register may sample rst_n, or a register that it clears, between clock edges,
# except the synchronizer's first stage
RESET_ODB ?= $(BUILD)/3_place.odb
RESET_LOG = $(BUILD)/check_reset_$(basename $(notdir $(RESET_ODB)))

check-reset: $(RESET_ODB)
	ANCD_RESET_ODB=$(RESET_ODB) $(OPENROAD) scripts/check_reset.tcl 2>&1 | tee $(RESET_LOG).log

# The check must fail with the synchronizer's second stage cleared by rst_n, which lets
# the fill and the queue head sample the reset between edges
test-check-reset: $(RESET_ODB)
	ANCD_ODB=$(RESET_ODB) ANCD_BAD_ODB=$(RESET_LOG)_bad.odb \
		openroad -exit -no_init tests/cases/reset_async_clear.tcl >$(RESET_LOG)_bad_build.log 2>&1 || \
		{ tail -5 $(RESET_LOG)_bad_build.log; echo "no database with the cleared second stage"; exit 1; }
	grep "^reset_async_clear: " $(RESET_LOG)_bad_build.log
	if ANCD_RESET_ODB=$(RESET_LOG)_bad.odb $(OPENROAD) scripts/check_reset.tcl >$(RESET_LOG)_bad.log 2>&1; then \
		echo "check_reset passed a second stage cleared by rst_n"; exit 1; \
	fi
	grep -E "^FAIL register bus_if\.fill_en\S*/D samples reset_sync\.stage2" $(RESET_LOG)_bad.log
	grep -E "^FAIL register bus_if\.head_valid\S*/D samples reset_sync\.stage2" $(RESET_LOG)_bad.log
	grep -E "^check_reset: FAIL" $(RESET_LOG)_bad.log
	@echo "check_reset rejected the second stage cleared by rst_n"

check-reset-final: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory RESET_ODB=$(BUILD)/6_final.odb check-reset

test-check-reset-final: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory RESET_ODB=$(BUILD)/6_final.odb test-check-reset

.PHONY: check-reset test-check-reset check-reset-final test-check-reset-final

# Constraints and taps before routing
early: $(BUILD)/3_place.odb
	signoff run signoff/ancd.toml --early $(BUILD)/3_place.odb

# Flow part of CI
ci-flow: place check-floorplan test-check-floorplan check-reset test-check-reset early netsim \
	netsim-self-test test-netsim-strap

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

# Every stage to GDS and the views, then sign-off and the project's own checks.
# Each check runs even after another has failed, and the target fails if any did.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS = check-floorplan test-check-floorplan check-clock test-check-clock \
	netsim-final netsim-final-self-test test-netsim-strap-final test-netsim-ungated-final \
	check-scan-enable test-check-scan-enable abut-timing test-abut-timing \
	check-models test-check-models abut-models test-abut-models test-pin-order \
	check-reset-final test-check-reset-final

FINAL_NETSIM = $(MAKE) --no-print-directory NETSIM_ODB=$(BUILD)/6_final.odb

netsim-final: $(BUILD)/6_final.odb
	$(FINAL_NETSIM) netsim

netsim-final-self-test: $(BUILD)/6_final.odb
	$(FINAL_NETSIM) netsim-self-test

test-netsim-strap-final: $(BUILD)/6_final.odb
	$(FINAL_NETSIM) test-netsim-strap

test-netsim-ungated-final: $(BUILD)/6_final.odb
	$(FINAL_NETSIM) test-netsim-ungated

signoff: final views
	@status=0; \
	signoff run signoff/ancd.toml -D layout=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	[ $$status = 0 ] && echo "signoff: every check passed" || echo "signoff: some checks FAILED"; \
	exit $$status

# The own checks of make signoff alone, each on the final database (they can run beside
# a sign-off run of the same build folder, which writes only under build/signoff)
own-checks: final views
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "own checks: every check passed" || echo "own checks: some checks FAILED"; \
	exit $$status

.PHONY: netsim-final netsim-final-self-test test-netsim-strap-final test-netsim-ungated-final own-checks
