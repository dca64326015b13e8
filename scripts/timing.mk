# Timing and layout checks

TIMING_DIR = build/timing
TIMING_TIMEOUT = 1800

# Routed netlists and extracted parasitics of both levels, CORNER standing for slow, typ or fast
CHIP_NETLIST_FINAL ?= build/tcr_chip/final.v
CORE_NETLIST_FINAL ?= build/tcr_core/final.v
CHIP_SPEF ?= build/tcr_chip/final_CORNER.spef
CORE_SPEF ?= build/tcr_core/views/tcr_core_CORNER.spef
FLAT_MODES = func shift
FLAT_CORNERS = slow fast

# The chip's constraints of each mode, with the partition's crossings that only a flat run sees
FLAT_SDC = constraints/$(CHIP_TOP)_flat.MODE.sdc

# Placed netlists for the development run, which has no clock tree and no parasitics
FLAT_DEV_CHIP ?= $(CHIP_NETLIST)
FLAT_DEV_CORE ?= $(BUILD)/detail_place.v

.PHONY: flat-timing flat-timing-dev flat-timing-self-test

# Record the commit that a run used, and whether its scripts or constraints differ from it
define record_commit
	@mkdir -p $(1)
	@{ git rev-parse --short=7 HEAD; git diff --quiet HEAD -- scripts constraints || echo "with local changes"; } \
		| paste -sd ' ' > $(1)/commit
	@echo "run in $(1), commit $$(cat $(1)/commit)"
endef

# Run every mode and corner in a session of its own: $(call flat_sessions,DIR,CHIP,CORE,CLOCKS,PARASITICS)
define flat_sessions
	@mkdir -p $(1)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		echo "flat timing: $$mode at $$corner"; \
		status=0; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(1)/$${mode}_$$corner FLAT_CLOCKS=$(4) FLAT_PARASITICS=$(5) \
		FLAT_SDC=$(subst MODE,$$mode,$(FLAT_SDC)) CHIP_NETLIST=$(2) CORE_NETLIST=$(3) \
		CHIP_SPEF=$(subst CORNER,$$corner,$(CHIP_SPEF)) CORE_SPEF=$(subst CORNER,$$corner,$(CORE_SPEF)) \
		THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		timeout $(TIMING_TIMEOUT) $(PNR) scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 || status=$$?; \
		echo $$status > $(1)/$${mode}_$$corner.status; \
		grep '^flat timing:' $(1)/$${mode}_$$corner.log | sed 's/^/  /' || true; \
		if [ $$status -ne 0 ]; then grep -E '^(\[ERROR|Error)' $(1)/$${mode}_$$corner.log | sed 's/^/  /' \
			|| tail -n 5 $(1)/$${mode}_$$corner.log | sed 's/^/  /'; fi; \
	done; done
endef

# Flat timing of the routed chip, pad to pad
flat-timing:
	@rm -rf $(TIMING_DIR)/flat
	$(call record_commit,$(TIMING_DIR)/flat)
	@sha256sum $(CHIP_NETLIST_FINAL) $(CORE_NETLIST_FINAL) $(foreach corner,$(FLAT_CORNERS),\
		$(subst CORNER,$(corner),$(CHIP_SPEF)) $(subst CORNER,$(corner),$(CORE_SPEF))) \
		> $(TIMING_DIR)/flat/inputs.sha256 2> /dev/null || true
	$(call flat_sessions,$(TIMING_DIR)/flat,$(CHIP_NETLIST_FINAL),$(CORE_NETLIST_FINAL),propagated,extracted)
	@python3 scripts/flat_summary.py --run $(TIMING_DIR)/flat --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
		--parasitics extracted --out $(TIMING_DIR)/flat_summary.txt

# Development run on the placed netlists, with ideal clocks and no parasitics
flat-timing-dev:
	@rm -rf $(TIMING_DIR)/dev/flat
	$(call record_commit,$(TIMING_DIR)/dev/flat)
	$(call flat_sessions,$(TIMING_DIR)/dev/flat,$(FLAT_DEV_CHIP),$(FLAT_DEV_CORE),ideal,none)
	@python3 scripts/flat_summary.py --run $(TIMING_DIR)/dev/flat --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
		--parasitics none --out $(TIMING_DIR)/dev/flat_summary.txt

