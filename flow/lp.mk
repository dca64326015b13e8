# Release 2.0: the low-power layout of release 1.1's design

# 1.1's patched tree with 2.0's own patches, if any, applied after 1.1's to a copy of its own
LP_DIR = build/lp
LP_TREE = $(LP_DIR)/tree
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_CORE_RTL = $(addprefix $(LP_TREE)/,$(CORE_RTL))

# Builds of both levels, and the partition's settings
LP_BUILD = build/tcr_core_lp
LP_CHIP_BUILD = build/tcr_chip_lp
LP_SETTINGS = flow/tcr_core/lp.tcl

# Inferred clock gates, the kit's scan clock gate, for groups of at least this many registers
# The smallest group follows from the clock tree (Bardolino-TCR power record, section Smallest gated group).
LP_GATE_CELL = sg13g2_slgcp_1
LP_GATE_MIN_BITS = 2

# Synthesis constraints: the functional ones with rst_n timed as an input (see constraints/tcr_core_lp.synth.sdc)
LP_SYNTH_SDC = $(LP_BUILD)/synth.sdc
LP_SYNTH_ADDED = constraints/tcr_core_lp.synth.sdc
LP_SYNTH_DROPPED = -from [get_ports rst_n]

# The 1.0 targets, run on 2.0's folders and settings
LP_VARS = THREADS=$(THREADS) BUILD=$(LP_BUILD) CORE_RTL="$(LP_CORE_RTL)" \
    SYNTH_SDC=$(LP_SYNTH_SDC) SYNTH_CLOCK_GATE=$(LP_GATE_CELL) SYNTH_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) \
    SYNTH_STAMP_EXTRA=flow/lp.mk LAYOUT_SETTINGS=$(LP_SETTINGS) \
    EQUIV_JOB=tools/equiv_lp.yaml EQUIV_HINTS=$(LP_BUILD)/synth/hints \
    PLACED_PICTURE=doc/img/tcr_core_lp_placed.png LAYOUT_ROUTED_PICTURE=doc/img/tcr_core_lp_routed.png \
    CHIP_BUILD=$(LP_CHIP_BUILD) CHIP_DIR=$(LP_CHIP_BUILD)/synth ROUTED_PICTURE=doc/img/tcr_chip_lp_routed.png \
    CORE_LEF=$(LP_BUILD)/views/$(CORE_TOP).lef CORE_GDS=$(LP_BUILD)/final.gds
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS)

.PHONY: lp-tree lp-synth lp-place lp-layout lp-timing lp-equiv lp-chip

lp-tree: eco-tree $(LP_TREE)/applied

$(LP_DIR)/tree.sha256: STAMP_INPUTS = $(ECO_TREE)/applied $(LP_PATCHES) $(sort $(shell find $(ECO_TREE) -type f -not -name applied 2> /dev/null))

$(LP_TREE)/applied: $(LP_DIR)/tree.sha256
	@rm -rf $(LP_TREE)
	@mkdir -p $(LP_DIR)
	@cp -r $(ECO_TREE) $(LP_TREE)
	@rm -f $(LP_TREE)/applied
	@for patch in $(LP_PATCHES); do \
		echo "lp: applying $$patch"; \
		patch -d $(LP_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch > $(LP_DIR)/patch.log 2>&1 \
			|| { cat $(LP_DIR)/patch.log; echo "lp: $$patch does not apply to 1.1's tree"; exit 1; }; \
	done
	@echo "lp: 1.1's tree with $(words $(LP_PATCHES)) patches of 2.0's own"
	@touch $@

# Synthesis constraints: the functional file less the two lines that bound rst_n, and the additions
$(LP_SYNTH_SDC): $(FUNC_SDC) $(LP_SYNTH_ADDED)
	@mkdir -p $(@D)
	@grep -v -F -e '$(LP_SYNTH_DROPPED)' $(FUNC_SDC) > $@.new
	@test $$(grep -c -F -e '$(LP_SYNTH_DROPPED)' $(FUNC_SDC)) -eq 2 \
		|| (echo "lp: $(FUNC_SDC) does not hold exactly two lines with $(LP_SYNTH_DROPPED)"; exit 1)
	@cat $(LP_SYNTH_ADDED) >> $@.new
	@mv $@.new $@

lp-synth: lp-tree $(LP_SYNTH_SDC)
	@$(LP_MAKE) synth

lp-place: lp-synth
	@$(LP_MAKE) layout-place

lp-layout: lp-synth
	@$(LP_MAKE) layout-final layout-gds layout-views
	@$(MAKE) --no-print-directory lp-timing

# Timing of the final layout in both modes at both corners, in a session of its own
lp-timing: $(LP_BUILD)/reports/mode_timing.txt

$(LP_BUILD)/reports/mode_timing.txt: $(LP_BUILD)/final.odb flow/tcr_core/mode_timing.tcl $(LP_SETTINGS) $(LAYOUT_COMMON)
	@echo "layout: timing of both modes"
	@BUILD=$(LP_BUILD) LAYOUT_SETTINGS=$(LP_SETTINGS) $(PNR) flow/tcr_core/mode_timing.tcl > $(LP_BUILD)/logs/mode_timing.log 2>&1 \
		|| (tail -n 20 $(LP_BUILD)/logs/mode_timing.log; exit 1)
	@grep -E '^(worst|tns|gated|timing|check)' $(LP_BUILD)/logs/mode_timing.log | tee $@

# Equivalence of the placed and of the final netlist with 2.0's RTL
lp-equiv: lp-synth
	@$(LP_MAKE) equiv
	@$(LP_MAKE) equiv EQUIV_DB=$(LP_BUILD)/final.odb EQUIV_DIR=$(LP_BUILD)/equiv_final

lp-chip: lp-layout
	@$(LP_MAKE) chip-netlist chip-layout chip-gds
