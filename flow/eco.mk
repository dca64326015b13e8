# Release 1.1: the ECO on the 1.0 layouts

# A copy of the frozen tree with the ECO's patches applied
# The frozen files stay as they are, so that make rebuilds 1.0 exactly. A patch that does not apply to the letter
# stops the build.
ECO_DIR = build/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests
ECO_STALE_CASE = tests/cases/eco_stale.patch

.PHONY: eco-tree eco-tree-self-test eco-design

eco-tree: eco-tree-self-test $(ECO_TREE)/applied

$(ECO_DIR)/tree.sha256: STAMP_INPUTS = $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f))

$(ECO_TREE)/applied: $(ECO_DIR)/tree.sha256
	@test -n "$(ECO_PATCHES)" || (echo "eco: no patches in eco/"; exit 1)
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@cp -r $(ECO_COPIED) $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch > $(ECO_DIR)/patch.log 2>&1 \
			|| { cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply to the frozen tree"; exit 1; }; \
	done
	@touch $@

# The stale case changes a line that the frozen RTL does not hold, and must not apply
eco-tree-self-test:
	@mkdir -p $(ECO_DIR)/self_test
	@rm -rf $(ECO_DIR)/self_test/tree && mkdir -p $(ECO_DIR)/self_test/tree && cp -r rtl $(ECO_DIR)/self_test/tree/
	@if patch -d $(ECO_DIR)/self_test/tree -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
		< $(ECO_STALE_CASE) > $(ECO_DIR)/self_test/patch.log 2>&1; then \
		echo "eco self-test: FAIL, the stale patch applied"; exit 1; \
	else echo "eco self-test: passed, the stale patch did not apply"; fi

# The patched tree's design and bench files, as sign-off reads them
eco-design: eco-tree
	signoff run signoff/$(CORE_TOP)_eco.toml -j $(THREADS) --only lock,design --out $(SIGNOFF_DIR)/$(CORE_TOP)_eco.design
	signoff run signoff/$(CHIP_TOP)_eco.toml -j $(THREADS) --only lock,design --out $(SIGNOFF_DIR)/$(CHIP_TOP)_eco.design


ECO_BUILD = build/tcr_core_eco
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(CORE_TOP).v
ECO_CORE_RTL := $(addprefix $(ECO_TREE)/,$(CORE_RTL))

.PHONY: eco-synth

# Synthesis of the patched RTL with 1.0's script and constraints
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_TREE)/applied
$(ECO_SYNTH_DIR)/inputs.sha256: STAMP_INPUTS = $(ECO_CORE_RTL) $(FUNC_SDC) /opt/signoff/sdc.tcl tools/tools.mk tools/synth.tcl

$(ECO_SYNTH_NETLIST): CORE_RTL = $(ECO_CORE_RTL)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(synthesize)

# Registers whose next state differs between 1.0's and 1.1's synthesis, and the fan-in cones to copy
# Gate and net names differ between the two syntheses, but registers keep theirs. A cone stops where it meets
# a gate that 1.0's synthesis built the same way from the same registers and ports and that the routed layout
# still holds, so that logic which 1.0 already has is not built twice.
ECO_LAYOUT_DIR = $(ECO_BUILD)/eco
ECO_REGISTERS = $(ECO_LAYOUT_DIR)/registers.txt
ECO_EDITS = $(ECO_LAYOUT_DIR)/edits.txt
ECO_LIBERTY = $(SLOW_LIBERTY)

# The flag bit of both rings' capture registers, which the change reads and 1.0 must already hold
ECO_NEEDED_REGISTERS = u_frame.u_port.ring0_word[2] u_frame.u_port.ring1_word[2]

.PHONY: eco-diff eco-layout

eco-diff: $(ECO_EDITS)

$(ECO_LAYOUT_DIR)/diff.sha256: STAMP_INPUTS = $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(BUILD)/final.v tools/eco.mk tools/eco_diff.yaml \
	tools/eco_registers.py

$(ECO_LAYOUT_DIR)/diff.sha256: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(BUILD)/final.v

$(ECO_REGISTERS): $(ECO_LAYOUT_DIR)/diff.sha256
	$(compare_registers)

$(ECO_EDITS): $(ECO_REGISTERS) scripts/eco_cone.py
	@python3 scripts/eco_cone.py --netlist $(ECO_SYNTH_NETLIST) $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--registers $(ECO_REGISTERS) --released $(SYNTH_NETLIST) --layout $(BUILD)/final.v --out $@ \
		| tee $(ECO_LAYOUT_DIR)/cone.log

# The partition's ECO on 1.0's routed and filled database
ECO_LAYOUT_ENV = BUILD=$(ECO_BUILD) ECO_START=$(BUILD) ECO_EDITS=$(ECO_EDITS) THREADS=$(THREADS) \
	FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR)

ECO_VIEWS = $(ECO_BUILD)/views
ECO_LAYOUT_FILES = $(ECO_BUILD)/final.gds $(foreach corner,slow typ fast,$(ECO_VIEWS)/$(CORE_TOP)_$(corner).lib) \
	$(ECO_VIEWS)/$(CORE_TOP).func.sdc $(ECO_VIEWS)/$(CORE_TOP).shift.sdc $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/scan_order.txt \
	$(ECO_BUILD)/reports/slack_start.txt $(ECO_BUILD)/reports/slack_final.txt

eco-layout: $(ECO_LAYOUT_FILES)