# The self-test reads the placed netlists with a SPEF that annotates a single net, and must fail on it
flat-timing-self-test:
	@rm -rf $(TIMING_DIR)/self_test/flat && mkdir -p $(TIMING_DIR)/self_test/flat
	@echo "self-test: flat timing on tests/cases/flat_partial.spef"
	@status=0; \
	FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(TIMING_DIR)/self_test/flat/func_slow FLAT_CLOCKS=propagated \
	FLAT_PARASITICS=extracted FLAT_SDC=$(subst MODE,func,$(FLAT_SDC)) CHIP_NETLIST=$(FLAT_DEV_CHIP) \
	CORE_NETLIST=$(FLAT_DEV_CORE) CHIP_SPEF=tests/cases/flat_partial.spef CORE_SPEF=tests/cases/flat_partial.spef \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	timeout $(TIMING_TIMEOUT) $(PNR) scripts/flat_timing.tcl > $(TIMING_DIR)/self_test/flat/session.log 2>&1 || status=$$?; \
	grep -E '^(flat timing:|\[ERROR)' $(TIMING_DIR)/self_test/flat/session.log | sed 's/^/  /' || true; \
	if [ $$status -ne 0 ] && grep -q 'loaded drivers without parasitics' $(TIMING_DIR)/self_test/flat/session.log; then \
		echo "self-test: PASS, flat timing fails on a partial SPEF as it must"; \
	else \
		echo "self-test: FAIL, flat timing did not stop on the partial SPEF (exit $$status)"; exit 1; \
	fi

# Pad timing table from the flat run, written into the documents unless PAD_TABLE names another file
PAD_TABLE ?= doc/pad_timing.rst

.PHONY: pad-timing pad-timing-dev pad-timing-self-test

pad-timing:
	@python3 scripts/pad_timing.py --run $(TIMING_DIR)/flat --settings scripts/pad_board.toml --pads doc/pads.csv \
		--corners "$(FLAT_CORNERS)" --out $(PAD_TABLE)

pad-timing-dev:
	@python3 scripts/pad_timing.py --run $(TIMING_DIR)/dev/flat --settings scripts/pad_board.toml --pads doc/pads.csv \
		--corners "$(FLAT_CORNERS)" --out $(TIMING_DIR)/dev/pad_timing.rst --development

# The self-test's run puts spi_miso out 1.2 ns after the board reads it, and the table must fail on it
pad-timing-self-test:
	@echo "self-test: pad timing on tests/cases/pad_late_miso"
	@mkdir -p $(TIMING_DIR)/self_test
	@status=0; \
	python3 scripts/pad_timing.py --run tests/cases/pad_late_miso --settings tests/cases/pad_late_miso/board.toml \
		--pads tests/cases/pad_late_miso/pads.csv --corners "$(FLAT_CORNERS)" \
		--out $(TIMING_DIR)/self_test/pad_timing.rst > $(TIMING_DIR)/self_test/pad.log 2>&1 || status=$$?; \
	sed 's/^/  /' $(TIMING_DIR)/self_test/pad.log; \
	if [ $$status -ne 0 ] && grep -q 'spi_miso in func mode misses its figure' $(TIMING_DIR)/self_test/pad.log; then \
		echo "self-test: PASS, the pad table fails on a late spi_miso as it must"; \
	else \
		echo "self-test: FAIL, the pad table passed a late spi_miso (exit $$status)"; exit 1; \
	fi

# Layout metrics of the routed partition and of the flat chip
CORE_DB_FINAL ?= build/tcr_core/final.odb
CHIP_DB_FINAL ?= build/tcr_chip/final.odb
METRICS_CORNERS = slow fast
# The tree allowance of the core budgets, from Timing constraints, section Deriving the core budgets
TREE_ALLOWANCE = 2.0

