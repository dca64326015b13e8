# Chip layout

CHIP_BUILD = build/tcr_chip
CHIP_SCRIPTS := flow/tcr_chip
CHIP_INPUT = $(CHIP_BUILD)/synth/$(CHIP_TOP).v
CORE_LEF ?= build/tcr_core/views/tcr_core.lef
CORE_GDS ?= build/tcr_core/final.gds
PAD_LIST = doc/pads.csv
ROUTED_PICTURE = doc/img/tcr_chip_routed.png
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# Settings of a later release, read after the chip's own (none for 1.0 to 3.1)
CHIP_SETTINGS =
CHIP_COMMON = $(CHIP_SCRIPTS)/setup.tcl $(CHIP_SCRIPTS)/pad_list.tcl flow/lib/stage.tcl $(CHIP_SETTINGS)
CHIP_ENV = BUILD=$(CHIP_BUILD) THREADS=$(THREADS) SYNTH_NETLIST=$(CHIP_INPUT) CORE_LEF=$(CORE_LEF) PAD_LIST=$(PAD_LIST) \
    PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CHIP_SETTINGS="$(CHIP_SETTINGS)"

# Cell views of the chip's GDS
# The SRAMs come inside the partition's GDS, which holds the layouts it was checked with.
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
CHIP_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $(PLATFORM_DIR)/lef/bondpad_70x70.lef

CHIP_STAGES = floorplan pads pdn antenna global_route detail_route fill final

.PHONY: chip-layout chip-gds chip-picture chip-pads-check chip-pads-self-test chip-merge-self-test

chip-layout: $(CHIP_BUILD)/final.odb
chip-gds: $(CHIP_BUILD)/final.gds
chip-picture: $(ROUTED_PICTURE)

$(CHIP_BUILD)/logs $(CHIP_BUILD)/reports:
	@mkdir -p $@

# Run one chip stage, show its progress lines and its time, and its last lines if it fails
define chip_stage
	@echo "chip: $(1)"
	@$(if $(PNR),,echo "PNR is not set: include the tools' make file first" && exit 1)
	@status=0; start=$$(date +%s); \
	$(CHIP_ENV) $(PNR) $(CHIP_SCRIPTS)/$(1).tcl > $(CHIP_BUILD)/logs/$(1).log 2>&1 || status=$$?; \
	grep -E '^(floorplan|pads|pdn|antenna|route|fill|final|check|stage)' $(CHIP_BUILD)/logs/$(1).log || true; \
	echo "chip: $(1) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(CHIP_BUILD)/logs/$(1).log; echo "chip: $(1) failed, see $(CHIP_BUILD)/logs/$(1).log"; fi; \
	exit $$status
endef

# Sum of a step's inputs and of the partition's files, which only the partition's own flow makes
# The partition's files are no prerequisites, so that make never rebuilds the partition from here.
define partition_sum
	@for file in $(1); do test -f $$file || (echo "chip: $$file is missing, the partition's flow makes it"; exit 1); done
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Input sums, so that a stage reruns when the content of its inputs changes
$(CHIP_BUILD)/floorplan.sum: $(CHIP_INPUT) $(CHIP_SCRIPTS)/floorplan.tcl $(CHIP_COMMON) FORCE | $(CHIP_BUILD)/logs $(CHIP_BUILD)/reports
	$(call partition_sum,$(CORE_LEF))
$(CHIP_BUILD)/pads.sum: $(CHIP_BUILD)/floorplan.odb $(PAD_LIST) $(CHIP_SCRIPTS)/pads.tcl $(CHIP_COMMON)
	$(input_sum)
$(CHIP_BUILD)/pdn.sum: $(CHIP_BUILD)/pads.odb $(CHIP_SCRIPTS)/pdn.tcl $(CHIP_COMMON)
	$(input_sum)
$(CHIP_BUILD)/antenna.sum: $(CHIP_BUILD)/pdn.odb $(CHIP_SCRIPTS)/antenna.tcl $(CHIP_COMMON)
	$(input_sum)
$(CHIP_BUILD)/global_route.sum: $(CHIP_BUILD)/antenna.odb $(CHIP_SCRIPTS)/global_route.tcl $(CHIP_COMMON)
	$(input_sum)
$(CHIP_BUILD)/detail_route.sum: $(CHIP_BUILD)/global_route.odb $(CHIP_SCRIPTS)/detail_route.tcl $(CHIP_COMMON)
	$(input_sum)
$(CHIP_BUILD)/fill.sum: $(CHIP_BUILD)/detail_route.odb $(CHIP_SCRIPTS)/fill.tcl $(CHIP_COMMON)
	$(input_sum)
$(CHIP_BUILD)/final.sum: $(CHIP_BUILD)/fill.odb $(CHIP_SCRIPTS)/final.tcl $(wildcard flow/lib/extract.tcl) $(CHIP_COMMON)
	$(input_sum)

# Stages
$(foreach stage,$(filter-out final,$(CHIP_STAGES)),$(eval $(CHIP_BUILD)/$(stage).odb: $(CHIP_BUILD)/$(stage).sum ; $$(call chip_stage,$(stage))))
$(CHIP_BUILD)/final.odb $(CHIP_BUILD)/final.def $(CHIP_BUILD)/final.v &: $(CHIP_BUILD)/final.sum
	$(call chip_stage,final)

