# Simulation checks

.PHONY: scan-shift scan-shift-self-test four-state four-state-rtl four-state-netlist four-state-self-test \
	latency latency-self-test

SIM_DIR = build/sim
SIM_TIMEOUT = 1800
CORE_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/scan_stitch.v)
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_ORDER ?= $(BUILD)/scan_order.txt
FOUR_STATE_NETLIST ?= $(CORE_NETLIST)
FOUR_STATE_KNOWN_AFTER = 0
LATENCY_NETLIST ?= $(CORE_NETLIST)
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

# Fail at once on a missing netlist: $(call need_netlist,CHECK,FILE)
need_netlist = @test -f $(2) || (echo "$(1): FAIL, no netlist $(2)"; exit 1)

# Scan shift through every chain of the stitched netlist, with the order of each chain's flops
SCAN_CASE = tests/cases/scan_cleared_flop
SCAN_SWAPPED = tests/cases/scan_swapped_flops

scan-shift: scan-shift-self-test
	$(call need_netlist,scan-shift,$(CORE_NETLIST))
	@scripts/scan_prepare.tcl --netlist $(CORE_NETLIST) --chains $(SCAN_CHAINS) --out $(SIM_DIR)/scan
	$(call check_run,$(SIM_DIR)/scan,scan_shift_tb,$(NETLIST_MODELS) $(CORE_NETLIST) $(SIM_DIR)/scan/scan_probe.sv \
		tb/scan_shift_tb.sv,$$(cat $(SIM_DIR)/scan/args.txt))
	@$(VERDICT) --check scan --log $(SIM_DIR)/scan/run.log --status $(call run_status,$(SIM_DIR)/scan) \
		--chains $(SCAN_CHAINS) --positions $(SCAN_ORDER) --flops $(SIM_DIR)/scan/flops.txt --order $(SIM_DIR)/scan/order.txt \
		--write-order $(SIM_DIR)/scan/chain_order.txt

# Chains 1 and 2 of the bad case lose bits, and chains 0 and 3 must draw no fault.
scan-shift-self-test:
	@$(VERDICT) --check scan --log $(SIM_DIR)/scan_self_test/none.log --status 0 --expect-fail 'no log'
	@scripts/scan_prepare.tcl --netlist $(SCAN_CASE).v --chains $(SCAN_CASE).chains.txt --out $(SIM_DIR)/scan_self_test
	$(call check_run,$(SIM_DIR)/scan_self_test,scan_shift_tb,$(NETLIST_MODELS) $(SCAN_CASE).v \
		$(SIM_DIR)/scan_self_test/scan_probe.sv tb/scan_shift_tb.sv,$$(cat $(SIM_DIR)/scan_self_test/args.txt))
	@$(VERDICT) --check scan --log $(SIM_DIR)/scan_self_test/run.log --status $(call run_status,$(SIM_DIR)/scan_self_test) \
		--chains $(SCAN_CASE).chains.txt --positions $(SCAN_CASE).order.txt --flops $(SIM_DIR)/scan_self_test/flops.txt \
		--order $(SIM_DIR)/scan_self_test/order.txt --expect-fail '^(?!.*chain [03]: ).*chain 1: .*chain 2: '
	@$(VERDICT) --check scan --log $(SIM_DIR)/scan_self_test/run.log --status $(call run_status,$(SIM_DIR)/scan_self_test) \
		--chains $(SCAN_SWAPPED).chains.txt --positions $(SCAN_CASE).order.txt --flops $(SIM_DIR)/scan_self_test/flops.txt \
		--order $(SIM_DIR)/scan_self_test/order.txt --expect-fail 'chain 3: positions 0 and 3 are swapped'
	@$(VERDICT) --check scan --log $(SIM_DIR)/scan_self_test/run.log --status $(call run_status,$(SIM_DIR)/scan_self_test) \
		--chains $(SCAN_CASE).chains.txt --positions $(SCAN_SWAPPED).order.txt --flops $(SIM_DIR)/scan_self_test/flops.txt \
		--order $(SIM_DIR)/scan_self_test/order.txt --expect-fail 'chain 3: positions 1 and 2 are swapped'

