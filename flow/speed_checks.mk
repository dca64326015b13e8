# Checks, views and sign-off of release 3.0

# Checks of 3.0's layout, each the 1.0 target on 3.0's files in folders of their own
SPEED_SIM_DIR = $(SPEED_DIR)/sim
SPEED_TIMING_DIR = $(SPEED_DIR)/timing
SPEED_PAD_TABLE = doc/pad_timing.rst
SPEED_CORE_NETLIST = $(SPEED_BUILD)/final.v
SPEED_CORE_SPEF = $(SPEED_BUILD)/views/$(CORE_TOP)_CORNER.spef
SPEED_CHIP_SPEF = $(SPEED_CHIP_BUILD)/final_CORNER.spef
SPEED_RTL = $(sort $(wildcard $(SPEED_TREE)/rtl/*.v))
SPEED_FLAT_SDC = constraints/$(CHIP_TOP)_flat_140.MODE.sdc
SPEED_CHECKS = scan-shift four-state latency flat-timing speed-pad-timing layout-metrics

# Board and tester figures at the pads, 3.0's own where it has them
SPEED_BOARD = $(firstword $(wildcard scripts/pad_board_140.toml) scripts/pad_board.toml)

# Latencies of 3.0: loop update, and strobe from the decision register and from the decision
# These are the figures expected of the two-stage multiplier, and they stand until 3.0's RTL has been measured.
SPEED_LOOP_CYCLES = 15
SPEED_STROBE_CYCLES = 4
SPEED_DECISION_CYCLES = 5

SPEED_CHECK_VARS = SIM_DIR=$(SPEED_SIM_DIR) RTL="$(SPEED_RTL)" CHIP_RTL="$(SPEED_CHIP_RTL)" CORE_NETLIST=$(SPEED_CORE_NETLIST) \
    SCAN_CHAINS=$(SPEED_BUILD)/scan_chains.txt SCAN_ORDER=$(SPEED_BUILD)/scan_order.txt \
    FOUR_STATE_FILES="$(addprefix $(SPEED_TREE)/,$(FOUR_STATE_FILES))" LATENCY_FILES="$(addprefix $(SPEED_TREE)/,$(LATENCY_FILES))" \
    TIMING_DIR=$(SPEED_TIMING_DIR) PAD_TABLE=$(SPEED_PAD_TABLE) FLAT_SDC=$(SPEED_FLAT_SDC) FUNC_SDC=$(SPEED_FUNC_SDC) \
    CHIP_NETLIST_FINAL=$(SPEED_CHIP_BUILD)/final.v CORE_NETLIST_FINAL=$(SPEED_CORE_NETLIST) \
    CHIP_SPEF=$(SPEED_CHIP_SPEF) CORE_SPEF=$(SPEED_CORE_SPEF) \
    CHIP_DB_FINAL=$(SPEED_CHIP_BUILD)/final.odb CORE_DB_FINAL=$(SPEED_BUILD)/final.odb

# Every file that a check reads from 3.0's partition, its chip, its tree or its constraints
SPEED_CHECK_INPUTS = $(SPEED_CORE_NETLIST) $(SPEED_BUILD)/final.odb $(SPEED_BUILD)/scan_chains.txt $(SPEED_BUILD)/scan_order.txt \
    $(SPEED_CHIP_BUILD)/final.v $(SPEED_CHIP_BUILD)/final.odb \
    $(foreach corner,$(sort $(FLAT_CORNERS) $(METRICS_CORNERS)),$(subst CORNER,$(corner),$(SPEED_CORE_SPEF) $(SPEED_CHIP_SPEF))) \
    $(foreach mode,$(FLAT_MODES),$(subst MODE,$(mode),$(SPEED_FLAT_SDC))) $(SPEED_FUNC_SDC) $(SPEED_CHIP_RTL) \
    $(addprefix $(SPEED_TREE)/,$(sort $(FOUR_STATE_FILES) $(LATENCY_FILES)))

.PHONY: speed-checks speed-pad-timing speed-views speed-picture speed-reset-path signoff-core-140 signoff-chip-140

# Every check runs, and the target fails at the end if any of them failed
# The latency verdict is 1.1's, held to 3.0's figures.
speed-checks: ECO_LOOP_CYCLES = $(SPEED_LOOP_CYCLES)
speed-checks: ECO_STROBE_CYCLES = $(SPEED_STROBE_CYCLES)
speed-checks: ECO_DECISION_CYCLES = $(SPEED_DECISION_CYCLES)
speed-checks: speed-tree
	@rm -f $(SPEED_SIM_DIR)/latency_rtl/run.log $(SPEED_SIM_DIR)/latency_netlist/run.log
	@failed=""; \
	for file in $(SPEED_CHECK_INPUTS); do \
		test -f $$file || { echo "speed checks: no $$file"; failed=" inputs"; }; \
	done; \
	test -n "$(SPEED_RTL)" || { echo "speed checks: no RTL in $(SPEED_TREE)/rtl"; failed=" inputs"; }; \
	for target in $(SPEED_CHECKS); do \
		echo "speed checks: make $$target"; \
		$(SPEED_MAKE) $$target $(SPEED_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	echo "speed checks: latencies against 3.0's on $(SPEED_RELEASE)"; \
	awk $(ECO_LATENCY_FIGURES) $(SPEED_SIM_DIR)/latency_rtl/run.log $(SPEED_SIM_DIR)/latency_netlist/run.log \
		|| failed="$$failed latency-figures"; \
	if [ -n "$$failed" ]; then echo "speed checks: FAIL:$$failed"; exit 1; fi; \
	echo "speed checks: PASS, every check passed on $(SPEED_RELEASE)'s layout"

# Pad timing table from 3.0's flat run
# The 1.0 target reads 1.0's board file, so 3.0's table is written here.
speed-pad-timing:
	@echo "pad timing: board and tester figures of $(SPEED_BOARD)"
	@python3 scripts/pad_timing.py --run $(SPEED_TIMING_DIR)/flat --settings $(SPEED_BOARD) --pads $(PAD_LIST) \
		--corners "$(FLAT_CORNERS)" --out $(SPEED_PAD_TABLE)

# Sign-off of both levels; the partition first, since the chip takes its passing report
SPEED_SIGNOFF_ARGS = $(SIGNOFF_ARGS)
SPEED_CHIP_SIGNOFF_ARGS = $(SPEED_SIGNOFF_ARGS)

signoff-core-140: speed-tree
	signoff run signoff/$(CORE_TOP)_$(SPEED_NAME).toml -j $(SIGNOFF_JOBS) $(SPEED_SIGNOFF_ARGS)

signoff-chip-140: speed-tree
	signoff run signoff/$(CHIP_TOP)_$(SPEED_NAME).toml -j $(SIGNOFF_JOBS) $(SPEED_CHIP_SIGNOFF_ARGS)

# Hand-off views of release 3.0, each as COPY=SOURCE=RUN, with both levels' sign-off reports
# A release whose chip alone is new names its chip's configuration apart.
SPEED_CHIP_NAME = $(SPEED_NAME)
# The partition's constraints are taken as committed, as sign-off reads them. Its views folder must hold the same.
SPEED_HANDOFF_DIR = build/handoff_$(SPEED_RELEASE)
SPEED_CHIP_SDC = constraints/$(CHIP_TOP)_140.MODE.sdc
SPEED_CORE_VIEWS = $(SPEED_BUILD)/views
SPEED_CORE_LAYOUT = make:$(SPEED_TARGET)-layout
SPEED_CHIP_LAYOUT = make:$(SPEED_TARGET)-chip
SPEED_TARGET = speed
SPEED_HANDOFF = \
	$(CHIP_TOP)/$(CHIP_TOP).gds=$(SPEED_CHIP_BUILD)/final.gds=$(SPEED_CHIP_LAYOUT) \
	$(CHIP_TOP)/$(CHIP_TOP).v=$(SPEED_CHIP_BUILD)/final.v=$(SPEED_CHIP_LAYOUT) \
	$(foreach corner,slow typ fast,$(CHIP_TOP)/$(CHIP_TOP)_$(corner).spef=$(SPEED_CHIP_BUILD)/final_$(corner).spef=$(SPEED_CHIP_LAYOUT)) \
	$(foreach mode,func shift,$(CHIP_TOP)/$(CHIP_TOP).$(mode).sdc=$(subst MODE,$(mode),$(SPEED_CHIP_SDC))=committed) \
	$(CHIP_TOP)/pads.csv=$(PAD_LIST)=committed \
	$(CHIP_TOP)/pad_timing.rst=$(SPEED_PAD_TABLE)=make:speed-checks \
	$(CORE_TOP)/$(CORE_TOP).gds=$(SPEED_BUILD)/final.gds=$(SPEED_CORE_LAYOUT) \
	$(CORE_TOP)/$(CORE_TOP).v=$(SPEED_CORE_VIEWS)/$(CORE_TOP).v=$(SPEED_CORE_LAYOUT) \
	$(CORE_TOP)/$(CORE_TOP).lef=$(SPEED_CORE_VIEWS)/$(CORE_TOP).lef=$(SPEED_CORE_LAYOUT) \
	$(CORE_TOP)/scan_chains.txt=$(SPEED_BUILD)/scan_chains.txt=$(SPEED_CORE_LAYOUT) \
	$(CORE_TOP)/scan_order.txt=$(SPEED_BUILD)/scan_order.txt=$(SPEED_CORE_LAYOUT) \
	$(foreach corner,slow typ fast,$(CORE_TOP)/$(CORE_TOP)_$(corner).lib=$(SPEED_CORE_VIEWS)/$(CORE_TOP)_$(corner).lib=$(SPEED_CORE_LAYOUT) \
		$(CORE_TOP)/$(CORE_TOP)_$(corner).spef=$(SPEED_CORE_VIEWS)/$(CORE_TOP)_$(corner).spef=$(SPEED_CORE_LAYOUT)) \
	$(CORE_TOP)/$(CORE_TOP).func.sdc=$(SPEED_FUNC_SDC)=committed \
	$(CORE_TOP)/$(CORE_TOP).shift.sdc=$(SPEED_SHIFT_SDC)=committed

speed-views:
	@for pair in func=$(SPEED_FUNC_SDC) shift=$(SPEED_SHIFT_SDC); do \
		view=$(SPEED_CORE_VIEWS)/$(CORE_TOP).$${pair%%=*}.sdc; \
		if cmp -s $${pair#*=} $$view; then echo "speed views: $$view equals $${pair#*=}"; \
		else echo "speed views: FAIL, $$view is not $${pair#*=}"; exit 1; fi; \
	done
	@rm -rf $(SPEED_HANDOFF_DIR)
	@mkdir -p $(SPEED_HANDOFF_DIR)/$(CORE_TOP) $(SPEED_HANDOFF_DIR)/$(CHIP_TOP)
	@printf '%s\n' $(foreach entry,$(SPEED_HANDOFF),"$(entry)") | while IFS='=' read -r copy source run; do \
		cp "$$source" "$(SPEED_HANDOFF_DIR)/$$copy" || exit 1; \
	done
	@python3 scripts/manifest.py --out $(SPEED_HANDOFF_DIR) --report $(CORE_TOP)_$(SPEED_NAME)=$(SIGNOFF_DIR)/$(CORE_TOP)_$(SPEED_NAME)/report.json \
		--report $(CHIP_TOP)_$(SPEED_CHIP_NAME)=$(SIGNOFF_DIR)/$(CHIP_TOP)_$(SPEED_CHIP_NAME)/report.json $(foreach entry,$(SPEED_HANDOFF),"$(entry)")

# Picture of the partition with its clock gates marked, which 3.0 keeps from 2.0
SPEED_PICTURE = doc/img/$(CORE_TOP)_$(SPEED_NAME).png

speed-picture: $(SPEED_PICTURE)

$(SPEED_PICTURE): $(SPEED_BUILD)/final.def flow/tcr_core/gates_picture.tcl
	@echo "layout: picture of $(SPEED_RELEASE)'s partition"
	@$(if $(DRAW),,echo "DRAW is not set: include the tools' make file first" && exit 1)
	@mkdir -p $(SPEED_BUILD)/logs $(dir $@)
	@LAYOUT_DEF=$< PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(DRAW) flow/tcr_core/gates_picture.tcl \
		> $(SPEED_BUILD)/logs/gates_picture.log 2>&1 || (tail -n 20 $(SPEED_BUILD)/logs/gates_picture.log; exit 1)
	@grep '^picture' $(SPEED_BUILD)/logs/gates_picture.log

# The core reset's recovery paths in the final layouts of 1.0, 2.0 and 3.0, each with its own constraints
# Each gives 2.0's path to one correlator register, and the worst path from the synchronizer to any register.
SPEED_RESET_LAYOUTS = 1.0=$(BUILD)=constraints/$(CORE_TOP).func.sdc 2.0=$(LP_BUILD)=constraints/$(CORE_TOP).func.sdc \
    3.0=$(SPEED_BUILD)=$(SPEED_FUNC_SDC)

speed-reset-path:
	@mkdir -p $(SPEED_DIR)
	@failed=""; \
	for entry in $(SPEED_RESET_LAYOUTS); do \
		IFS='=' read -r release layout constraints <<< "$$entry"; \
		echo "layout: reset paths of $$release in $$layout"; \
		rm -f $(SPEED_DIR)/reset_path_$$release.txt; \
		if BUILD=$$layout FUNC_SDC=$$constraints RESET_FROM='$(LP_RESET_FROM)' RESET_TO='$(LP_RESET_TO)' \
			RESET_REPORT=$(SPEED_DIR)/reset_path_$$release.rpt RESET_WORST_REPORT=$(SPEED_DIR)/reset_worst_$$release.rpt \
			$(PNR) flow/tcr_core/reset_path.tcl > $(SPEED_DIR)/reset_path_$$release.log 2>&1; then \
			grep '^reset path' $(SPEED_DIR)/reset_path_$$release.log | tee $(SPEED_DIR)/reset_path_$$release.txt; \
		else \
			tail -n 20 $(SPEED_DIR)/reset_path_$$release.log; failed="$$failed $$release"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset path: FAIL on$$failed"; exit 1; fi
