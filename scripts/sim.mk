# Simulation checks

.PHONY: scan-shift scan-shift-self-test four-state four-state-rtl four-state-netlist four-state-self-test \
	latency latency-self-test

SIM_DIR = build/sim
SIM_TIMEOUT = 1800
CORE_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/scan_stitch.v)
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
FOUR_STATE_NETLIST ?= $(CORE_NETLIST)
FOUR_STATE_KNOWN_AFTER = 0
NETLIST_MODELS = $(BENCH_MODELS) $(CHIP_RTL)
VERDICT = scripts/sim_verdict.tcl

# One run of a check in DIR: $(call check_run,DIR,TOP,FILES,PLUSARGS)
# The simulator's exit status goes to DIR/status for the verdict, and a time-out ends it with 124.
define check_run
@rm -rf $(1)/run.log $(1)/run.log.err $(1)/status
@mkdir -p $(1)
@printf '%s\n' $(3) > $(1)/files.f
@echo "simulation: $(2) in $(1)"
@status=0; timeout $(SIM_TIMEOUT) $(call check_simulate,$(1),$(2),$(4)) | tee $(1)/run.log || status=$$?; \
	echo $$status > $(1)/status
endef

run_status = $$(cat $(1)/status)

# Scan shift through every chain of the stitched netlist
SCAN_CASE = tests/cases/scan_cleared_flop

scan-shift: scan-shift-self-test
	@scripts/scan_prepare.tcl --netlist $(CORE_NETLIST) --chains $(SCAN_CHAINS) --out $(SIM_DIR)/scan
	$(call check_run,$(SIM_DIR)/scan,scan_shift_tb,$(NETLIST_MODELS) $(CORE_NETLIST) $(SIM_DIR)/scan/scan_probe.sv \
		tb/scan_shift_tb.sv,$$(cat $(SIM_DIR)/scan/args.txt))
	@$(VERDICT) --check scan --log $(SIM_DIR)/scan/run.log --status $(call run_status,$(SIM_DIR)/scan) \
		--chains $(SCAN_CHAINS)

scan-shift-self-test:
	@$(VERDICT) --check scan --log $(SIM_DIR)/scan_self_test/none.log --status 0 --expect-fail 'no log'
	@scripts/scan_prepare.tcl --netlist $(SCAN_CASE).v --chains $(SCAN_CASE).chains.txt --out $(SIM_DIR)/scan_self_test
	$(call check_run,$(SIM_DIR)/scan_self_test,scan_shift_tb,$(NETLIST_MODELS) $(SCAN_CASE).v \
		$(SIM_DIR)/scan_self_test/scan_probe.sv tb/scan_shift_tb.sv,$$(cat $(SIM_DIR)/scan_self_test/args.txt))
	@$(VERDICT) --check scan --log $(SIM_DIR)/scan_self_test/run.log --status $(call run_status,$(SIM_DIR)/scan_self_test) \
		--chains $(SCAN_CASE).chains.txt --expect-fail 'chain 1: .*chain 2: '

# Four-state run from reset, on the RTL and then on the netlist
FOUR_STATE_FILES = tb/tcr_source.sv tb/four_state_tb.sv

four-state: four-state-self-test four-state-rtl four-state-netlist

four-state-rtl:
	$(call check_run,$(SIM_DIR)/four_state_rtl,four_state_tb,$(BENCH_MODELS) $(RTL) $(FOUR_STATE_FILES),\
		+known_after=$(FOUR_STATE_KNOWN_AFTER))
	@$(VERDICT) --check four_state --log $(SIM_DIR)/four_state_rtl/run.log \
		--status $(call run_status,$(SIM_DIR)/four_state_rtl)

four-state-netlist:
	@test -f $(FOUR_STATE_NETLIST) || (echo "four-state: FAIL, no netlist $(FOUR_STATE_NETLIST)"; exit 1)
	$(call check_run,$(SIM_DIR)/four_state_netlist,four_state_tb,$(NETLIST_MODELS) $(FOUR_STATE_NETLIST) \
		$(FOUR_STATE_FILES),+known_after=$(FOUR_STATE_KNOWN_AFTER))
	@$(VERDICT) --check four_state --log $(SIM_DIR)/four_state_netlist/run.log \
		--status $(call run_status,$(SIM_DIR)/four_state_netlist)

four-state-self-test:
	@$(VERDICT) --check four_state --log $(SIM_DIR)/four_state_self_test/none.log --status 0 --expect-fail 'no log'
	$(call check_run,$(SIM_DIR)/four_state_self_test,four_state_tb,$(BENCH_MODELS) \
		$(filter-out rtl/strobe_out.v,$(RTL)) tests/cases/four_state_strobe_unreset.v $(FOUR_STATE_FILES),\
		+known_after=$(FOUR_STATE_KNOWN_AFTER))
	@$(VERDICT) --check four_state --log $(SIM_DIR)/four_state_self_test/run.log \
		--status $(call run_status,$(SIM_DIR)/four_state_self_test) --expect-fail 'sync_strobe is unknown'

# Loop update and strobe latencies on the RTL
LATENCY_FILES = tb/tcr_source.sv tb/latency_tb.sv

latency: latency-self-test
	$(call check_run,$(SIM_DIR)/latency,latency_tb,$(BENCH_MODELS) $(RTL) $(LATENCY_FILES))
	@$(VERDICT) --check latency --log $(SIM_DIR)/latency/run.log --status $(call run_status,$(SIM_DIR)/latency)

latency-self-test:
	@$(VERDICT) --check latency --log $(SIM_DIR)/latency_self_test/none.log --status 0 --expect-fail 'no log'
	@$(VERDICT) --check latency --log tests/cases/latency_loop_slow.log --status 0 \
		--expect-fail 'user 3: loop update takes 18'
	$(call check_run,$(SIM_DIR)/latency_self_test,latency_tb,$(BENCH_MODELS) \
		$(filter-out rtl/strobe_out.v,$(RTL)) tests/cases/latency_strobe_late.v $(LATENCY_FILES))
	@$(VERDICT) --check latency --log $(SIM_DIR)/latency_self_test/run.log \
		--status $(call run_status,$(SIM_DIR)/latency_self_test) --expect-fail 'from the decision register, not 4'
