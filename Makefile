# Link decompressor build

NUM_THREADS ?= 8
BUILD ?= build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
# No database is an intermediate file: make keeps each one, and a stage is
# judged by its own inputs. With .SECONDARY in its place, GNU make 4.4.1 redid
# the top from its floorplan when a later stage's database was missing
# (tests/make_rebuild, scenario top_fix_missing).
.NOTINTERMEDIATE:

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
CELL_LIB_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_typ := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_fast := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_slow) $(SRAM_LIB_slow) $(PLATFORM_DIR)/setRC.tcl

# RTL
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
RTL_dcmp_slice = $(SLICE_RTL)
RTL_dcmp_top = $(TOP_RTL)
BLACKBOXES_dcmp_top := dcmp_slice

# Slice views for the top
SLICE_VIEWS := $(BUILD)/dcmp_slice/views
SLICE_LEF := $(SLICE_VIEWS)/dcmp_slice.lef
MACRO_LEFS_dcmp_slice := $(SRAM_LEF)
MACRO_LEFS_dcmp_top := $(SRAM_LEF) $(SLICE_LEF)
MACRO_LIB_dcmp_slice_slow := $(SRAM_LIB_slow)
MACRO_LIB_dcmp_slice_fast := $(SRAM_LIB_fast)
MACRO_LIB_dcmp_top_slow := $(SLICE_VIEWS)/dcmp_slice_slow.lib
MACRO_LIB_dcmp_top_fast := $(SLICE_VIEWS)/dcmp_slice_fast.lib
BLOCK_VIEWS_dcmp_top = $(SLICE_LEF) $(SLICE_VIEWS)/dcmp_slice_slow.lib
MACRO_GDS_dcmp_slice := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
MACRO_GDS_dcmp_top := $(BUILD)/dcmp_slice/7_final.gds
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# The slice's views come from its final database; SLICE_VIEW_SOURCE=4_place
# lets the top start from the placed slice while the slice is routed
SLICE_VIEW_SOURCE ?= 7_final

TOOLS := yosys=$(shell yosys -V 2>/dev/null | tr -c "[:alnum:].+\n" _) openroad=$(shell openroad -version 2>/dev/null | tr -c "[:alnum:].+\n" _)

# Constraints of the flow: the slice's functional file, and at the top a file
# that sources its functional file with the test pins free and a setup margin
FLOW_SDC_dcmp_slice := constraints/dcmp_slice.func.sdc
FLOW_SDC_dcmp_top := constraints/dcmp_top.flow.sdc
FLOW_SDC_SOURCES_dcmp_top := constraints/dcmp_top.func.sdc

