FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
RUN ?= zumaia_mf
THREADS ?= 4

KIT = $(FLOW_HOME)/platforms/asap7
PLATFORM_OUT = build/platform/asap7_m7
TECH_LEF = $(PLATFORM_OUT)/lef/asap7_tech_1x_201209.lef
WORK = build/flow/$(RUN)
RESULTS = $(WORK)/results/asap7/zumaia_mf/base

# DFFHQx4 has no scan twin, and yosys would use it for every flop.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Synthesis maps to RVT alone. LVT and SLVT are left to timing repair, which keeps SLVT rare.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL

ORFS_FLAGS = --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(THREADS) \
	FLOW_HOME=$(FLOW_HOME)
ORFS = $(MAKE) $(ORFS_FLAGS) WORK_HOME=$(WORK)
ORFS_SETTING = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
CHECK_ENV = RESULTS=$(RESULTS) CORE_AREA="$(call ORFS_SETTING,CORE_AREA)" DIE_AREA="$(call ORFS_SETTING,DIE_AREA)" MACRO_PLACE_HALO="$(call ORFS_SETTING,MACRO_PLACE_HALO)" \
	CORE_UTILIZATION_TARGET=$(call ORFS_SETTING,CORE_UTILIZATION_TARGET) CORE_ASPECT=$(call ORFS_SETTING,CORE_ASPECT)

.PHONY: platform synth floorplan place cts route gds report-paths check-place check-grid check-stack check-targets check-clocks check-reset check-survivors check-scan check-lattice clean test early eco signoff picture views check-views power-report

platform: $(TECH_LEF)

$(TECH_LEF): flow/derive_platform.py
	$(PYTHON_EXE) flow/derive_platform.py $(KIT) $(PLATFORM_OUT)