$(ECO_BUILD)/final.sum: $(BUILD)/final.odb $(ECO_EDITS) flow/tcr_core/eco.tcl $(LAYOUT_COMMON) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(ECO_BUILD)/logs
	$(input_sum)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/final.sum
	@echo "eco: layout of $(CORE_TOP)"
	@status=0; \
	$(ECO_LAYOUT_ENV) $(PNR) flow/tcr_core/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || status=$$?; \
	grep -E '^(eco|check|stage|worst|tns|fill|antenna)' $(ECO_BUILD)/logs/eco.log || true; \
	if [ $$status -ne 0 ]; then tail -n 20 $(ECO_BUILD)/logs/eco.log; echo "eco: layout failed, see $(ECO_BUILD)/logs/eco.log"; fi; \
	exit $$status

# Slack of the start and of the ECO in the flow's constraints and in both modes
$(ECO_BUILD)/reports/slack_start.txt: $(BUILD)/final.odb $(ECO_REGISTERS) flow/tcr_core/eco_slack.tcl | $(ECO_BUILD)/final.odb
	@SLACK_LAYOUT=$(BUILD) SLACK_SPEF=$(LAYOUT_VIEWS)/$(CORE_TOP) SLACK_REPORT=$@ SLACK_REGISTERS=$(ECO_REGISTERS) $(ECO_LAYOUT_ENV) \
		$(PNR) flow/tcr_core/eco_slack.tcl > $(ECO_BUILD)/logs/slack_start.log 2>&1 || (tail -n 20 $(ECO_BUILD)/logs/slack_start.log; exit 1)
	@grep '^slack:' $(ECO_BUILD)/logs/slack_start.log
$(ECO_BUILD)/reports/slack_final.txt: $(ECO_BUILD)/final.odb $(ECO_REGISTERS) flow/tcr_core/eco_slack.tcl
	@SLACK_LAYOUT=$(ECO_BUILD) SLACK_SPEF=$(ECO_BUILD)/views/$(CORE_TOP) SLACK_REPORT=$@ SLACK_REGISTERS=$(ECO_REGISTERS) $(ECO_LAYOUT_ENV) \
		$(PNR) flow/tcr_core/eco_slack.tcl > $(ECO_BUILD)/logs/slack_final.log 2>&1 || (tail -n 20 $(ECO_BUILD)/logs/slack_final.log; exit 1)
	@grep '^slack:' $(ECO_BUILD)/logs/slack_final.log

# Views for the chip, one corner a session, from the same model constraints as 1.0's
$(ECO_VIEWS)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@
$(ECO_VIEWS)/$(CORE_TOP)_%.lib: $(ECO_BUILD)/final.odb $(ECO_VIEWS)/model.sdc $(LAYOUT_SCRIPTS)/views.tcl $(LAYOUT_COMMON)
	@echo "eco: views at the $* corner"
	@CORNER=$* MODEL_SDC=$(ECO_VIEWS)/model.sdc $(ECO_LAYOUT_ENV) $(PNR) $(LAYOUT_SCRIPTS)/views.tcl > $(ECO_BUILD)/logs/views_$*.log 2>&1 || \
	    (tail -n 20 $(ECO_BUILD)/logs/views_$*.log; exit 1)
	@grep '^views:' $(ECO_BUILD)/logs/views_$*.log
$(ECO_VIEWS)/$(CORE_TOP).lef $(ECO_VIEWS)/$(CORE_TOP).v: $(ECO_VIEWS)/$(CORE_TOP)_slow.lib
$(ECO_VIEWS)/$(CORE_TOP).%.sdc: constraints/$(CORE_TOP).%.sdc
	@mkdir -p $(@D)
	@cp $< $@

# The scan chains are 1.0's, since the ECO adds no flip-flop
$(ECO_BUILD)/scan_%.txt: $(BUILD)/scan_%.txt
	@cp $< $@

# Layout of the partition after the ECO
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(LAYOUT_DIR)/lib/merge_gds.py
	@echo "eco: GDS of $(CORE_TOP)"
	@$(PYTHON_EXE) $(LAYOUT_DIR)/lib/merge_gds.py --def $< --map $(PLATFORM_DIR)/sg13g2.map \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $@ \
	    > $(ECO_BUILD)/logs/merge_gds.log 2>&1 || (tail -n 20 $(ECO_BUILD)/logs/merge_gds.log; exit 1)
	@grep '^merge' $(ECO_BUILD)/logs/merge_gds.log

# Picture of the cells that the ECO added, drawn by a session with a viewer because the router draws none
ECO_PICTURE = doc/img/tcr_core_eco.png
ECO_PICTURE_REGISTER = u_frame.u_port.cmd_start$$_SDFFE_PP0P_

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_BUILD)/final.def flow/tcr_core/eco_picture.tcl
	@echo "eco: picture $@"
	@$(if $(DRAW),,echo "DRAW is not set: include the tools' make file first" && exit 1)
	@LAYOUT_DEF=$< ECO_CELLS=$(ECO_BUILD)/reports/eco_cells.txt ECO_REGISTER='$(ECO_PICTURE_REGISTER)' PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PICTURE=$@ QT_QPA_PLATFORM=offscreen $(DRAW) flow/tcr_core/eco_picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 || \
	    (tail -n 20 $(ECO_BUILD)/logs/picture.log; exit 1)
	@grep '^eco picture' $(ECO_BUILD)/logs/picture.log

include flow/eco_chip.mk