# Four-state run from reset, on the RTL and then on the netlist
FOUR_STATE_FILES = tb/tcr_source.sv tb/four_state_tb.sv
FOUR_STATE_BAD = %/strobe_out.v %/spi_slave.v
FOUR_STATE_CASES = tests/cases/four_state_strobe_unreset.v tests/cases/four_state_miso_idle_high.v

four-state: four-state-self-test four-state-rtl four-state-netlist

four-state-rtl:
	$(call check_run,$(SIM_DIR)/four_state_rtl,four_state_tb,$(BENCH_MODELS) $(RTL) $(FOUR_STATE_FILES),\
		+known_after=$(FOUR_STATE_KNOWN_AFTER))
	@$(VERDICT) --check four_state --log $(SIM_DIR)/four_state_rtl/run.log \
		--status $(call run_status,$(SIM_DIR)/four_state_rtl)

four-state-netlist:
	$(call need_netlist,four-state,$(FOUR_STATE_NETLIST))
	$(call check_run,$(SIM_DIR)/four_state_netlist,four_state_tb,$(NETLIST_MODELS) $(FOUR_STATE_NETLIST) \
		$(FOUR_STATE_FILES),+known_after=$(FOUR_STATE_KNOWN_AFTER))
	@$(VERDICT) --check four_state --log $(SIM_DIR)/four_state_netlist/run.log \
		--status $(call run_status,$(SIM_DIR)/four_state_netlist)

four-state-self-test:
	@$(VERDICT) --check four_state --log $(SIM_DIR)/four_state_self_test/none.log --status 0 --expect-fail 'no log'
	$(call check_run,$(SIM_DIR)/four_state_self_test,four_state_tb,$(BENCH_MODELS) \
		$(filter-out $(FOUR_STATE_BAD),$(RTL)) $(FOUR_STATE_CASES) $(FOUR_STATE_FILES),\
		+known_after=$(FOUR_STATE_KNOWN_AFTER))
	@$(VERDICT) --check four_state --log $(SIM_DIR)/four_state_self_test/run.log \
		--status $(call run_status,$(SIM_DIR)/four_state_self_test) --expect-fail 'sync_strobe is unknown'
	@$(VERDICT) --check four_state --log $(SIM_DIR)/four_state_self_test/run.log \
		--status $(call run_status,$(SIM_DIR)/four_state_self_test) --expect-fail 'spi_miso is not low .* outside frames'

# Loop update and strobe latencies, on the RTL and on the netlist, with one verdict for both
LATENCY_FILES = tb/tcr_source.sv tb/latency_tb.sv

latency: latency-self-test
	$(call need_netlist,latency,$(LATENCY_NETLIST))
	$(call check_run,$(SIM_DIR)/latency_rtl,latency_tb,$(BENCH_MODELS) $(RTL) $(LATENCY_FILES))
	@scripts/scan_prepare.tcl --netlist $(LATENCY_NETLIST) --out $(SIM_DIR)/latency_netlist
	$(call check_run,$(SIM_DIR)/latency_netlist,latency_netlist_tb,$(NETLIST_MODELS) $(LATENCY_NETLIST) \
		$(SIM_DIR)/latency_netlist/scan_probe.sv $(LATENCY_FILES),+flop_list=$(SIM_DIR)/latency_netlist/flops.txt)
	@$(VERDICT) --check latency --log $(SIM_DIR)/latency_rtl/run.log --status $(call run_status,$(SIM_DIR)/latency_rtl) \
		--log $(SIM_DIR)/latency_netlist/run.log --status $(call run_status,$(SIM_DIR)/latency_netlist)

latency-self-test:
	@$(VERDICT) --check latency --log $(SIM_DIR)/latency_self_test/none.log --status 0 --expect-fail 'no log'
	@$(VERDICT) --check latency --log tests/cases/latency_loop_slow.log --status 0 \
		--expect-fail 'user 3: loop update takes 18'
	$(call check_run,$(SIM_DIR)/latency_self_test,latency_tb,$(BENCH_MODELS) \
		$(filter-out %/strobe_out.v,$(RTL)) tests/cases/latency_strobe_late.v $(LATENCY_FILES))
	@$(VERDICT) --check latency --log $(SIM_DIR)/latency_self_test/run.log \
		--status $(call run_status,$(SIM_DIR)/latency_self_test) --expect-fail 'from the decision register, not 4'