.PHONY: layout-metrics layout-metrics-dev layout-metrics-self-test

# Run each level's session: $(call metrics_sessions,DIR,CORE_DB,CHIP_DB,PARASITICS)
define metrics_sessions
	@mkdir -p $(1)
	@for session in $(addprefix core_,$(METRICS_CORNERS)) $(if $(3),chip_area); do \
		level=$${session%_*}; corner=$${session#*_}; \
		database=$(2); if [ $$level = chip ]; then database=$(3); fi; \
		echo "layout metrics: $$level $$corner"; \
		status=0; \
		METRICS_LEVEL=$$level METRICS_CORNER=$$corner METRICS_OUT=$(1)/$$session METRICS_PARASITICS=$(4) \
		METRICS_DB=$$database METRICS_SDC=$(FUNC_SDC) METRICS_SPEF=$(subst CORNER,$$corner,$(CORE_SPEF)) \
		THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		timeout $(TIMING_TIMEOUT) $(PNR) scripts/layout_metrics.tcl > $(1)/$$session.log 2>&1 || status=$$?; \
		grep '^layout metrics:' $(1)/$$session.log | sed 's/^/  /' || true; \
		if [ $$status -ne 0 ]; then grep -E '^(\[ERROR|Error)' $(1)/$$session.log | sed 's/^/  /' \
			|| tail -n 5 $(1)/$$session.log | sed 's/^/  /'; fi; \
	done
endef

layout-metrics:
	@rm -rf $(TIMING_DIR)/metrics
	$(call record_commit,$(TIMING_DIR)/metrics)
	$(call metrics_sessions,$(TIMING_DIR)/metrics,$(CORE_DB_FINAL),$(CHIP_DB_FINAL),extracted)
	@python3 scripts/metrics_table.py --core $(TIMING_DIR)/metrics --chip $(TIMING_DIR)/metrics/chip_area \
		--flat $(TIMING_DIR)/flat --corners "$(METRICS_CORNERS)" --allowance $(TREE_ALLOWANCE) \
		--out $(TIMING_DIR)/metrics.txt

# Development run on the placed partition, whose clock nets have no tree yet
layout-metrics-dev:
	@rm -rf $(TIMING_DIR)/dev/metrics
	$(call record_commit,$(TIMING_DIR)/dev/metrics)
	$(call metrics_sessions,$(TIMING_DIR)/dev/metrics,$(BUILD)/detail_place.odb,,none)
	@python3 scripts/metrics_table.py --core $(TIMING_DIR)/dev/metrics --chip $(TIMING_DIR)/dev/metrics/chip_area \
		--flat $(TIMING_DIR)/dev/flat --corners "$(METRICS_CORNERS)" --allowance $(TREE_ALLOWANCE) \
		--out $(TIMING_DIR)/dev/metrics.txt --development

# The self-test's partition has a core_clk tree 2.4 ns deep on average, past the allowance
layout-metrics-self-test:
	@echo "self-test: layout metrics on tests/cases/metrics_deep_tree"
	@mkdir -p $(TIMING_DIR)/self_test
	@status=0; \
	python3 scripts/metrics_table.py --core tests/cases/metrics_deep_tree --chip tests/cases/metrics_deep_tree/chip \
		--flat tests/cases/metrics_deep_tree --corners slow --allowance $(TREE_ALLOWANCE) \
		--out $(TIMING_DIR)/self_test/metrics.txt > $(TIMING_DIR)/self_test/metrics.log 2>&1 || status=$$?; \
	sed 's/^/  /' $(TIMING_DIR)/self_test/metrics.log; \
	if [ $$status -ne 0 ] && grep -q 'core slow core_clk: mean latency 2.4' $(TIMING_DIR)/self_test/metrics.log; then \
		echo "self-test: PASS, the metrics fail on a tree past the allowance as it must"; \
	else \
		echo "self-test: FAIL, the metrics passed a tree past the allowance (exit $$status)"; exit 1; \
	fi
