# Release 3.0: the 140 MHz speed grade of release 2.0's design

# 2.0's tree with 3.0's patches applied after 2.0's, in a copy of its own
SPEED_DIR = build/speed
SPEED_TREE = $(SPEED_DIR)/tree
SPEED_PATCHES := $(sort $(wildcard speed/*.patch))
SPEED_CORE_RTL = $(addprefix $(SPEED_TREE)/,$(CORE_RTL))
SPEED_CHIP_RTL = $(addprefix $(SPEED_TREE)/,$(CHIP_RTL))

# Builds of both levels, and the partition's settings
# A later release of this design builds beside 3.0 with its own release, name, folder and patches on the command line.
SPEED_RELEASE = 3.0
SPEED_NAME = 140
SPEED_BUILD = build/$(CORE_TOP)_$(SPEED_NAME)
SPEED_CHIP_BUILD = build/$(CHIP_TOP)_$(SPEED_NAME)
SPEED_SETTINGS = flow/tcr_core/speed.tcl

# Constraints of 3.0, and the core period that the simulation recipes take
SPEED_PERIOD = 7.142
SPEED_FUNC_SDC = constraints/$(CORE_TOP)_140.func.sdc
SPEED_SHIFT_SDC = constraints/$(CORE_TOP)_140.shift.sdc

# Synthesis constraints: the functional ones less the two lines that bound rst_n, with 3.0's additions
SPEED_SYNTH_SDC = $(SPEED_BUILD)/synth.sdc
SPEED_SYNTH_ADDED = constraints/$(CORE_TOP)_140.synth.sdc

# The 1.0 targets, run on 3.0's folders and settings, with 2.0's clock gates
SPEED_VARS = THREADS=$(THREADS) BUILD=$(SPEED_BUILD) CORE_RTL="$(SPEED_CORE_RTL)" CORE_PERIOD=$(SPEED_PERIOD) \
    FUNC_SDC=$(SPEED_FUNC_SDC) SHIFT_SDC=$(SPEED_SHIFT_SDC) LAYOUT_VIEW_SDC=constraints/$(CORE_TOP)_140.MODE.sdc \
    SYNTH_SDC=$(SPEED_SYNTH_SDC) SYNTH_CLOCK_GATE=$(LP_GATE_CELL) SYNTH_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) \
    SYNTH_STAMP_EXTRA=flow/speed.mk LAYOUT_SETTINGS="$(SPEED_SETTINGS)" \
    EQUIV_JOB=tools/equiv_lp.yaml EQUIV_HINTS=$(SPEED_BUILD)/synth/hints \
    PLACED_PICTURE=doc/img/$(CORE_TOP)_$(SPEED_NAME)_placed.png LAYOUT_ROUTED_PICTURE=doc/img/$(CORE_TOP)_$(SPEED_NAME)_routed.png \
    CHIP_BUILD=$(SPEED_CHIP_BUILD) CHIP_DIR=$(SPEED_CHIP_BUILD)/synth CHIP_RTL="$(SPEED_CHIP_RTL)" \
    ROUTED_PICTURE=doc/img/$(CHIP_TOP)_$(SPEED_NAME)_routed.png \
    CORE_LEF=$(SPEED_BUILD)/views/$(CORE_TOP).lef CORE_GDS=$(SPEED_BUILD)/final.gds
SPEED_MAKE = $(MAKE) --no-print-directory $(SPEED_VARS)

.PHONY: speed-tree speed-synth speed-place speed-layout speed-timing speed-equiv speed-chip speed-check speed-inputs

speed-tree: lp-tree $(SPEED_TREE)/applied

$(SPEED_DIR)/tree.sha256: STAMP_INPUTS = $(LP_TREE)/applied $(SPEED_PATCHES) $(sort $(shell find $(LP_TREE) -type f -not -name applied 2> /dev/null))

$(SPEED_TREE)/applied: $(SPEED_DIR)/tree.sha256
	@rm -rf $(SPEED_TREE)
	@mkdir -p $(SPEED_DIR)
	@cp -r $(LP_TREE) $(SPEED_TREE)
	@rm -f $(SPEED_TREE)/applied
	@for patch in $(SPEED_PATCHES); do \
		echo "speed: applying $$patch"; \
		patch -d $(SPEED_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch > $(SPEED_DIR)/patch.log 2>&1 \
			|| { cat $(SPEED_DIR)/patch.log; echo "speed: $$patch does not apply to 2.0's tree"; rm -rf $(SPEED_TREE); exit 1; }; \
	done
	@echo "speed: $(SPEED_RELEASE)'s tree, 2.0's with $(words $(SPEED_PATCHES)) patches"
	@touch $@

# Stop at once when a constraint file of 3.0 is missing
speed-inputs:
	@missing=0; for file in $(SPEED_FUNC_SDC) $(SPEED_SHIFT_SDC) $(SPEED_SYNTH_ADDED); do \
		test -f $$file || { echo "speed: no $$file"; missing=1; }; \
	done; \
	exit $$missing

# Synthesis constraints: the functional file less the two lines that bound rst_n, and the additions
$(SPEED_SYNTH_SDC): $(SPEED_FUNC_SDC) $(SPEED_SYNTH_ADDED)
	@mkdir -p $(@D)
	@grep -v -F -e '$(LP_SYNTH_DROPPED)' $(SPEED_FUNC_SDC) > $@.new
	@test $$(grep -c -F -e '$(LP_SYNTH_DROPPED)' $(SPEED_FUNC_SDC)) -eq 2 \
		|| (echo "speed: $(SPEED_FUNC_SDC) does not hold exactly two lines with $(LP_SYNTH_DROPPED)"; rm -f $@.new; exit 1)
	@cat $(SPEED_SYNTH_ADDED) >> $@.new
	@mv $@.new $@

speed-synth: speed-tree speed-inputs $(SPEED_SYNTH_SDC)
	@$(SPEED_MAKE) synth

speed-place: speed-synth
	@$(SPEED_MAKE) layout-place

speed-layout: speed-synth
	@$(SPEED_MAKE) layout-final layout-gds layout-views
	@$(MAKE) --no-print-directory speed-timing

# Timing of the final layout in both modes at both corners, each in a session of its own
# The first is 2.0's report of both modes; the second follows 3.0's own steps (SRAM clocks and read paths,
# SRAM inputs, the reset's recovery paths).
speed-timing: speed-inputs $(SPEED_BUILD)/reports/mode_timing.txt $(SPEED_BUILD)/reports/speed_timing.txt

$(SPEED_BUILD)/reports/mode_timing.txt: $(SPEED_BUILD)/final.odb flow/tcr_core/mode_timing.tcl $(SPEED_SETTINGS) $(LAYOUT_COMMON) \
    $(SPEED_FUNC_SDC) $(SPEED_SHIFT_SDC)
	@echo "layout: timing of both modes"
	@BUILD=$(SPEED_BUILD) LAYOUT_SETTINGS="$(SPEED_SETTINGS)" FUNC_SDC=$(SPEED_FUNC_SDC) SHIFT_SDC=$(SPEED_SHIFT_SDC) \
		$(PNR) flow/tcr_core/mode_timing.tcl > $(SPEED_BUILD)/logs/mode_timing.log 2>&1 \
		|| (tail -n 20 $(SPEED_BUILD)/logs/mode_timing.log; exit 1)
	@grep -E '^(worst|tns|gated|gate placement|timing|clock arrival|check)' $(SPEED_BUILD)/logs/mode_timing.log | tee $@

$(SPEED_BUILD)/reports/speed_timing.txt: $(SPEED_BUILD)/final.odb flow/tcr_core/speed_timing.tcl $(SPEED_SETTINGS) $(LAYOUT_COMMON) \
    $(SPEED_FUNC_SDC) $(SPEED_SHIFT_SDC)
	@echo "layout: timing of 3.0's steps on $(SPEED_RELEASE)"
	@BUILD=$(SPEED_BUILD) THREADS=$(THREADS) LAYOUT_SETTINGS="$(SPEED_SETTINGS)" FUNC_SDC=$(SPEED_FUNC_SDC) SHIFT_SDC=$(SPEED_SHIFT_SDC) \
		PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR) flow/tcr_core/speed_timing.tcl > $(SPEED_BUILD)/logs/speed_timing.log 2>&1 \
		|| (tail -n 20 $(SPEED_BUILD)/logs/speed_timing.log; exit 1)
	@grep -E '^(sram|read|reset|check)' $(SPEED_BUILD)/logs/speed_timing.log | tee $@

# Equivalence of the placed and of the final netlist with 3.0's RTL
speed-equiv: speed-synth
	@$(SPEED_MAKE) equiv
	@$(SPEED_MAKE) equiv EQUIV_DB=$(SPEED_BUILD)/final.odb EQUIV_DIR=$(SPEED_BUILD)/equiv_final

# The chip around 3.0's partition, with seal ring and fill
speed-chip: speed-layout
	@$(SPEED_MAKE) chip-netlist chip-layout chip-gds

# What CI runs on 3.0: the flow through global placement and scan stitching, the proof of that netlist,
# sign-off's early checks of both levels, and the floorplan and scan check
speed-check: speed-synth
	@$(SPEED_MAKE) layout-global
	@$(SPEED_MAKE) equiv
	@$(SPEED_MAKE) chip-netlist
	signoff run signoff/$(CORE_TOP)_$(SPEED_NAME).toml -j $(THREADS) --early $(SPEED_BUILD)/scan_stitch.def --out $(SIGNOFF_DIR)/$(CORE_TOP)_$(SPEED_NAME).early
	signoff run signoff/$(CHIP_TOP)_$(SPEED_NAME).toml -j $(THREADS) --early $(SPEED_CHIP_BUILD)/synth/$(CHIP_TOP).v --out $(SIGNOFF_DIR)/$(CHIP_TOP)_$(SPEED_NAME).early
	@$(SPEED_MAKE) floorplan-check
