# Chip ECO and the checks of release 1.1

ECO_CORE_BUILD ?= build/tcr_core_eco
ECO_CHIP_BUILD = build/tcr_chip_eco
ECO_START_DB = $(CHIP_BUILD)/final.odb
ECO_CORE_LEF = $(ECO_CORE_BUILD)/views/$(CORE_TOP).lef
ECO_CORE_GDS = $(ECO_CORE_BUILD)/final.gds
ECO_CHIP_ENV = BUILD=$(ECO_CHIP_BUILD) THREADS=$(THREADS) START_DB=$(ECO_START_DB) CORE_LEF=$(ECO_CORE_LEF) \
    PAD_LIST=$(PAD_LIST) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR)
ECO_CHIP_OUTPUTS = $(addprefix $(ECO_CHIP_BUILD)/,final.odb final.def final.v $(foreach corner,slow typ fast,final_$(corner).spef))

.PHONY: eco-chip eco-checks eco-views

eco-chip: $(ECO_CHIP_OUTPUTS) $(ECO_CHIP_BUILD)/final.gds $(ECO_CHIP_BUILD)/start.odb

$(ECO_CHIP_BUILD)/logs $(ECO_CHIP_BUILD)/reports:
	@mkdir -p $@

# Sum a step's inputs with files that only the 1.0 build or the partition's ECO make
# Those files are no prerequisites, so that make never rebuilds 1.0 or the partition from here.
define eco_sum
	@for file in $(1); do test -f $$file || (echo "eco chip: $$file is missing, the 1.0 build or make eco-layout writes it"; exit 1); done
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Database, netlist and parasitics
$(ECO_CHIP_BUILD)/final.sum: $(CHIP_SCRIPTS)/eco.tcl $(CHIP_COMMON) flow/lib/extract.tcl FORCE \
    | $(ECO_CHIP_BUILD)/logs $(ECO_CHIP_BUILD)/reports
	$(call eco_sum,$(ECO_START_DB) $(ECO_CORE_LEF))

$(ECO_CHIP_OUTPUTS) &: $(ECO_CHIP_BUILD)/final.sum
	@echo "eco chip: $(ECO_START_DB) with $(ECO_CORE_LEF)"
	@$(if $(PNR),,echo "PNR is not set: include the tools' make file first" && exit 1)
	@rm -f $(ECO_CHIP_OUTPUTS)
	@status=0; start=$$(date +%s); \
	$(ECO_CHIP_ENV) $(PNR) $(CHIP_SCRIPTS)/eco.tcl > $(ECO_CHIP_BUILD)/logs/eco.log 2>&1 || status=$$?; \
	grep -E '^(eco|check|stage|extraction)' $(ECO_CHIP_BUILD)/logs/eco.log || true; \
	echo "eco chip: took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(ECO_CHIP_BUILD)/logs/eco.log; echo "eco chip: failed, see $(ECO_CHIP_BUILD)/logs/eco.log"; fi; \
	exit $$status

# Start database of sign-off's frozen check, 1.0's final DEF with the abstract it was built with
# Sign-off reads an older database schema than the router writes, so the database is written by the open tool
# that sign-off runs.
ECO_START_DEF = $(CHIP_BUILD)/final.def
SIGNOFF_DB_WRITER = openroad -no_init -no_splash -exit

$(ECO_CHIP_BUILD)/start.sum: $(CHIP_SCRIPTS)/eco_start.tcl $(CHIP_SCRIPTS)/setup.tcl FORCE | $(ECO_CHIP_BUILD)/logs
	$(call eco_sum,$(ECO_START_DEF) $(CORE_LEF))

