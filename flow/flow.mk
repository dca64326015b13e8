# Layout stages of the core partition

LAYOUT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_BLOCK ?= tcr_core
BUILD ?= build/$(LAYOUT_BLOCK)
THREADS ?= 4
SYNTH_NETLIST ?= $(BUILD)/synth/$(LAYOUT_BLOCK).v
FUNC_SDC ?= constraints/$(LAYOUT_BLOCK).func.sdc
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PLACED_PICTURE ?= doc/img/$(LAYOUT_BLOCK)_placed.png
LAYOUT_ROUTED_PICTURE ?= doc/img/$(LAYOUT_BLOCK)_routed.png
LAYOUT_RTL ?= $(wildcard rtl/*.v)
LAYOUT_VIEW_SDC ?= constraints/$(LAYOUT_BLOCK).MODE.sdc

# The LEFs come from the platform, so a missing one must stop the flow here
ifeq ($(wildcard $(PLATFORM_DIR)/lef/sg13g2_tech.lef),)
$(error PLATFORM_DIR ($(PLATFORM_DIR)) holds no lef/sg13g2_tech.lef; set FLOW_HOME or PLATFORM_DIR)
endif

LAYOUT_SCRIPTS := $(LAYOUT_DIR)/$(LAYOUT_BLOCK)
LAYOUT_COMMON := $(wildcard $(LAYOUT_DIR)/lib/*.tcl) $(LAYOUT_SCRIPTS)/setup.tcl $(wildcard $(LAYOUT_SCRIPTS)/*.sdc) \
    $(LAYOUT_SETTINGS)
LAYOUT_ENV = BUILD=$(BUILD) THREADS=$(THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) \
    PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SETTINGS="$(LAYOUT_SETTINGS)"

# Outputs that other parts of the build use
LAYOUT_STITCHED := $(BUILD)/scan_stitch.odb
LAYOUT_NETLIST := $(BUILD)/scan_stitch.v
LAYOUT_PLACED := $(BUILD)/detail_place.odb
LAYOUT_REPORTS := $(BUILD)/reports/place_timing.rpt
LAYOUT_VIEWS := $(BUILD)/views

.PHONY: layout-global layout-place layout-cts layout-route layout-final layout-gds layout-views layout-picture floorplan-check floorplan-check-self-test

layout-global: $(LAYOUT_STITCHED)
layout-place: $(LAYOUT_PLACED) $(LAYOUT_REPORTS)
layout-picture: $(PLACED_PICTURE) $(LAYOUT_ROUTED_PICTURE)
layout-cts: $(BUILD)/cts.odb
layout-route: $(BUILD)/detail_route.odb
layout-final: $(BUILD)/final.odb
layout-gds: $(BUILD)/final.gds
layout-views: $(foreach corner,slow typ fast,$(LAYOUT_VIEWS)/$(LAYOUT_BLOCK)_$(corner).lib) \
    $(LAYOUT_VIEWS)/$(LAYOUT_BLOCK).func.sdc $(LAYOUT_VIEWS)/$(LAYOUT_BLOCK).shift.sdc

$(BUILD)/logs:
	@mkdir -p $@ $(BUILD)/reports

# Rewrite a stage's input sum only when their content changes, so that a stage reruns by content
define input_sum
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage, show its progress lines, and its last lines if it fails
define run_stage
	@echo "layout: $(1)"
	@$(if $(PNR),,echo "PNR is not set: include the tools' make file first" && exit 1)
	@status=0; \
	$(LAYOUT_ENV) $(PNR) $(LAYOUT_SCRIPTS)/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || status=$$?; \
	grep -E '^(floorplan|check|stage|scan|macro|clock|reset tree|reset recovery|reset removal|read registers|sram|early clock|gated clocks|timing scenes|global placement|route|antenna|fill|worst|tns|electrical|utilization|Percentage)' \
	    $(BUILD)/logs/$(1).log || true; \
	if [ $$status -ne 0 ]; then tail -n 20 $(BUILD)/logs/$(1).log; echo "layout: $(1) failed, see $(BUILD)/logs/$(1).log"; fi; \
	exit $$status
endef

# Synchronizer instances, by their wrapper modules in the RTL
$(BUILD)/synchronizers.txt: $(LAYOUT_RTL) $(LAYOUT_SCRIPTS)/synchronizers.tcl $(LAYOUT_SCRIPTS)/setup.tcl | $(BUILD)/logs
	@echo "layout: synchronizers"
	@$(if $(ELABORATE),,echo "ELABORATE is not set: include the tools' make file first" && exit 1)
	@PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_RTL="$(LAYOUT_RTL)" SYNCHRONIZERS=$@ \
	    $(ELABORATE) $(LAYOUT_SCRIPTS)/synchronizers.tcl > $(BUILD)/logs/synchronizers.log 2>&1 || \
	    (tail -n 20 $(BUILD)/logs/synchronizers.log; exit 1)
	@grep '^synchronizers:' $(BUILD)/logs/synchronizers.log

# Input sums
$(BUILD)/floorplan.sum: $(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_SCRIPTS)/floorplan.tcl $(LAYOUT_COMMON) | $(BUILD)/logs
	$(input_sum)
$(BUILD)/scan_swap.sum: $(BUILD)/floorplan.odb $(FUNC_SDC) $(LAYOUT_SCRIPTS)/scan_swap.tcl $(LAYOUT_COMMON)
	$(input_sum)
$(BUILD)/pdn.sum: $(BUILD)/scan_swap.odb $(FUNC_SDC) $(LAYOUT_SCRIPTS)/pdn.tcl $(LAYOUT_COMMON)
	$(input_sum)
$(BUILD)/global_place.sum: $(BUILD)/pdn.odb $(FUNC_SDC) $(LAYOUT_SCRIPTS)/global_place.tcl $(LAYOUT_COMMON)
	$(input_sum)
$(BUILD)/scan_stitch.sum: $(BUILD)/global_place.odb $(BUILD)/synchronizers.txt $(FUNC_SDC) $(LAYOUT_SCRIPTS)/scan_stitch.tcl $(LAYOUT_COMMON)
	$(input_sum)
$(BUILD)/detail_place.sum: $(BUILD)/scan_stitch.odb $(FUNC_SDC) $(LAYOUT_SCRIPTS)/detail_place.tcl $(LAYOUT_COMMON)
	$(input_sum)
$(BUILD)/cts.sum: $(BUILD)/detail_place.odb $(FUNC_SDC) $(LAYOUT_SCRIPTS)/cts.tcl $(LAYOUT_COMMON)
	$(input_sum)
$(BUILD)/global_route.sum: $(BUILD)/cts.odb $(FUNC_SDC) $(LAYOUT_SCRIPTS)/global_route.tcl $(LAYOUT_COMMON)
	$(input_sum)
$(BUILD)/detail_route.sum: $(BUILD)/global_route.odb $(FUNC_SDC) $(LAYOUT_SCRIPTS)/detail_route.tcl $(LAYOUT_COMMON)
	$(input_sum)
$(BUILD)/final.sum: $(BUILD)/detail_route.odb $(FUNC_SDC) $(LAYOUT_SCRIPTS)/finish.tcl $(LAYOUT_SCRIPTS)/fill.json $(LAYOUT_COMMON)
	$(input_sum)
$(BUILD)/report.sum: $(BUILD)/detail_place.odb $(FUNC_SDC) $(LAYOUT_SCRIPTS)/report.tcl $(LAYOUT_COMMON)
	$(input_sum)

# Stages
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_stage,floorplan)
$(BUILD)/scan_swap.odb: $(BUILD)/scan_swap.sum
	$(call run_stage,scan_swap)
$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
	$(call run_stage,pdn)
$(BUILD)/global_place.odb: $(BUILD)/global_place.sum
	$(call run_stage,global_place)
$(BUILD)/scan_stitch.odb $(BUILD)/scan_stitch.v $(BUILD)/scan_stitch.def &: $(BUILD)/scan_stitch.sum
	$(call run_stage,scan_stitch)
$(BUILD)/detail_place.odb $(BUILD)/detail_place.def &: $(BUILD)/detail_place.sum
	$(call run_stage,detail_place)
$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_stage,cts)
$(BUILD)/global_route.odb: $(BUILD)/global_route.sum
	$(call run_stage,global_route)
$(BUILD)/detail_route.odb: $(BUILD)/detail_route.sum
	$(call run_stage,detail_route)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.sum
	$(call run_stage,finish)
$(LAYOUT_REPORTS): $(BUILD)/report.sum
	$(call run_stage,report)

# Views for the chip, one corner a session
# The timing models come from the constraints without the driving cell, which would count into every arc.
$(LAYOUT_VIEWS)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@
$(LAYOUT_VIEWS)/$(LAYOUT_BLOCK)_%.lib: $(BUILD)/final.odb $(LAYOUT_VIEWS)/model.sdc $(LAYOUT_SCRIPTS)/views.tcl $(LAYOUT_COMMON)
	@echo "layout: views at the $* corner"
	@CORNER=$* MODEL_SDC=$(LAYOUT_VIEWS)/model.sdc $(LAYOUT_ENV) $(PNR) $(LAYOUT_SCRIPTS)/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || \
	    (tail -n 20 $(BUILD)/logs/views_$*.log; exit 1)
	@grep '^views:' $(BUILD)/logs/views_$*.log
$(LAYOUT_VIEWS)/$(LAYOUT_BLOCK).lef $(LAYOUT_VIEWS)/$(LAYOUT_BLOCK).v: $(LAYOUT_VIEWS)/$(LAYOUT_BLOCK)_slow.lib
$(LAYOUT_VIEWS)/$(LAYOUT_BLOCK).%.sdc: $(subst MODE,%,$(LAYOUT_VIEW_SDC))
	@mkdir -p $(@D)
	@cp $< $@

# Layout of the partition: the routed DEF with the layouts of its cells and SRAMs
# Each layout comes from where its LEF comes from, the platform first.
KIT_GDS_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(LAYOUT_SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(sram).lef) $(KIT_GDS_DIR)/sg13g2_sram/lef/$(sram).lef))
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
    $(foreach sram,$(LAYOUT_SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/gds/$(sram).gds) $(KIT_GDS_DIR)/sg13g2_sram/gds/$(sram).gds))

$(BUILD)/final.gds: $(BUILD)/final.def $(LAYOUT_DIR)/lib/merge_gds.py
	@echo "layout: GDS of $(LAYOUT_BLOCK)"
	@$(PYTHON_EXE) $(LAYOUT_DIR)/lib/merge_gds.py --def $< --map $(PLATFORM_DIR)/sg13g2.map \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $@ \
	    > $(BUILD)/logs/merge_gds.log 2>&1 || (tail -n 20 $(BUILD)/logs/merge_gds.log; exit 1)
	@grep '^merge' $(BUILD)/logs/merge_gds.log

# Placed picture, drawn by a session with a viewer because the router draws none
$(PLACED_PICTURE): $(BUILD)/detail_place.def $(LAYOUT_SCRIPTS)/picture.tcl
	@echo "layout: picture $@"
	@$(if $(DRAW),,echo "DRAW is not set: include the tools' make file first" && exit 1)
	@mkdir -p $(dir $@)
	@LAYOUT_DEF=$< PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(DRAW) $(LAYOUT_SCRIPTS)/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || \
	    (tail -n 20 $(BUILD)/logs/picture.log; exit 1)

# Routed picture
$(LAYOUT_ROUTED_PICTURE): $(BUILD)/final.def $(LAYOUT_SCRIPTS)/picture.tcl
	@echo "layout: picture $@"
	@$(if $(DRAW),,echo "DRAW is not set: include the tools' make file first" && exit 1)
	@mkdir -p $(dir $@)
	@LAYOUT_DEF=$< PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(DRAW) $(LAYOUT_SCRIPTS)/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1 || \
	    (tail -n 20 $(BUILD)/logs/picture_routed.log; exit 1)

# Floorplan and scan targets, after the self-test has shown the check failing on a bad input
floorplan-check-self-test:
	@scripts/check_floorplan.tcl --self-test

floorplan-check: floorplan-check-self-test $(BUILD)/scan_stitch.def $(BUILD)/synchronizers.txt
	@scripts/check_floorplan.tcl --settings $(LAYOUT_SCRIPTS)/setup.tcl --def $(BUILD)/scan_stitch.def \
	    --synchronizers $(BUILD)/synchronizers.txt