# Tool environment of a level
environment = DESIGN=$(1) OUT=$(BUILD)/$(1) NUM_THREADS=$(NUM_THREADS) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	CELL_LIB_SLOW=$(CELL_LIB_slow) MACRO_LIB_SLOW="$(MACRO_LIB_$(1)_slow)" \
	SDC=$(FLOW_SDC_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_MACRO_LIBS=$(SRAM_LIB_slow) CLOCK_PERIOD_NS=8.51

# Both corners, from the clock tree on
corner_environment = CELL_LIB_FAST=$(CELL_LIB_fast) MACRO_LIB_FAST="$(MACRO_LIB_$(1)_fast)"

# Run one stage with its log and run time, showing the log's end on a failure
openroad_stage = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && start=$$(date +%s) && \
	if ! $(call environment,$(1)) $(4) openroad -exit -no_splash -threads $(NUM_THREADS) \
		$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
		tail -n 20 $(BUILD)/$(1)/logs/$(2).log; echo "$(2) of $(1) failed"; exit 1; fi && \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/reports/runtimes.txt

OPENROAD_INPUTS = flow/load.tcl flow/layer_rc.tcl flow/$*/settings.tcl $(FLOW_SDC_$*) $(FLOW_SDC_SOURCES_$*) $(KIT_VIEWS) $(BLOCK_VIEWS_$*) \
	threads=$(NUM_THREADS) $(TOOLS)
CORNER_INPUTS = $(CELL_LIB_fast) $(MACRO_LIB_$*_fast)

.PHONY: all slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-cts slice-route slice-eco slice-setup slice-drv \
	slice-final slice-gds slice-views top-synth top-floorplan top-pdn top-global-place top-place top-cts \
	top-route top-eco top-setup top-drv top-final top-gds images flow-timing signoff-timing ci-place ci ci-function ci-early ci-reset-x ci-make-rebuild \
	signoff signoff-slice signoff-top \
	project-checks scan-shift netlist-bist flat-timing partition-report grid-analysis check-floorplan top-views handoff \
	long-counter queue-orders clean FORCE

all: slice-gds slice-views top-gds images

slice-synth: $(BUILD)/dcmp_slice/1_synth.v
slice-floorplan: $(BUILD)/dcmp_slice/2_floorplan.odb
slice-pdn: $(BUILD)/dcmp_slice/3_pdn.odb
slice-global-place: $(BUILD)/dcmp_slice/4_1_global_place.odb
slice-place: $(BUILD)/dcmp_slice/4_place.odb
slice-cts: $(BUILD)/dcmp_slice/5_cts.odb
slice-route: $(BUILD)/dcmp_slice/6_route.odb
slice-eco: $(BUILD)/dcmp_slice/6_eco.odb
slice-setup: $(BUILD)/dcmp_slice/6_setup.odb
slice-drv: $(BUILD)/dcmp_slice/6_drv.odb
slice-final: $(BUILD)/dcmp_slice/7_final.odb
slice-gds: $(BUILD)/dcmp_slice/7_final.gds
slice-views: $(SLICE_LEF)
top-synth: $(BUILD)/dcmp_top/1_synth.v
top-floorplan: $(BUILD)/dcmp_top/2_floorplan.odb
top-pdn: $(BUILD)/dcmp_top/3_pdn.odb
top-global-place: $(BUILD)/dcmp_top/4_1_global_place.odb
top-place: $(BUILD)/dcmp_top/4_place.odb
top-cts: $(BUILD)/dcmp_top/5_cts.odb
top-route: $(BUILD)/dcmp_top/6_route.odb
top-eco: $(BUILD)/dcmp_top/6_eco.odb
top-setup: $(BUILD)/dcmp_top/6_setup.odb
top-drv: $(BUILD)/dcmp_top/6_drv.odb
top-final: $(BUILD)/dcmp_top/7_final.odb
top-gds: $(BUILD)/dcmp_top/7_final.gds
images: $(BUILD)/dcmp_slice/reports/4_place.png $(BUILD)/dcmp_top/reports/4_place.png \
	$(BUILD)/dcmp_slice/reports/7_final.png $(BUILD)/dcmp_top/reports/7_final.png

# Stamps
$(BUILD)/%/stamps/1_synth: FORCE
	@flow/stamp.sh $@ flow/1_synth.tcl $(RTL_$*) $(CELL_LIB_slow) $(SRAM_LIB_slow) \
		blackboxes=$(BLACKBOXES_$*) $(TOOLS)

$(BUILD)/%/stamps/2_floorplan: FORCE
	@flow/stamp.sh $@ flow/$*/2_floorplan.tcl flow/scan_swap.tcl $(OPENROAD_INPUTS)

$(BUILD)/%/stamps/3_pdn: FORCE
	@flow/stamp.sh $@ flow/$*/3_pdn.tcl $(OPENROAD_INPUTS)

$(BUILD)/%/stamps/4_1_global_place: FORCE
	@flow/stamp.sh $@ flow/4_1_global_place.tcl flow/scan_stitch.tcl $(OPENROAD_INPUTS)

$(BUILD)/%/stamps/4_place: FORCE
	@flow/stamp.sh $@ flow/4_2_detail_place.tcl $(OPENROAD_INPUTS)

$(BUILD)/%/stamps/5_cts: FORCE
	@flow/stamp.sh $@ flow/5_cts.tcl $(OPENROAD_INPUTS) $(CORNER_INPUTS)

$(BUILD)/%/stamps/6_route: FORCE
	@flow/stamp.sh $@ flow/6_route.tcl $(OPENROAD_INPUTS) $(CORNER_INPUTS)

$(BUILD)/%/stamps/6_eco: FORCE
	@flow/stamp.sh $@ flow/6_eco.tcl $(wildcard flow/$*/6_eco.tcl) flow/spread_clock.tcl flow/scale_spef.py $(OPENROAD_INPUTS) $(CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules

$(BUILD)/%/stamps/6_fix: FORCE
	@flow/stamp.sh $@ flow/6_clock_fix.tcl $(wildcard flow/$*/6_clock_fix.tcl) flow/spread_clock.tcl flow/spread_centre.tcl flow/scale_spef.py $(OPENROAD_INPUTS) $(CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules

$(BUILD)/%/stamps/6_setup: FORCE
	@flow/stamp.sh $@ flow/6_setup_plan.tcl flow/6_setup_eco.tcl flow/hold_cells.tcl $(wildcard flow/$*/6_setup_eco.tcl) flow/scale_spef.py \
		$(OPENROAD_INPUTS) $(CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules

$(BUILD)/%/stamps/6_drv: FORCE
	@flow/stamp.sh $@ flow/6_drv_plan.tcl flow/6_drv.tcl $(wildcard flow/$*/6_drv.tcl) flow/drv_limits.tcl flow/scale_spef.py $(OPENROAD_INPUTS) $(CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules

$(BUILD)/%/stamps/7_final: FORCE
	@flow/stamp.sh $@ flow/7_final.tcl flow/scale_spef.py $(OPENROAD_INPUTS) $(CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules

$(BUILD)/%/stamps/7_final_gds: FORCE
	@flow/stamp.sh $@ flow/stream_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
		$(CELL_GDS) $(MACRO_GDS_$*) $(TOOLS) klayout=$$(klayout -v | tr -c "[:alnum:].+\n" _)

$(BUILD)/%/stamps/views: FORCE
	@flow/stamp.sh $@ flow/write_views.tcl flow/scale_spef.py constraints/$*.func.sdc $(KIT_VIEWS) \
		$(CELL_LIB_typ) $(CELL_LIB_fast) $(SRAM_LIB_typ) $(SRAM_LIB_fast) $(PLATFORM_DIR)/rcx_patterns.rules \
		source=$(SLICE_VIEW_SOURCE) $(TOOLS)

$(BUILD)/%/stamps/image: FORCE
	@flow/stamp.sh $@ flow/layout_image.py flow/write_shapes.tcl

# Synthesis
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/1_synth
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@start=$$(date +%s) && \
	$(call environment,$*) yosys -c flow/1_synth.tcl -l $(BUILD)/$*/logs/1_synth.log > /dev/null && \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$*/reports/runtimes.txt
	@cat $(BUILD)/$*/reports/1_synth_cells.txt

# Floorplan, scan swap, power grid, placement
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/stamps/2_floorplan
	@$(call openroad_stage,$*,2_floorplan,flow/$*/2_floorplan.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/stamps/3_pdn
	@$(call openroad_stage,$*,3_pdn,flow/$*/3_pdn.tcl)

$(BUILD)/%/4_1_global_place.odb: $(BUILD)/%/3_pdn.odb $(BUILD)/%/stamps/4_1_global_place
	@$(call openroad_stage,$*,4_1_global_place,flow/4_1_global_place.tcl)

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_1_global_place.odb $(BUILD)/%/stamps/4_place
	@$(call openroad_stage,$*,4_place,flow/4_2_detail_place.tcl)

# Clock tree, routing and the final database, at both corners
$(BUILD)/%/5_cts.odb: $(BUILD)/%/4_place.odb $(BUILD)/%/stamps/5_cts
	@$(call openroad_stage,$*,5_cts,flow/5_cts.tcl,$(call corner_environment,$*))
	@cat $(BUILD)/$*/reports/5_cts_clocks.txt

$(BUILD)/%/6_route.odb: $(BUILD)/%/5_cts.odb $(BUILD)/%/stamps/6_route
	@$(call openroad_stage,$*,6_route,flow/6_route.tcl,$(call corner_environment,$*))
	@grep -h "GRT-0096\|Total wire length\|Number of violations\|Found .* net violations" $(BUILD)/$*/logs/6_route.log | tail -n 6

# ECO on the extracted routes: repair what is left and route again
$(BUILD)/%/6_eco.odb: $(BUILD)/%/6_route.odb $(BUILD)/%/stamps/6_eco
	@$(call openroad_stage,$*,6_eco,flow/6_eco.tcl,$(call corner_environment,$*))
	@grep -h "^eco:" $(BUILD)/$*/logs/6_eco.log

# Clock pins over the level's slew limit get a buffer each, and the block is
# routed again; a level without a limit passes through
$(BUILD)/%/6_fix.odb: $(BUILD)/%/6_eco.odb $(BUILD)/%/stamps/6_fix
	@$(call openroad_stage,$*,6_fix,flow/6_clock_fix.tcl,$(call corner_environment,$*))
	@grep -h "^clock fix:" $(BUILD)/$*/logs/6_fix.log

# Electrical ECO: pins over their fanout, capacitance or slew limit once
# routed get a buffer, and a level's named clock leaves a larger master, chosen
# on the extracted wires in a first session, and only the changed cells' nets
# are routed again; a level with none passes through
# Its limits are sign-off's, from the functional mode file, and not the
# tighter ones that the top's flow constraints set for the repairs
$(BUILD)/%/6_drv.odb: $(BUILD)/%/6_fix.odb $(BUILD)/%/stamps/6_drv
	@$(call openroad_stage,$*,6_drv_plan,flow/6_drv_plan.tcl,$(call corner_environment,$*) SDC=constraints/$*.func.sdc)
	@grep -h "^drv:" $(BUILD)/$*/logs/6_drv_plan.log
	@$(call openroad_stage,$*,6_drv,flow/6_drv.tcl,$(call corner_environment,$*) SDC=constraints/$*.func.sdc)
	@grep -h "^drv:" $(BUILD)/$*/logs/6_drv.log

# Setup ECO: a level under its setup floor gets cells resized on the routed
# database, and a level with a hold margin delay cells in front of its hold
# endpoints, chosen on the extracted wires in a first session, and only their
# nets are routed again; a level without settings, or with nothing to change,
# passes through
$(BUILD)/%/6_setup.odb: $(BUILD)/%/6_drv.odb $(BUILD)/%/stamps/6_setup
	@$(call openroad_stage,$*,6_setup_plan,flow/6_setup_plan.tcl,$(call corner_environment,$*))
	@grep -h "^setup eco:" $(BUILD)/$*/logs/6_setup_plan.log
	@$(call openroad_stage,$*,6_setup,flow/6_setup_eco.tcl,$(call corner_environment,$*))
	@grep -h "^setup eco:" $(BUILD)/$*/logs/6_setup.log

$(BUILD)/%/7_final.odb: $(BUILD)/%/6_setup.odb $(BUILD)/%/stamps/7_final
	@$(call openroad_stage,$*,7_final,flow/7_final.tcl,$(call corner_environment,$*))

# GDS: the final DEF, written beside the database, with the cells' and macros' own layouts
$(BUILD)/%/7_final.gds: $(BUILD)/%/7_final.odb $(BUILD)/%/stamps/7_final_gds
	@start=$$(date +%s) && \
	if ! klayout -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/$*/7_final.def -rd top=$* -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$*)" -rd gds="$(CELL_GDS) $(MACRO_GDS_$*)" \
		> $(BUILD)/$*/logs/7_final_gds.log 2>&1; then \
		tail -n 20 $(BUILD)/$*/logs/7_final_gds.log; echo "7_final_gds of $* failed"; rm -f $@; exit 1; fi && \
	echo "7_final_gds $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$*/reports/runtimes.txt

# The top places the slice as a hard macro
# Its stages wait for the slice's views, and their stamps hash the views, so
# that a view written again with the same content redoes nothing.
$(BUILD)/dcmp_top/2_floorplan.odb $(BUILD)/dcmp_top/3_pdn.odb $(BUILD)/dcmp_top/4_1_global_place.odb \
$(BUILD)/dcmp_top/4_place.odb $(BUILD)/dcmp_top/5_cts.odb $(BUILD)/dcmp_top/6_route.odb \
$(BUILD)/dcmp_top/6_eco.odb $(BUILD)/dcmp_top/6_fix.odb $(BUILD)/dcmp_top/6_setup.odb \
$(BUILD)/dcmp_top/6_drv.odb \
$(BUILD)/dcmp_top/7_final.odb: | $(SLICE_LEF)
$(BUILD)/dcmp_top/7_final.gds: $(BUILD)/dcmp_slice/7_final.gds

# The stamps that hash the slice's views wait for them under make -j
# The waits are order-only: a view written again is newer but may hold the same
# content, and only a change of content may redo the top's stages.
$(BUILD)/dcmp_top/stamps/2_floorplan $(BUILD)/dcmp_top/stamps/3_pdn $(BUILD)/dcmp_top/stamps/4_1_global_place \
$(BUILD)/dcmp_top/stamps/4_place $(BUILD)/dcmp_top/stamps/5_cts $(BUILD)/dcmp_top/stamps/6_route \
$(BUILD)/dcmp_top/stamps/6_eco $(BUILD)/dcmp_top/stamps/6_fix $(BUILD)/dcmp_top/stamps/6_setup \
$(BUILD)/dcmp_top/stamps/6_drv $(BUILD)/dcmp_top/stamps/7_final: | $(SLICE_LEF)
$(BUILD)/dcmp_top/stamps/7_final_gds: | $(BUILD)/dcmp_slice/7_final.gds

# Abstract and timing views of the slice, one session a corner
$(SLICE_LEF): $(BUILD)/dcmp_slice/$(SLICE_VIEW_SOURCE).odb $(BUILD)/dcmp_slice/stamps/views
	@mkdir -p $(SLICE_VIEWS)
	@$(foreach corner,slow typ fast,\
		$(call environment,dcmp_slice) CHECKPOINT=$< CORNER=$(corner) \
		CORNER_LIBS="$(CELL_LIB_$(corner)) $(SRAM_LIB_$(corner))" \
		openroad -exit -no_splash -threads $(NUM_THREADS) flow/write_views.tcl \
			> $(BUILD)/dcmp_slice/logs/views_$(corner).log 2>&1 && ) true
	@ls $(SLICE_VIEWS)

$(SLICE_VIEWS)/dcmp_slice_slow.lib $(SLICE_VIEWS)/dcmp_slice_fast.lib $(SLICE_VIEWS)/dcmp_slice_typ.lib: $(SLICE_LEF)

# Layout pictures
$(BUILD)/%/reports/4_place.png: $(BUILD)/%/4_place.odb $(BUILD)/%/stamps/image
	@CHECKPOINT=$< SHAPES=$(BUILD)/$*/reports/4_place.shapes \
		openroad -exit -no_splash flow/write_shapes.tcl > $(BUILD)/$*/logs/write_shapes.log 2>&1
	@QT_QPA_PLATFORM=offscreen klayout -b -r flow/layout_image.py \
		-rd shapes=$(BUILD)/$*/reports/4_place.shapes -rd image=$@ > $(BUILD)/$*/logs/layout_image.log 2>&1
	@echo "picture: $@"

# Routed pictures from the GDS, routing and supply layers only
$(BUILD)/%/reports/7_final.png: $(BUILD)/%/7_final.gds flow/gds_image.py
	@QT_QPA_PLATFORM=offscreen klayout -b -r flow/gds_image.py -rd gds=$< \
		-rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd image=$@ > $(BUILD)/$*/logs/gds_image.log 2>&1
	@echo "picture: $@"

# Floorplan and scan targets on the latest placed database of each level
check-floorplan:
	@for level in dcmp_slice dcmp_top; do \
		for stage in 4_place 4_1_global_place 3_pdn 2_floorplan; do \
			if [ -f $(BUILD)/$$level/$$stage.odb ]; then \
				DESIGN=$$level OUT=$(BUILD)/$$level CHECKPOINT=$(BUILD)/$$level/$$stage.odb \
				openroad -exit -no_splash flow/check_floorplan.tcl || exit 1; \
				break; \
			fi; \
		done; \
	done

# Slice through global placement, as continuous integration runs it
ci-place: $(BUILD)/dcmp_slice/4_1_global_place.odb
	@$(call environment,dcmp_slice) CHECKPOINT=$< openroad -exit -no_splash flow/ci_checks.tcl \
		> $(BUILD)/dcmp_slice/logs/ci_checks.log 2>&1 || \
		{ grep "ci:\|ERROR\|Error" $(BUILD)/dcmp_slice/logs/ci_checks.log; exit 1; }
	@grep "ci:" $(BUILD)/dcmp_slice/logs/ci_checks.log
	@DESIGN=dcmp_slice CHECKPOINT=$< openroad -exit -no_splash flow/check_floorplan.tcl 2>&1 | grep "check:"

# Continuous integration: lock, design, bench, faults and mutants of both levels, the
# queue-order run, the slice through global placement, and the early sign-off
# of both levels
SIGNOFF_CORES ?= 8

ci: ci-function queue-orders ci-reset-x ci-make-rebuild ci-handoff-sdc ci-place ci-early

# Which stages the Makefile redoes, with stand-in tools
ci-make-rebuild:
	bash tests/make_rebuild/run.sh

# Four-state reset simulation of the top
ci-reset-x:
	bash tests/reset_x/run.sh

# The hand-off SDC check refuses a file that reads with a warning
.PHONY: ci-handoff-sdc
ci-handoff-sdc:
	HANDOFF_SDC_OUT=$(abspath $(BUILD))/handoff_sdc bash tests/handoff_sdc/run.sh

# Saturation of FIFO_OVERFLOW, about 4 ms of link traffic and too long for the benches
long-counter:
	bash tests/long_counter/run.sh

# Frame orders of the plan's traffic that need the most of the slice's queue;
# the run fails if any frame is dropped
queue-orders:
	QUEUE_ORDERS_OUT=$(abspath $(BUILD))/queue_orders sh tests/queue_orders/run.sh

ci-function:
	signoff run signoff/dcmp_slice.toml --only lock,design,bench,faults,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_dcmp_slice
	signoff run signoff/dcmp_top.toml --only lock,design,bench,faults,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_dcmp_top

ci-early: ci-place $(BUILD)/dcmp_top/1_synth.v
	signoff run signoff/dcmp_slice.toml --early $(BUILD)/dcmp_slice/4_1_global_place.odb --out $(BUILD)/signoff/early_dcmp_slice
	signoff run signoff/dcmp_top.toml --early $(BUILD)/dcmp_top/1_synth.v --out $(BUILD)/signoff/early_dcmp_top

# The project's own checks, each a target that fails on a miss
PROJECT_CHECKS := scan-shift netlist-bist flat-timing partition-report grid-analysis ci-reset-x

# They judge the top's final database
TOP_FINAL = $(BUILD)/dcmp_top

scan-shift:
	SCAN_TOP_NETLIST=$(TOP_FINAL)/7_final.v bash tests/scan_shift/run.sh

netlist-bist:
	BIST_TOP_NETLIST=$(TOP_FINAL)/7_final.v bash tests/netlist_bist/run.sh

flat-timing:
	TOP_NETLIST=$(TOP_FINAL)/7_final.v TOP_SPEF=$(TOP_FINAL)/7_final.spef TOP_SDC_DIR=$(HANDOFF)/dcmp_top \
		bash flow/flat_timing.sh

partition-report:
	TOP_DB=$(TOP_FINAL)/7_final.odb TOP_SPEF=$(TOP_FINAL)/7_final.spef openroad -exit -no_splash flow/partition_report.tcl

grid-analysis:
	TOP_DIR=$(TOP_FINAL) TOP_BENCH=tb/dcmp_top_tb.sv bash tests/grid/run.sh

# Every level from a clean checkout to GDS, then sign-off of each level and the
# project's own checks. The slice is signed off while the top is built (make -j2).
# Every step runs, and the target fails at the end if any of them did.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_FLAGS ?=

signoff-slice: slice-gds slice-views
	@mkdir -p $(SIGNOFF_STATUS)
	@signoff run signoff/dcmp_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dcmp_slice; \
		echo $$? > $(SIGNOFF_STATUS)/dcmp_slice

signoff-top: top-gds signoff-slice
	@mkdir -p $(SIGNOFF_STATUS)
	@signoff run signoff/dcmp_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dcmp_top; \
		echo $$? > $(SIGNOFF_STATUS)/dcmp_top

project-checks: top-gds
	@mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -k -j 3 $(PROJECT_CHECKS); echo $$? > $(SIGNOFF_STATUS)/project_checks

# Flow timing of each final database by mode and corner, one session each,
# against sign-off's figures on the same database
flow-timing: top-gds
	@$(foreach level,dcmp_slice dcmp_top,$(foreach mode,func shift bist,$(foreach corner,slow fast,\
		DESIGN=$(level) OUT=$(call final_dir,$(level)) MODE=$(mode) CORNER=$(corner) \
		CORNER_LIBS="$(CELL_LIB_$(corner)) $(MACRO_LIB_$(level)_$(corner))" \
		openroad -exit -no_splash -threads $(NUM_THREADS) flow/mode_timing.tcl \
			> $(call final_dir,$(level))/logs/7_timing_$(mode)_$(corner).log 2>&1 && ))) true
	@python3 flow/compare_timing.py $(BUILD) dcmp_slice $(notdir $(TOP_FINAL))

signoff-timing: signoff-top
	@mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory flow-timing; echo $$? > $(SIGNOFF_STATUS)/flow_timing

signoff: signoff-slice signoff-top signoff-timing project-checks
	@grep -H . $(SIGNOFF_STATUS)/*; ! grep -qv "^0$$" $(SIGNOFF_STATUS)/*

# Hand-off to chip integration
# Every file comes from the final database of its level as it stands. No rule
# below names a database as a prerequisite, so make handoff never runs the
# flow. A level's stamp hashes its database and the hand-off's inputs, and is
# touched when the database is newer than the stamp.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := dcmp_slice dcmp_top
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow fast
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SDC_HELPER := /opt/signoff/sdc.tcl

# Final database folder of a level
final_dir = $(if $(filter dcmp_top,$(1)),$(TOP_FINAL),$(BUILD)/$(1))

# Liberty of a level at a corner: the kit's cells and SRAM, and at the top the slice's own view
handoff_libs = $(CELL_LIB_$(2)) $(SRAM_LIB_$(2)) $(if $(filter dcmp_top,$(1)),$(SLICE_VIEWS)/dcmp_slice_$(2).lib)

$(HANDOFF)/stamps/%: FORCE
	@flow/stamp.sh $@ $(call final_dir,$*)/7_final.odb flow/write_handoff.tcl flow/write_handoff_sdc.tcl flow/scale_spef.py \
		flow/write_views.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$*.$(mode).sdc) $(SDC_HELPER) \
		$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(RCX_RULES) $(PLATFORM_DIR)/rcx_patterns.rules \
		$(foreach corner,slow typ fast,$(call handoff_libs,$*,$(corner))) $(TOOLS)
	@if [ $(call final_dir,$*)/7_final.odb -nt $@ ]; then touch $@; fi

# Netlists and parasitics of a level at a corner, the netlists with the slow corner
# SDC of each mode at that corner, checked in a second session against the mode's own file
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(2).spef $(if $(filter slow,$(2)),$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v) &: $(HANDOFF)/stamps/$(1)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	@DESIGN=$(1) CORNER=$(2) CHECKPOINT=$(call final_dir,$(1))/7_final.odb HANDOFF_DIR=$(HANDOFF)/$(1) NUM_THREADS=$(NUM_THREADS) \
		TECH_LEF=$(TECH_LEF) RCX_RULES=$(RCX_RULES) \
		openroad -exit -no_splash -threads $(NUM_THREADS) flow/write_handoff.tcl > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 || \
		{ tail -n 20 $(HANDOFF)/logs/$(1)_$(2).log; echo "handoff: parasitics of $(1) at $(2) failed"; exit 1; }
	@grep -h "^handoff: .*spef" $(HANDOFF)/logs/$(1)_$(2).log

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).$(2).sdc): $(HANDOFF)/$(1)/$(1).%.$(2).sdc: $(HANDOFF)/$(1)/$(1)_$(2).spef
	@DESIGN=$(1) MODE=$$* CORNER=$(2) CHECKPOINT=$(call final_dir,$(1))/7_final.odb SPEF=$$< SOURCE_SDC=constraints/$(1).$$*.sdc \
		TARGET=$$@ FACTS=$(HANDOFF)/logs/$(1).$$*.$(2).facts CORNER_LIBS="$(call handoff_libs,$(1),$(2))" \
		NUM_THREADS=$(NUM_THREADS) ROLE=write openroad -exit -no_splash -threads $(NUM_THREADS) flow/write_handoff_sdc.tcl \
		> $(HANDOFF)/logs/$(1).$$*.$(2).log 2>&1 && \
	DESIGN=$(1) MODE=$$* CORNER=$(2) CHECKPOINT=$(call final_dir,$(1))/7_final.odb SPEF=$$< SOURCE_SDC=constraints/$(1).$$*.sdc \
		TARGET=$$@ FACTS=$(HANDOFF)/logs/$(1).$$*.$(2).facts CORNER_LIBS="$(call handoff_libs,$(1),$(2))" \
		NUM_THREADS=$(NUM_THREADS) ROLE=check openroad -exit -no_splash -threads $(NUM_THREADS) flow/write_handoff_sdc.tcl \
		> $(HANDOFF)/logs/$(1).$$*.$(2).check.log 2>&1 || \
		{ rm -f $$@; tail -n 20 $(HANDOFF)/logs/$(1).$$*.$(2).log $(HANDOFF)/logs/$(1).$$*.$(2).check.log; \
		echo "handoff: constraints of $(1) in $$* mode at $(2) failed"; exit 1; }
	@grep -h "^handoff: .*times" $(HANDOFF)/logs/$(1).$$*.$(2).check.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# Flat timing reads the top's hand-off constraints
flat-timing: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcmp_top/dcmp_top.$(mode).$(corner).sdc))

# Abstract and timing views of the top, one session a corner
# The view's constraints are the functional file without its port drivers,
# because write_timing_model would add a driver's delay to every arc. The
# slice's views are those that the top was built and signed off with, so make
# handoff takes them as they stand.
TOP_VIEWS = $(TOP_FINAL)/views
$(TOP_VIEWS)/dcmp_top.lef: $(HANDOFF)/stamps/dcmp_top
	@mkdir -p $(TOP_VIEWS) $(TOP_FINAL)/logs
	@sed '/set_driving_cell/d' constraints/dcmp_top.func.sdc > $(TOP_VIEWS)/dcmp_top.view.sdc
	@$(foreach corner,slow typ fast,\
		$(call environment,dcmp_top) OUT=$(TOP_FINAL) SDC=$(TOP_VIEWS)/dcmp_top.view.sdc CHECKPOINT=$(TOP_FINAL)/7_final.odb \
		CORNER=$(corner) CORNER_LIBS="$(call handoff_libs,dcmp_top,$(corner))" \
		openroad -exit -no_splash -threads $(NUM_THREADS) flow/write_views.tcl \
			> $(TOP_FINAL)/logs/views_$(corner).log 2>&1 || \
		{ tail -n 20 $(TOP_FINAL)/logs/views_$(corner).log; echo "handoff: $(corner) view of dcmp_top failed"; exit 1; };)
	@ls $(TOP_VIEWS)

top-views: $(TOP_VIEWS)/dcmp_top.lef

# Hand-off folder
# The script copies the GDS, views, sign-off's timing reports, flat timing and
# grid analysis beside the files written above, fails on any file that is
# missing or stale against its database, and prints the list.
HANDOFF_WRITTEN := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc)))

handoff: $(HANDOFF_WRITTEN) $(TOP_VIEWS)/dcmp_top.lef
	@python3 flow/collect_handoff.py --build $(BUILD) --handoff $(HANDOFF) --top-source $(notdir $(TOP_FINAL)) \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)

clean:
	rm -rf $(BUILD)/dcmp_slice $(BUILD)/dcmp_top
