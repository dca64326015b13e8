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
	@grep -E '^(worst|tns|gated|gate placement|timing|clock arrival|check)' $(LP_BUILD)/logs/mode_timing.log | tee $@

# Equivalence of the placed and of the final netlist with 2.0's RTL
lp-equiv: lp-synth
	@$(LP_MAKE) equiv
	@$(LP_MAKE) equiv EQUIV_DB=$(LP_BUILD)/final.odb EQUIV_DIR=$(LP_BUILD)/equiv_final

lp-chip: lp-layout
	@$(LP_MAKE) chip-netlist chip-layout chip-gds

# What CI runs on 2.0: the flow through global placement and scan stitching, the proof of that netlist,
# sign-off's early checks of both levels, and the floorplan and scan check
.PHONY: lp-check

lp-check: lp-synth
	@$(LP_MAKE) layout-global
	@$(LP_MAKE) equiv
	@$(LP_MAKE) chip-netlist
	signoff run signoff/$(CORE_TOP)_lp.toml -j $(THREADS) --early $(LP_BUILD)/scan_stitch.def --out $(SIGNOFF_DIR)/$(CORE_TOP)_lp.early
	signoff run signoff/$(CHIP_TOP)_lp.toml -j $(THREADS) --early $(LP_CHIP_BUILD)/synth/$(CHIP_TOP).v --out $(SIGNOFF_DIR)/$(CHIP_TOP)_lp.early
	@$(LP_MAKE) floorplan-check

# Checks of 2.0's layout, each the 1.0 target on 2.0's files in folders of their own
LP_SIM_DIR = $(LP_DIR)/sim
LP_TIMING_DIR = $(LP_DIR)/timing

# The pad timing table goes beside the run, since the documents hold 3.0's
LP_PAD_TABLE = $(LP_TIMING_DIR)/pad_timing.rst