# GDS: the cells' and the partition's views merged on the DEF, then the kit's seal ring, then fill
# The recipes take the chip's build folder, so that an ECO of the chip builds its GDS the same way.
$(CHIP_BUILD)/merge.sum: $(CHIP_BUILD)/final.def flow/lib/merge_gds.py FORCE
	$(call partition_sum,$(CORE_GDS) $(CORE_LEF))

$(CHIP_BUILD)/merged.gds: $(CHIP_BUILD)/merge.sum
	$(call chip_merge_gds,$(CHIP_BUILD),$(CORE_LEF),$(CORE_GDS))

$(CHIP_BUILD)/sealed.gds: $(CHIP_BUILD)/merged.gds
	$(call chip_seal_ring,$(CHIP_BUILD))

$(CHIP_BUILD)/final.gds: $(CHIP_BUILD)/sealed.gds $(CHIP_SCRIPTS)/fill_gds.py
	$(call chip_fill_gds,$(CHIP_BUILD))

# Merge the final DEF of BUILD with the cells' and the partition's GDS: $(call chip_merge_gds,BUILD,CORE_LEF,CORE_GDS)
define chip_merge_gds
	@echo "chip: merge GDS"
	@$(PYTHON_EXE) flow/lib/merge_gds.py --def $(1)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
	    $(addprefix --lef ,$(CHIP_CELL_LEFS) $(2)) $(addprefix --gds ,$(CELL_GDS) $(3)) --out $@ \
	    > $(1)/logs/merge_gds.log 2>&1 || (tail -n 20 $(1)/logs/merge_gds.log; exit 1)
	@grep '^merge' $(1)/logs/merge_gds.log
endef

# Add the kit's seal ring: $(call chip_seal_ring,BUILD)
# The seal ring script hands its width to the ring's Y size and its height to X, so the die's height goes in
# as the width.
define chip_seal_ring
	@echo "chip: seal ring"
	@size=$$($(PYTHON_EXE) -c 'import klayout.db as d, sys; l = d.Layout(); l.read(sys.argv[1]); b = l.top_cell().dbbox(); print(b.width(), b.height())' $<); \
	set -- $$size; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	    -rd width=$$2 -rd height=$$1 -rd input=$< -rd output=$@ > $(1)/logs/sealring.log 2>&1 \
	    || (tail -n 20 $(1)/logs/sealring.log; exit 1)
	@test -s $@ || (echo "chip: the seal ring script wrote no $@"; exit 1)
	@echo "chip: seal ring of the die's $$($(PYTHON_EXE) -c 'import klayout.db as d, sys; l = d.Layout(); l.read(sys.argv[1]); b = l.top_cell().dbbox(); print(b.width(), "x", b.height())' $<) um"
endef

# Fill every layer: $(call chip_fill_gds,BUILD)
define chip_fill_gds
	@echo "chip: fill"
	@$(PYTHON_EXE) $(CHIP_SCRIPTS)/fill_gds.py --gds $< --out $@ --report $(1)/reports/fill.txt --jobs $(THREADS) \
	    > $(1)/logs/fill_gds.log 2>&1 || (tail -n 20 $(1)/logs/fill_gds.log; exit 1)
	@grep '^fill' $(1)/logs/fill_gds.log
endef

# Routed picture, drawn by a session with a viewer because the router draws none
$(ROUTED_PICTURE): $(CHIP_BUILD)/final.def $(CHIP_SCRIPTS)/picture.tcl
	@echo "chip: picture $@"
	@$(if $(DRAW),,echo "DRAW is not set: include the tools' make file first" && exit 1)
	@mkdir -p $(dir $@)
	@$(CHIP_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(DRAW) $(CHIP_SCRIPTS)/picture.tcl > $(CHIP_BUILD)/logs/picture.log 2>&1 || \
	    (tail -n 20 $(CHIP_BUILD)/logs/picture.log; exit 1)

# Pad list check, after the self-test has shown it failing on a bond number out of order
chip-pads-self-test:
	@if tclsh $(CHIP_SCRIPTS)/pad_list.tcl tests/cases/pads_swapped_bond.csv; then \
	    echo "pad list self-test: FAIL, the swapped bond numbers passed"; exit 1; \
	else echo "pad list self-test: passed, the swapped bond numbers failed"; fi

chip-pads-check: chip-pads-self-test
	@tclsh $(CHIP_SCRIPTS)/pad_list.tcl $(PAD_LIST)

# GDS merge self-test: a DEF that places the bond pad, merged without the bond pad's GDS, must fail on that cell
chip-merge-self-test: | $(CHIP_BUILD)/logs
	@$(PYTHON_EXE) flow/lib/merge_gds.py --def tests/cases/merge_no_layout.def --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --out $(CHIP_BUILD)/merge_self_test.gds \
	    > $(CHIP_BUILD)/logs/merge_self_test.log 2>&1 || true
	@if grep -q 'cells have no layout: bondpad_70x70' $(CHIP_BUILD)/logs/merge_self_test.log; then \
	    echo "merge self-test: passed, the bond pad with no layout failed"; \
	else echo "merge self-test: FAIL, see $(CHIP_BUILD)/logs/merge_self_test.log"; exit 1; fi