$(ECO_CHIP_BUILD)/start.odb: $(ECO_CHIP_BUILD)/start.sum
	@echo "eco chip: sign-off's start from $(ECO_START_DEF)"
	@START_DEF=$(ECO_START_DEF) START_OUT=$@ CORE_LEF=$(CORE_LEF) PAD_LIST=$(PAD_LIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(SIGNOFF_DB_WRITER) $(CHIP_SCRIPTS)/eco_start.tcl > $(ECO_CHIP_BUILD)/logs/eco_start.log 2>&1 || \
	    (tail -n 20 $(ECO_CHIP_BUILD)/logs/eco_start.log; rm -f $@; exit 1)
	@grep '^eco start' $(ECO_CHIP_BUILD)/logs/eco_start.log

# GDS, built as 1.0's with the partition's new GDS
$(ECO_CHIP_BUILD)/merge.sum: $(ECO_CHIP_BUILD)/final.def flow/lib/merge_gds.py FORCE
	$(call eco_sum,$(ECO_CORE_GDS) $(ECO_CORE_LEF))

$(ECO_CHIP_BUILD)/merged.gds: $(ECO_CHIP_BUILD)/merge.sum
	$(call chip_merge_gds,$(ECO_CHIP_BUILD),$(ECO_CORE_LEF),$(ECO_CORE_GDS))

$(ECO_CHIP_BUILD)/sealed.gds: $(ECO_CHIP_BUILD)/merged.gds
	$(call chip_seal_ring,$(ECO_CHIP_BUILD))

$(ECO_CHIP_BUILD)/final.gds: $(ECO_CHIP_BUILD)/sealed.gds $(CHIP_SCRIPTS)/fill_gds.py
	$(call chip_fill_gds,$(ECO_CHIP_BUILD))

# Checks of the ECO layout, each the 1.0 target on the ECO's files in folders of their own
# The scan chains are held to 1.0's chain and order lists, which the ECO keeps.
ECO_SIM_DIR = $(ECO_DIR)/sim
ECO_TIMING_DIR = $(ECO_DIR)/timing
ECO_PAD_TABLE = $(ECO_DIR)/pad_timing.rst
ECO_CORE_NETLIST = $(ECO_CORE_BUILD)/final.v
ECO_CORE_SPEF = $(ECO_CORE_BUILD)/views/$(CORE_TOP)_CORNER.spef
ECO_CHIP_SPEF = $(ECO_CHIP_BUILD)/final_CORNER.spef
ECO_SCAN_CHAINS = $(BUILD)/scan_chains.txt
ECO_SCAN_ORDER = $(BUILD)/scan_order.txt
ECO_RTL = $(sort $(wildcard $(ECO_TREE)/rtl/*.v))
ECO_CHIP_RTL = $(ECO_TREE)/rtl/$(CHIP_TOP).v $(wildcard $(ECO_TREE)/rtl/pad_*.v)
ECO_CHECKS = scan-shift four-state latency flat-timing pad-timing layout-metrics

# Latencies of 1.0, which the ECO must keep: loop update, and strobe from the decision register and the decision
ECO_LOOP_CYCLES = 13
ECO_STROBE_CYCLES = 4
ECO_DECISION_CYCLES = 5

ECO_SIM_VARS = SIM_DIR=$(ECO_SIM_DIR) RTL="$(ECO_RTL)" CHIP_RTL="$(ECO_CHIP_RTL)" CORE_NETLIST=$(ECO_CORE_NETLIST) \
    SCAN_CHAINS=$(ECO_SCAN_CHAINS) SCAN_ORDER=$(ECO_SCAN_ORDER) \
    FOUR_STATE_FILES="$(addprefix $(ECO_TREE)/,$(FOUR_STATE_FILES))" LATENCY_FILES="$(addprefix $(ECO_TREE)/,$(LATENCY_FILES))"
ECO_TIMING_VARS = TIMING_DIR=$(ECO_TIMING_DIR) PAD_TABLE=$(ECO_PAD_TABLE) \
    CHIP_NETLIST_FINAL=$(ECO_CHIP_BUILD)/final.v CORE_NETLIST_FINAL=$(ECO_CORE_NETLIST) \
    CHIP_SPEF=$(ECO_CHIP_SPEF) CORE_SPEF=$(ECO_CORE_SPEF) \
    CHIP_DB_FINAL=$(ECO_CHIP_BUILD)/final.odb CORE_DB_FINAL=$(ECO_CORE_BUILD)/final.odb

# Every file that a check reads from the ECO's partition, the ECO's chip or the 1.1 tree
ECO_CHECK_INPUTS = $(ECO_CORE_NETLIST) $(ECO_CORE_BUILD)/final.odb $(ECO_CORE_BUILD)/scan_chains.txt \
    $(ECO_CORE_BUILD)/scan_order.txt $(ECO_SCAN_CHAINS) $(ECO_SCAN_ORDER) $(ECO_CHIP_BUILD)/final.v $(ECO_CHIP_BUILD)/final.odb \
    $(foreach corner,$(sort $(FLAT_CORNERS) $(METRICS_CORNERS)),$(subst CORNER,$(corner),$(ECO_CORE_SPEF) $(ECO_CHIP_SPEF))) \
    $(ECO_CHIP_RTL) $(addprefix $(ECO_TREE)/,$(FOUR_STATE_FILES) $(LATENCY_FILES))

# Every check runs, and the target fails at the end if any of them failed
eco-checks: eco-tree $(ECO_CHIP_OUTPUTS)
	@missing=0; for file in $(ECO_CHECK_INPUTS); do \
		test -f $$file || { echo "eco checks: FAIL, no $$file"; missing=1; }; \
	done; \
	test -n "$(ECO_RTL)" || { echo "eco checks: FAIL, no RTL in $(ECO_TREE)/rtl"; missing=1; }; \
	exit $$missing
	@for list in scan_chains.txt scan_order.txt; do \
		if cmp -s $(BUILD)/$$list $(ECO_CORE_BUILD)/$$list; then echo "eco checks: $(ECO_CORE_BUILD)/$$list equals 1.0's"; \
		else echo "eco checks: FAIL, $(ECO_CORE_BUILD)/$$list differs from 1.0's $(BUILD)/$$list"; exit 1; fi; \
	done
	@rm -f $(ECO_SIM_DIR)/latency_rtl/run.log $(ECO_SIM_DIR)/latency_netlist/run.log
	@failed=""; \
	for target in $(ECO_CHECKS); do \
		echo "eco checks: make $$target"; \
		$(MAKE) --no-print-directory $$target THREADS=$(THREADS) $(ECO_SIM_VARS) $(ECO_TIMING_VARS) || failed="$$failed $$target"; \
	done; \
	echo "eco checks: latencies against 1.0's"; \
	awk $(ECO_LATENCY_FIGURES) $(ECO_SIM_DIR)/latency_rtl/run.log $(ECO_SIM_DIR)/latency_netlist/run.log \
		|| failed="$$failed latency-figures"; \
	if [ -n "$$failed" ]; then echo "eco checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco checks: PASS, every check passed on the ECO layout"

# Hold every user's figures in both latency logs to 1.0's
ECO_LATENCY_FIGURES = -v loop=$(ECO_LOOP_CYCLES) -v strobe=$(ECO_STROBE_CYCLES) -v decision=$(ECO_DECISION_CYCLES) -v users=8 ' \
	FNR == 1 { runs++ } ; \
	$$1 == "FIGURE" && $$2 ~ /_user[0-9]+$$/ { \
		name = $$2; sub(/_user[0-9]+$$/, "", name); \
		want = name == "loop_latency_cycles" ? loop : name == "strobe_latency_cycles" ? strobe : decision; \
		count[name]++; \
		if ($$3 != want) { print "  " FILENAME ": " $$2 " is " $$3 ", not " want; bad = 1 } \
	} ; \
	END { \
		split("loop_latency_cycles strobe_latency_cycles strobe_decision_latency_cycles", names, " "); \
		for (item = 1; item <= 3; item++) { \
			if (count[names[item]] != users * runs) { print "  " names[item] ": " count[names[item]] + 0 " figures, not " users * runs; bad = 1 } \
		} ; \
		if (runs != 2) { print "  " runs + 0 " latency logs, not 2"; bad = 1 } ; \
		if (!bad) { print "  loop " loop ", strobe " strobe " and " decision " cycles for every user in both runs" } ; \
		exit bad \
	}'

# Hand-off views of release 1.1, each as COPY=SOURCE=RUN, with the sign-off reports of both levels' ECOs
ECO_HANDOFF_DIR = build/handoff_1.1
ECO_CORE_VIEWS = $(ECO_CORE_BUILD)/views
ECO_CORE_REPORT = $(SIGNOFF_DIR)/$(CORE_TOP)_eco/report.json
ECO_CHIP_REPORT = $(SIGNOFF_DIR)/$(CHIP_TOP)_eco/report.json
ECO_CORE_LAYOUT = make:eco-layout
ECO_CHIP_LAYOUT = make:eco-chip
ECO_HANDOFF = \
	$(CHIP_TOP)/$(CHIP_TOP).gds=$(ECO_CHIP_BUILD)/final.gds=$(ECO_CHIP_LAYOUT) \
	$(CHIP_TOP)/$(CHIP_TOP).v=$(ECO_CHIP_BUILD)/final.v=$(ECO_CHIP_LAYOUT) \
	$(foreach corner,slow typ fast,$(CHIP_TOP)/$(CHIP_TOP)_$(corner).spef=$(ECO_CHIP_BUILD)/final_$(corner).spef=$(ECO_CHIP_LAYOUT)) \
	$(foreach mode,func shift,$(CHIP_TOP)/$(CHIP_TOP).$(mode).sdc=constraints/$(CHIP_TOP).$(mode).sdc=committed) \
	$(CHIP_TOP)/pads.csv=$(PAD_LIST)=committed \
	$(CHIP_TOP)/pad_timing.rst=$(ECO_PAD_TABLE)=make:eco-checks \
	$(CORE_TOP)/$(CORE_TOP).gds=$(ECO_CORE_GDS)=$(ECO_CORE_LAYOUT) \
	$(CORE_TOP)/$(CORE_TOP).v=$(ECO_CORE_VIEWS)/$(CORE_TOP).v=$(ECO_CORE_LAYOUT) \
	$(CORE_TOP)/$(CORE_TOP).lef=$(ECO_CORE_LEF)=$(ECO_CORE_LAYOUT) \
	$(foreach corner,slow typ fast,$(CORE_TOP)/$(CORE_TOP)_$(corner).lib=$(ECO_CORE_VIEWS)/$(CORE_TOP)_$(corner).lib=$(ECO_CORE_LAYOUT) \
		$(CORE_TOP)/$(CORE_TOP)_$(corner).spef=$(ECO_CORE_VIEWS)/$(CORE_TOP)_$(corner).spef=$(ECO_CORE_LAYOUT)) \
	$(foreach mode,func shift,$(CORE_TOP)/$(CORE_TOP).$(mode).sdc=$(ECO_CORE_VIEWS)/$(CORE_TOP).$(mode).sdc=$(ECO_CORE_LAYOUT))

eco-views: eco-chip
	@rm -rf $(ECO_HANDOFF_DIR)
	@mkdir -p $(ECO_HANDOFF_DIR)/$(CORE_TOP) $(ECO_HANDOFF_DIR)/$(CHIP_TOP)
	@printf '%s\n' $(foreach entry,$(ECO_HANDOFF),"$(entry)") | while IFS='=' read -r copy source run; do \
		cp "$$source" "$(ECO_HANDOFF_DIR)/$$copy" || exit 1; \
	done
	@python3 scripts/manifest.py --out $(ECO_HANDOFF_DIR) --report $(CORE_TOP)_eco=$(ECO_CORE_REPORT) \
		--report $(CHIP_TOP)_eco=$(ECO_CHIP_REPORT) $(foreach entry,$(ECO_HANDOFF),"$(entry)")