LP_CORE_NETLIST = $(LP_BUILD)/final.v
LP_RTL = $(sort $(wildcard $(LP_TREE)/rtl/*.v))
LP_CHIP_RTL = $(LP_TREE)/rtl/$(CHIP_TOP).v $(wildcard $(LP_TREE)/rtl/pad_*.v)
LP_CHECKS = scan-shift four-state latency flat-timing pad-timing layout-metrics

LP_CHECK_VARS = SIM_DIR=$(LP_SIM_DIR) RTL="$(LP_RTL)" CHIP_RTL="$(LP_CHIP_RTL)" CORE_NETLIST=$(LP_CORE_NETLIST) \
    SCAN_CHAINS=$(LP_BUILD)/scan_chains.txt SCAN_ORDER=$(LP_BUILD)/scan_order.txt \
    FOUR_STATE_FILES="$(addprefix $(LP_TREE)/,$(FOUR_STATE_FILES))" LATENCY_FILES="$(addprefix $(LP_TREE)/,$(LATENCY_FILES))" \
    TIMING_DIR=$(LP_TIMING_DIR) PAD_TABLE=$(LP_PAD_TABLE) \
    CHIP_NETLIST_FINAL=$(LP_CHIP_BUILD)/final.v CORE_NETLIST_FINAL=$(LP_CORE_NETLIST) \
    CHIP_SPEF=$(LP_CHIP_BUILD)/final_CORNER.spef CORE_SPEF=$(LP_BUILD)/views/$(CORE_TOP)_CORNER.spef \
    CHIP_DB_FINAL=$(LP_CHIP_BUILD)/final.odb CORE_DB_FINAL=$(LP_BUILD)/final.odb

.PHONY: lp-checks lp-views lp-picture signoff-core-lp signoff-chip-lp

# Every check runs, and the target fails at the end if any of them failed
lp-checks: lp-tree
	@missing=0; for file in $(LP_CORE_NETLIST) $(LP_BUILD)/final.odb $(LP_BUILD)/scan_chains.txt $(LP_BUILD)/scan_order.txt \
		$(LP_CHIP_BUILD)/final.v $(LP_CHIP_BUILD)/final.odb; do \
		test -f $$file || { echo "lp checks: FAIL, no $$file"; missing=1; }; \
	done; \
	exit $$missing
	@rm -f $(LP_SIM_DIR)/latency_rtl/run.log $(LP_SIM_DIR)/latency_netlist/run.log
	@failed=""; \
	for target in $(LP_CHECKS); do \
		echo "lp checks: make $$target"; \
		$(LP_MAKE) $$target $(LP_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	echo "lp checks: latencies against the specification's"; \
	awk $(subst $(ECO_SIM_DIR),$(LP_SIM_DIR),$(ECO_LATENCY_FIGURES)) $(LP_SIM_DIR)/latency_rtl/run.log $(LP_SIM_DIR)/latency_netlist/run.log \
		|| failed="$$failed latency-figures"; \
	if [ -n "$$failed" ]; then echo "lp checks: FAIL:$$failed"; exit 1; fi; \
	echo "lp checks: PASS, every check passed on 2.0's layout"

# Sign-off of both levels; the partition first, since the chip takes its passing report
signoff-core-lp: lp-tree
	signoff run signoff/$(CORE_TOP)_lp.toml -j $(SIGNOFF_JOBS) $(LP_SIGNOFF_ARGS)

signoff-chip-lp: lp-tree
	signoff run signoff/$(CHIP_TOP)_lp.toml -j $(SIGNOFF_JOBS) $(LP_CHIP_SIGNOFF_ARGS)

# Picture of the partition with the clock gates marked
LP_PICTURE = doc/img/tcr_core_lp_gates.png

lp-picture: $(LP_PICTURE)

$(LP_PICTURE): $(LP_BUILD)/final.def flow/tcr_core/gates_picture.tcl
	@echo "layout: picture of the clock gates"
	@$(if $(DRAW),,echo "DRAW is not set: include the tools' make file first" && exit 1)
	@LAYOUT_DEF=$< PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(DRAW) flow/tcr_core/gates_picture.tcl \
		> $(LP_BUILD)/logs/gates_picture.log 2>&1 || (tail -n 20 $(LP_BUILD)/logs/gates_picture.log; exit 1)
	@grep '^picture' $(LP_BUILD)/logs/gates_picture.log

# Hand-off views of release 2.0, each as COPY=SOURCE=RUN, with both levels' sign-off reports
LP_HANDOFF_DIR = build/handoff_2.0
LP_CORE_VIEWS = $(LP_BUILD)/views
LP_CORE_LAYOUT = make:lp-layout
LP_CHIP_LAYOUT = make:lp-chip
LP_HANDOFF = \
	$(CHIP_TOP)/$(CHIP_TOP).gds=$(LP_CHIP_BUILD)/final.gds=$(LP_CHIP_LAYOUT) \
	$(CHIP_TOP)/$(CHIP_TOP).v=$(LP_CHIP_BUILD)/final.v=$(LP_CHIP_LAYOUT) \
	$(foreach corner,slow typ fast,$(CHIP_TOP)/$(CHIP_TOP)_$(corner).spef=$(LP_CHIP_BUILD)/final_$(corner).spef=$(LP_CHIP_LAYOUT)) \
	$(foreach mode,func shift,$(CHIP_TOP)/$(CHIP_TOP).$(mode).sdc=constraints/$(CHIP_TOP).$(mode).sdc=committed) \
	$(CHIP_TOP)/pads.csv=doc/pads.csv=committed \
	$(CHIP_TOP)/pad_timing.rst=$(LP_PAD_TABLE)=make:lp-checks \
	$(CORE_TOP)/$(CORE_TOP).gds=$(LP_BUILD)/final.gds=$(LP_CORE_LAYOUT) \
	$(CORE_TOP)/$(CORE_TOP).v=$(LP_CORE_VIEWS)/$(CORE_TOP).v=$(LP_CORE_LAYOUT) \
	$(CORE_TOP)/$(CORE_TOP).lef=$(LP_CORE_VIEWS)/$(CORE_TOP).lef=$(LP_CORE_LAYOUT) \
	$(CORE_TOP)/scan_chains.txt=$(LP_BUILD)/scan_chains.txt=$(LP_CORE_LAYOUT) \
	$(CORE_TOP)/scan_order.txt=$(LP_BUILD)/scan_order.txt=$(LP_CORE_LAYOUT) \
	$(foreach corner,slow typ fast,$(CORE_TOP)/$(CORE_TOP)_$(corner).lib=$(LP_CORE_VIEWS)/$(CORE_TOP)_$(corner).lib=$(LP_CORE_LAYOUT) \
		$(CORE_TOP)/$(CORE_TOP)_$(corner).spef=$(LP_CORE_VIEWS)/$(CORE_TOP)_$(corner).spef=$(LP_CORE_LAYOUT)) \
	$(foreach mode,func shift,$(CORE_TOP)/$(CORE_TOP).$(mode).sdc=$(LP_CORE_VIEWS)/$(CORE_TOP).$(mode).sdc=$(LP_CORE_LAYOUT))

lp-views:
	@rm -rf $(LP_HANDOFF_DIR)
	@mkdir -p $(LP_HANDOFF_DIR)/$(CORE_TOP) $(LP_HANDOFF_DIR)/$(CHIP_TOP)
	@printf '%s\n' $(foreach entry,$(LP_HANDOFF),"$(entry)") | while IFS='=' read -r copy source run; do \
		cp "$$source" "$(LP_HANDOFF_DIR)/$$copy" || exit 1; \
	done
	@python3 scripts/manifest.py --out $(LP_HANDOFF_DIR) --report $(CORE_TOP)_lp=$(SIGNOFF_DIR)/$(CORE_TOP)_lp/report.json \
		--report $(CHIP_TOP)_lp=$(SIGNOFF_DIR)/$(CHIP_TOP)_lp/report.json $(foreach entry,$(LP_HANDOFF),"$(entry)")

# The core reset's recovery path to one correlator register in 1.0's layout and in 2.0's
LP_RESET_FROM = u_core_reset.stage2*
LP_RESET_TO = u_acq.u_array.corr[20].u_corr.shadow[7]*

.PHONY: lp-reset-path

lp-reset-path: $(LP_DIR)/reset_path_1.0.txt $(LP_DIR)/reset_path_2.0.txt

$(LP_DIR)/reset_path_%.txt: flow/tcr_core/reset_path.tcl
	@layout=$(if $(filter 1.0,$*),$(BUILD),$(LP_BUILD)); \
	echo "layout: reset path of $$layout"; \
	BUILD=$$layout RESET_FROM='$(LP_RESET_FROM)' RESET_TO='$(LP_RESET_TO)' RESET_REPORT=$(LP_DIR)/reset_path_$*.rpt \
		$(PNR) flow/tcr_core/reset_path.tcl > $(LP_DIR)/reset_path_$*.log 2>&1 || (tail -n 20 $(LP_DIR)/reset_path_$*.log; exit 1); \
	grep '^reset path' $(LP_DIR)/reset_path_$*.log | tee $@