# synthesis
# The flow reads a copy of func.sdc from the results folder, so the file that it sources goes
# beside that copy.
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(TECH_LEF) $(wildcard rtl/*.v) constraints/func.sdc constraints/reset_pins.sdc flow/config.mk flow/synth_memories.tcl flow/synth_gated.tcl flow/clock_gating.tcl
	mkdir -p $(RESULTS)
	cp constraints/reset_pins.sdc $(RESULTS)/reset_pins.sdc
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

# floorplan, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/scan_swap.tcl flow/clock_gate_merge.tcl flow/macro_place.tcl flow/pdn.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

# placement and its checks
place: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-place check-grid

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/pins.tcl flow/scan_stitch.tcl flow/release_channels.tcl flow/port_buffers.tcl flow/detail_place_setup.tcl \
		flow/connect_supplies.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place

# clock tree, routing and GDS
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts_setup.tcl flow/clock_trunk.tcl flow/cts_repair.tcl flow/clock_outliers.tcl flow/port_balance.tcl flow/port_registers.tcl flow/hold_delay_cells.tcl flow/scan_restitch.tcl flow/clock_dont_touch.tcl constraints/func.sdc constraints/reset_pins.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb flow/global_route_setup.tcl flow/hold_delay_cells.tcl flow/remove_idle_buffers.tcl flow/fanout.tcl flow/clock_dont_touch.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-route

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-finish
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-gds

check-place:
	$(CHECK_ENV) MIN_ROUTING_LAYER=$(call ORFS_SETTING,MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call ORFS_SETTING,MAX_ROUTING_LAYER) $(OPENROAD) flow/check_floorplan.tcl

check-grid:
	$(CHECK_ENV) $(OPENROAD) flow/check_grid.tcl

check-targets:
	RESULTS=$(RESULTS) STAGE=$(or $(STAGE),6_final) $(OPENROAD) flow/check_targets.tcl

# insertion delay and skew, one corner a session
check-clocks:
	mkdir -p build/clocks
	for corner in slow typical fast; do \
		RESULTS=$(RESULTS) STAGE=$(or $(STAGE),6_final) CORNER=$$corner OUT=build/clocks/$(RUN)_$$corner.tsv \
			$(OPENROAD) flow/clock_report.tcl || exit 1; \
	done

# reset pin, domain reset and verify clock gate paths, one corner a session
report-paths:
	mkdir -p build/paths
	for corner in slow fast; do \
		RESULTS=$(RESULTS) STAGE=$(or $(STAGE),6_final) CORNER=$$corner SPEF=$(SPEF) OUT_DIR=build/paths \
			$(OPENROAD) flow/path_report.tcl > build/paths/$(RUN)_$$corner.txt || exit 1; \
	done

# picture of the streamed layout
picture:
	mkdir -p build/picture
	ODB=$(ECO2_RESULTS)/6_final.odb OUT=build/picture/$(RUN).txt $(OPENROAD) flow/layout_dump.tcl
	$(PYTHON_EXE) flow/layout_picture.py build/picture/$(RUN).txt runs/layout.png --gds $(ECO2_RESULTS)/6_final.gds

check-reset:
	python3 tests/sim/reset_check.py --build build/sim/reset

check-survivors:
	python3 tests/equiv/survivors.py --build build/equiv/survivors

check-scan:
	python3 tests/sim/scan_shift.py $(RESULTS)/$(or $(STAGE),6_final).odb --build build/sim/$(RUN)

# the landing points in the sign-off configuration against those of the run's floorplan
check-lattice:
	mkdir -p build/lattice
	ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/landing_lattice.tcl | grep '^sources\.' > build/lattice/$(RUN).txt
	grep '^sources\.' signoff/zumaia_mf.toml | diff - build/lattice/$(RUN).txt

check-stack:
	$(PYTHON_EXE) flow/check_stack.py $(GDS)

clean:
	rm -rf $(WORK)

# ECO on the routed database, in a folder of its own: slew and capacitance repair, and the nets
# that the router's checker marked, then the final report and the GDS again
ECO_WORK = build/flow/$(RUN)_eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/zumaia_mf/base
# Threshold recovery keeps 40 ps of setup at SS through every cell it swaps, over twice the release's
# worst slack, so that the paths that set the slack keep their cells.
# The ECO moves the clock of port registers that lie far from the others' mean arrival
# (flow/port_balance.tcl) and swaps exclusive-or cells with slack to their xp5 versions
# (flow/power_downsize.tcl), both timed on the extracted wires.
ECO_PORT_BALANCE ?= 1
ECO_DOWNSIZE ?= 1
ECO_COMMON = DOWNSIZE_SLEW_PS=120 RECOVERY_SETUP_MARGIN=40 ECO_SETUP_MARGIN=18 ECO_HOLD_MARGIN=16 ECO_THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_OUT) DONT_USE_CELLS="$(DONT_USE)" SLEW_MARGIN=10 CAP_MARGIN=10 FILL_CELLS="$(call ORFS_SETTING,FILL_CELLS)"
ECO_SETTINGS = ECO_PORT_BALANCE=$(ECO_PORT_BALANCE) ECO_PORT_BUFFER=0 ECO_DOWNSIZE=$(ECO_DOWNSIZE) $(ECO_COMMON) IN=$(RESULTS)/6_1_fill.odb \
	SDC=$(RESULTS)/6_final.sdc SPEF=$(RESULTS)/6_final.spef DRC_REPORT=$(WORK)/reports/asap7/zumaia_mf/base/5_route_drc.rpt \
	OUT=$(ECO_RESULTS)/6_eco.odb OUT_DRC=$(ECO_WORK)/eco_drc.rpt
ECO_SCRIPTS = flow/eco_repair.tcl flow/eco_route.tcl flow/power_recovery.tcl flow/swap_rounds.tcl flow/port_balance.tcl \
	flow/port_registers.tcl flow/power_downsize.tcl

# The first round times the moved clock pins without their new wires, and on run 27's first round
# sign-off found one hold path into a moved record register 3 ps short. The second round repairs
# again on the first round's extracted wires. It moves no gate and downsizes nothing, and gives
# port registers that are still early, scan chain heads among them, a clock buffer or more.
ECO2_WORK = build/flow/$(RUN)_eco2
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/zumaia_mf/base
ECO2_SETTINGS = ECO_PORT_BALANCE=0 ECO_PORT_BUFFER=1 ECO_DOWNSIZE=0 $(ECO_COMMON) IN=$(ECO_RESULTS)/6_1_fill.odb SDC=$(ECO_RESULTS)/6_final.sdc \
	SPEF=$(ECO_RESULTS)/6_final.spef \
	DRC_REPORT=$$(ls $(ECO_WORK)/eco_drc.rpt 2>/dev/null || echo $(WORK)/reports/asap7/zumaia_mf/base/5_route_drc.rpt) \
	OUT=$(ECO2_RESULTS)/6_eco.odb OUT_DRC=$(ECO2_WORK)/eco_drc.rpt

# one ECO round: its folder, the folder it starts from, and its settings
define eco_round
	rm -rf $(1)
	mkdir -p $(1)
	cp -al $(2)/results $(2)/logs $(2)/reports $(2)/objects $(1)/
	find $(1) -name '6_*' -delete
	$(3) $(OPENROAD) flow/eco_repair.tcl
	mv $(1)/results/asap7/zumaia_mf/base/6_eco.odb $(1)/results/asap7/zumaia_mf/base/6_1_fill.odb
	cp $(2)/results/asap7/zumaia_mf/base/6_1_fill.sdc $(2)/results/asap7/zumaia_mf/base/6_final.sdc $(1)/results/asap7/zumaia_mf/base/
	$(MAKE) $(ORFS_FLAGS) WORK_HOME=$(1) DONT_USE_CELLS="$(DONT_USE)" do-6_report
	$(MAKE) $(ORFS_FLAGS) WORK_HOME=$(1) DONT_USE_CELLS="$(DONT_USE)" do-gds
endef

eco: $(ECO2_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(ECO_SCRIPTS)
	$(call eco_round,$(ECO_WORK),$(WORK),$(ECO_SETTINGS))

$(ECO2_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds
	$(call eco_round,$(ECO2_WORK),$(ECO_WORK),$(ECO2_SETTINGS))

# the level from a clean checkout to GDS and its ECO, then every sign-off check and the project's own checks
signoff: eco
	flow/signoff_checks.sh $(RUN)_eco2 $(THREADS)

# hand-off views from the final ECO database, one corner and mode a timing session
VIEWS_FROM ?= $(ECO2_RESULTS)
VIEWS_STAGE ?= 6_final
VIEWS_DIR ?= build/views/$(RUN)
VIEWS_WORK = $(VIEWS_DIR).work
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CORNERS = slow typical fast
VIEWS_ENV = VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) STAGE=$(VIEWS_STAGE) \
	PLATFORM_DIR=$(PLATFORM_OUT) CONSTRAINTS=$(VIEWS_CONSTRAINTS)

views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(VIEWS_FROM)/$(VIEWS_STAGE).gds $(VIEWS_DIR)/zumaia_mf.gds
	cp $(VIEWS_FROM)/$(VIEWS_STAGE).spef $(VIEWS_DIR)/zumaia_mf.spef
	$(VIEWS_ENV) $(OPENROAD) flow/views_layout.tcl
	for mode in func shift; do \
		for corner in $(VIEWS_CORNERS); do \
			$(VIEWS_ENV) MODE=$$mode CORNER=$$corner $(OPENROAD) flow/views_timing.tcl || exit 1; \
		done; \
	done
	$(VIEWS_ENV) CORNERS="$(VIEWS_CORNERS)" tclsh flow/views_sdc.tcl

# each view read back by the tools that integration uses
check-views:
	$(PYTHON_EXE) flow/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK)/check --platform $(PLATFORM_OUT) \
		--constraints $(VIEWS_CONSTRAINTS) --corners "$(VIEWS_CORNERS)" --threads $(THREADS)

# function checks of the sign-off command
test:
	signoff run signoff/zumaia_mf.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/test

# constraints and taps on the placed database
early: $(RESULTS)/3_place.odb
	signoff run signoff/zumaia_mf.toml --early $(RESULTS)/3_place.odb -j $(THREADS) --out build/signoff/early

# power by group at the typical corner, with the activity of the workload on the stage's own netlist
POWER_FROM ?= $(RESULTS)
POWER_STAGE = $(or $(STAGE),6_final)
POWER_BUILD = build/power/$(RUN)_$(POWER_STAGE)

power-report:
	$(PYTHON_EXE) flow/power_activity.py $(POWER_FROM)/$(POWER_STAGE).odb --build $(POWER_BUILD) --jobs $(THREADS)
	RESULTS=$(POWER_FROM) STAGE=$(POWER_STAGE) SPEF=$(SPEF) SAIF=$(POWER_BUILD)/activity.saif PLATFORM_DIR=$(PLATFORM_OUT) \
		OUT=build/power/$(RUN)_$(POWER_STAGE).txt $(OPENROAD) flow/power_report.tcl
