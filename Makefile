# Bardolino-TCR build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL = check

THREADS ?= 4

# Design
CORE_TOP = tcr_core
CHIP_TOP = tcr_chip
CORE_PERIOD = 8.695
RTL := $(sort $(wildcard rtl/*.v))
CHIP_RTL := rtl/tcr_chip.v $(wildcard rtl/pad_*.v)
CORE_RTL := $(filter-out $(CHIP_RTL),$(RTL))
FUNC_SDC = constraints/tcr_core.func.sdc
SHIFT_SDC = constraints/tcr_core.shift.sdc
SCAN_OUTPUTS = scan_out

# Kit and platform
# The layout and sign-off read the platform's LEFs, so the flow scripts' folder must be known.
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set: point it at the flow scripts' folder, whose platforms/ihp-sg13g2 holds the LEFs that the layout and sign-off read)
endif
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELLS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Build folder and netlist of the core partition, shared with the layout stages
BUILD = build/tcr_core
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(CORE_TOP).v
LAYOUT_RTL = $(CORE_RTL)

export THREADS BUILD SYNTH_NETLIST FUNC_SDC SHIFT_SDC PLATFORM_DIR

include tools/tools.mk
include flow/flow.mk
include flow/chip.mk
include scripts/sim.mk
include scripts/timing.mk
include tools/eco.mk
include flow/eco.mk
include flow/lp.mk
include flow/speed.mk
include flow/speed_checks.mk
include flow/snapshot.mk
include flow/vias.mk
include scripts/capture_proof.mk

.PHONY: synth chip-netlist bench place equiv early check check-function FORCE

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage reruns on content and not on dates.
# Each make writes its own draft, because both releases' steps look at 1.0's stamps at once.
%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "stamp: $@ changed"; fi

FORCE:

# Synthesis of the core partition
synth: $(SYNTH_NETLIST)

# A build that infers clock gates gives its own constraints and settings; 1.0's leave both out
SYNTH_SDC = $(FUNC_SDC)
SYNTH_CLOCK_GATE =
SYNTH_GATE_MIN_BITS = 0
SYNTH_STAMP_EXTRA =

$(SYNTH_DIR)/inputs.sha256: STAMP_INPUTS = $(CORE_RTL) $(SYNTH_SDC) /opt/signoff/sdc.tcl tools/tools.mk tools/synth.tcl $(SYNTH_STAMP_EXTRA)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(synthesize)

# The chip's netlist is its pad RTL mapped as written, with the core partition as a box
CHIP_DIR = build/tcr_chip/synth
CHIP_NETLIST = $(CHIP_DIR)/$(CHIP_TOP).v

chip-netlist: $(CHIP_NETLIST)

$(CHIP_DIR)/inputs.sha256: STAMP_INPUTS = $(CHIP_RTL) rtl/$(CORE_TOP).v tools/tools.mk tools/chip_netlist.tcl

$(CHIP_NETLIST): $(CHIP_DIR)/inputs.sha256
	$(write_chip_netlist)

# Chip-level bench on the RTL, each run of design.json, with the kit's models
BENCH_DIR = build/bench
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/verilog/$(cell).v) \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Runs go side by side, BENCH_JOBS at a time, and each must end within BENCH_TIMEOUT seconds
BENCH_JOBS = $(THREADS)
BENCH_TIMEOUT = 1800

bench: bench-self-test
	@mkdir -p $(BENCH_DIR)
	@rm -f $(BENCH_DIR)/run*.log $(BENCH_DIR)/run*.log.err $(BENCH_DIR)/run*.result
	@printf '%s\n' $(BENCH_MODELS) $(RTL) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@run_one() { \
		log=$(BENCH_DIR)/run$$1.log; start=$$(date +%s.%N); verdict=failed; \
		if timeout $(BENCH_TIMEOUT) $(call bench_simulate,$(BENCH_DIR),$$log,$$2) && \
			[ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=passed; fi; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
		echo "$$1 $$verdict $$seconds $$2" > $(BENCH_DIR)/run$$1.result; \
		echo "bench: run $$1 $$verdict in $$seconds s: $$2"; \
		if [ $$verdict = failed ]; then echo "bench: see $$log"; tail -n 5 $$log; fi; \
	}; \
	started=$$(date +%s.%N); count=0; \
	while read -r args; do \
		count=$$((count + 1)); \
		while [ $$(jobs -rp | wc -l) -ge $(BENCH_JOBS) ]; do wait -n || true; done; \
		echo "bench: run $$count started: $$args"; \
		run_one $$count "$$args" < /dev/null & \
	done < $(BENCH_DIR)/runs.txt; \
	wait; \
	passed=$$(cat $(BENCH_DIR)/run*.result 2> /dev/null | awk '$$2 == "passed"' | wc -l); \
	awk -v start=$$started -v end=$$(date +%s.%N) 'BEGIN { printf "bench: %.1f s in all, ", end - start }'; \
	awk '{ sum += $$3 } END { printf "%.1f s of runs\n", sum }' $(BENCH_DIR)/run*.result; \
	echo "$$passed passed, $$((count - passed)) failed"; \
	test $$count -gt 0 && test $$passed -eq $$count

# The bench must fail the chip when spi_miso is high while spi_cs_n is high
BENCH_SELF_TEST_DIR = build/bench_self_test
BENCH_MISO_CASE = tests/cases/miso_high_idle.v

.PHONY: bench-self-test

bench-self-test:
	@mkdir -p $(BENCH_SELF_TEST_DIR)
	@rm -f $(BENCH_SELF_TEST_DIR)/run.log
	@printf '%s\n' $(BENCH_MODELS) $(filter-out rtl/spi_slave.v,$(RTL)) $(BENCH_MISO_CASE) $(BENCH_FILES) \
		> $(BENCH_SELF_TEST_DIR)/files.f
	@echo "bench-self-test: +test=regs with $(BENCH_MISO_CASE) in place of rtl/spi_slave.v"
	@timeout $(BENCH_TIMEOUT) $(call bench_simulate,$(BENCH_SELF_TEST_DIR),$(BENCH_SELF_TEST_DIR)/run.log,+test=regs) || true
	@if grep -q "BENCH FAIL" $(BENCH_SELF_TEST_DIR)/run.log && \
		grep -q "ERROR .*spi_miso is high while spi_cs_n is high or rst_n is low" $(BENCH_SELF_TEST_DIR)/run.log; then \
		grep -m 1 "ERROR .*spi_miso" $(BENCH_SELF_TEST_DIR)/run.log; \
		echo "bench-self-test: passed, the bench failed the chip on spi_miso"; \
	else \
		tail -n 5 $(BENCH_SELF_TEST_DIR)/run.log 2> /dev/null; \
		echo "bench-self-test: FAIL, the bench did not fail the chip on spi_miso"; exit 1; \
	fi

# Layout of the core partition through detailed placement
place: layout-place

# Equivalence of the placed and stitched netlist with the RTL, in functional mode
PLACED_DB = $(BUILD)/scan_stitch.odb
EQUIV_DB = $(PLACED_DB)
EQUIV_DIR = $(BUILD)/equiv

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_DB) $(SYNTH_NETLIST)
$(EQUIV_DIR)/inputs.sha256: STAMP_INPUTS = $(EQUIV_DB) $(SYNTH_NETLIST) $(CORE_RTL) tools/tools.mk tools/equiv_netlist.tcl $(EQUIV_JOB)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	$(check_equivalence)

# Early sign-off: constraints of both levels, the core on its placed layout
PLACED_DEF = $(BUILD)/scan_stitch.def
SIGNOFF_DIR = build/signoff

early: $(PLACED_DEF) $(CHIP_NETLIST)
	signoff run signoff/$(CORE_TOP).toml -j $(THREADS) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/$(CORE_TOP).early
	signoff run signoff/$(CHIP_TOP).toml -j $(THREADS) --early $(CHIP_NETLIST) --out $(SIGNOFF_DIR)/$(CHIP_TOP).early

# Function checks of both levels
# Mutants and coverage, from RTL freeze on, run on the core partition, which holds every module but the pad
# wrappers. The chip's coverage is measured by make signoff.
CHECK_ONLY = lock,design,bench
CORE_CHECK_ONLY = $(CHECK_ONLY),mutants,coverage

check-function:
	signoff run signoff/$(CORE_TOP).toml -j $(THREADS) --only $(CORE_CHECK_ONLY) --out $(SIGNOFF_DIR)/$(CORE_TOP).function
	signoff run signoff/$(CHIP_TOP).toml -j $(THREADS) --only $(CHECK_ONLY) --out $(SIGNOFF_DIR)/$(CHIP_TOP).function

# The same checks on release 2.0's RTL, 1.1's tree with 2.0's own patch
check-function-lp: lp-tree
	signoff run signoff/$(CORE_TOP)_lp.toml -j $(THREADS) --only $(CORE_CHECK_ONLY) --out $(SIGNOFF_DIR)/$(CORE_TOP)_lp.function
	signoff run signoff/$(CHIP_TOP)_lp.toml -j $(THREADS) --only $(CHECK_ONLY) --out $(SIGNOFF_DIR)/$(CHIP_TOP)_lp.function

# The same checks on release 3.0's RTL, 2.0's tree with 3.0's patches
check-function-140: speed-tree
	signoff run signoff/$(CORE_TOP)_$(SPEED_NAME).toml -j $(THREADS) --only $(CORE_CHECK_ONLY) --out $(SIGNOFF_DIR)/$(CORE_TOP)_$(SPEED_NAME).function
	signoff run signoff/$(CHIP_TOP)_$(SPEED_NAME).toml -j $(THREADS) --only $(CHECK_ONLY) --out $(SIGNOFF_DIR)/$(CHIP_TOP)_$(SPEED_NAME).function

# Everything CI runs, on the newest release: the self-tests of the digest comparison and of the tiled DRC run,
# the function checks of 3.1, whose RTL and bench 3.2 keeps, the design check of 1.1's patched tree, the flow of
# 3.1's partition (3.2's) through global placement and scan stitching, and that netlist's checks
# make signoff holds the older releases to their recorded digests, so CI runs the flow on 3.1 alone.
.PHONY: check-function-lp check-function-140

check: digests-self-test kit-drc-self-test check-function-31 eco-design capture-proof snapshot-check

# Digests of the released databases against their record, and the comparison failing on a changed file
DIGESTS = runs/digests.tsv

.PHONY: digests-1.0 digests-1.1 digests-2.0 digests-3.0 digests-3.1 digests-3.2 digests-self-test

digests-1.0 digests-1.1 digests-2.0 digests-3.0 digests-3.1 digests-3.2: digests-%:
	python3 scripts/digests.py check --record $(DIGESTS) --release $*

digests-self-test:
	python3 scripts/digests.py self-test --folder build/digests_self_test

# Sign-off of release 3.2 at both levels, with the released databases of 1.0 to 3.1 rebuilt beside it
# The patched trees are made first. 3.2's partition, which is 3.1's, and 3.1's chip are then built and held to
# 3.1's digests, and 3.2's chip is built and held to its own. Both levels of 3.2 are signed off, with the project's
# own checks, the kit's decks over the whole chip and the hand-off views, while 1.0 to 3.0 are rebuilt one after
# another and held to their recorded digests (each release was signed off by its own release run,
# runs/release.rst). Every step runs; the target fails at the end if any of them failed.
VIAS_STEPS = snapshot-layout snapshot-chip digests-3.1 vias-chip digests-3.2 snapshot-timing snapshot-equiv \
    signoff-core-31 signoff-chip-32 vias-checks vias-drc vias-views
HELD_STEPS = layout-final layout-gds layout-views chip-layout chip-gds digests-1.0 eco-layout eco-chip digests-1.1 \
    lp-layout lp-chip digests-2.0
HELD_SPEED_STEPS = speed-layout speed-chip digests-3.0
SIGNOFF_LOGS = build/logs

# Thread counts of the layouts
# The digests of 1.0, 1.1 and 2.0 were recorded from layouts on 8 threads, so they keep that count whatever
# THREADS says. 3.0, 3.1 and 3.2 keep the 5 threads on which their signed-off layouts (runs S10, T3 and V1) were
# built. The older releases' 8 threads and 3.2's sign-off jobs hold the build machine's 15 cores between them;
# the kit's decks, the last long step, run once the older releases are done.
DIGEST_THREADS = 8
SPEED_THREADS ?= 5
SNAPSHOT_SIGNOFF_JOBS = $(if $(filter command line,$(origin SIGNOFF_JOBS)),$(SIGNOFF_JOBS),8)
VIAS_DRC_JOBS = 14

.PHONY: signoff signoff-core signoff-chip signoff-core-eco signoff-chip-eco views

# Sign-off's own jobs and options (--record to renew runs/signoff.csv after a change that moves the figures)
SIGNOFF_JOBS = $(THREADS)
SIGNOFF_ARGS =
ECO_SIGNOFF_ARGS = $(SIGNOFF_ARGS)
LP_SIGNOFF_ARGS = $(SIGNOFF_ARGS)
LP_CHIP_SIGNOFF_ARGS = $(LP_SIGNOFF_ARGS)

# 1.0's pad timing table goes beside its run, since the documents hold the newest release's
RELEASE_PAD_TABLE = build/timing/pad_timing.rst

# The partition is signed off first, since the chip's run takes its passing report on the same GDS
signoff-core: layout-final layout-gds layout-views
	signoff run signoff/$(CORE_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-chip: layout-views chip-layout chip-gds
	signoff run signoff/$(CHIP_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-core-eco: eco-tree eco-layout
	signoff run signoff/$(CORE_TOP)_eco.toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS)

signoff-chip-eco: eco-tree eco-chip
	signoff run signoff/$(CHIP_TOP)_eco.toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS)

# Makes that run side by side once the patched trees are made
# The ECO tree's self-test works in one fixed folder, so it runs once before them and is left out of each.
SIDE_MAKE = $(MAKE) --no-print-directory -o eco-tree-self-test

# Run steps in order and list the ones that failed: $(call release_steps,NAME,STEPS,ARGS)
define release_steps
failed=""; \
for target in $(2); do \
	echo "signoff $(1): make $$target"; \
	$(SIDE_MAKE) $$target $(3) || failed="$$failed $$target"; \
done; \
if [ -n "$$failed" ]; then echo "signoff $(1): failed:$$failed"; exit 1; fi; \
echo "signoff $(1): every step passed"
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	echo "signoff: patched trees of 1.1, 2.0, 3.0 and 3.1"; \
	if ! { $(MAKE) --no-print-directory eco-tree && $(SIDE_MAKE) lp-tree && $(SIDE_MAKE) speed-tree && \
		$(SIDE_MAKE) snapshot-tree; }; then echo "signoff: a patched tree failed"; exit 1; fi; \
	echo "signoff: 3.2 and 3.1, and 1.0 to 3.0 beside them, logs in $(SIGNOFF_LOGS)/signoff_3.2.log and _held.log"; \
	( $(call release_steps,3.2,$(VIAS_STEPS),THREADS=$(SPEED_THREADS) SIGNOFF_JOBS=$(SNAPSHOT_SIGNOFF_JOBS) \
		KIT_DRC_JOBS=$(VIAS_DRC_JOBS) SPEED_SIGNOFF_ARGS="$(SNAPSHOT_SIGNOFF_ARGS)" \
		VIAS_CHIP_SIGNOFF_ARGS="$(VIAS_CHIP_SIGNOFF_ARGS)") ) > $(SIGNOFF_LOGS)/signoff_3.2.log 2>&1 & current=$$!; \
	( $(call release_steps,1.0 to 2.0,$(HELD_STEPS),THREADS=$(DIGEST_THREADS)); \
		$(call release_steps,3.0,$(HELD_SPEED_STEPS),THREADS=$(SPEED_THREADS)) ) > $(SIGNOFF_LOGS)/signoff_held.log 2>&1 & held=$$!; \
	status=0; wait $$current || status=1; wait $$held || status=1; \
	grep -h -E '^(signoff |SIGNOFF |digests: [0-9]|kit drc: (PASS|FAIL))' $(SIGNOFF_LOGS)/signoff_3.2.log \
		$(SIGNOFF_LOGS)/signoff_held.log || true; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed, see the logs"; exit 1; fi; \
	echo "signoff: 3.2 signed off at both levels with every script, and 1.0 to 3.1 equal to their digests"

# Sign-off options of 3.2's partition, which is 3.1's (its chip's are VIAS_CHIP_SIGNOFF_ARGS)
SNAPSHOT_SIGNOFF_ARGS = $(SIGNOFF_ARGS)

# Hand-off views of both levels, each as COPY=SOURCE=RUN
HANDOFF_DIR = build/handoff
CORE_LAYOUT = make:layout-views
CHIP_LAYOUT = make:chip-gds
HANDOFF = \
	$(CHIP_TOP)/$(CHIP_TOP).gds=build/$(CHIP_TOP)/final.gds=$(CHIP_LAYOUT) \
	$(CHIP_TOP)/$(CHIP_TOP).v=build/$(CHIP_TOP)/final.v=$(CHIP_LAYOUT) \
	$(foreach corner,slow typ fast,$(CHIP_TOP)/$(CHIP_TOP)_$(corner).spef=build/$(CHIP_TOP)/final_$(corner).spef=$(CHIP_LAYOUT)) \
	$(foreach mode,func shift,$(CHIP_TOP)/$(CHIP_TOP).$(mode).sdc=constraints/$(CHIP_TOP).$(mode).sdc=committed) \
	$(CHIP_TOP)/pads.csv=doc/pads.csv=committed \
	$(CHIP_TOP)/pad_timing.rst=$(PAD_TABLE)=make:pad-timing \
	$(CORE_TOP)/$(CORE_TOP).gds=$(BUILD)/final.gds=make:layout-gds \
	$(CORE_TOP)/$(CORE_TOP).v=$(LAYOUT_VIEWS)/$(CORE_TOP).v=$(CORE_LAYOUT) \
	$(CORE_TOP)/$(CORE_TOP).lef=$(LAYOUT_VIEWS)/$(CORE_TOP).lef=$(CORE_LAYOUT) \
	$(foreach corner,slow typ fast,$(CORE_TOP)/$(CORE_TOP)_$(corner).lib=$(LAYOUT_VIEWS)/$(CORE_TOP)_$(corner).lib=$(CORE_LAYOUT) \
		$(CORE_TOP)/$(CORE_TOP)_$(corner).spef=$(LAYOUT_VIEWS)/$(CORE_TOP)_$(corner).spef=$(CORE_LAYOUT)) \
	$(foreach mode,func shift,$(CORE_TOP)/$(CORE_TOP).$(mode).sdc=$(LAYOUT_VIEWS)/$(CORE_TOP).$(mode).sdc=$(CORE_LAYOUT))

views: layout-gds layout-views chip-layout chip-gds
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/$(CORE_TOP) $(HANDOFF_DIR)/$(CHIP_TOP)
	@printf '%s\n' $(foreach entry,$(HANDOFF),"$(entry)") | while IFS='=' read -r copy source run; do \
		cp "$$source" "$(HANDOFF_DIR)/$$copy" || exit 1; \
	done
	@python3 scripts/manifest.py --out $(HANDOFF_DIR) --report $(CORE_TOP)=$(SIGNOFF_DIR)/$(CORE_TOP)/report.json \
		--report $(CHIP_TOP)=$(SIGNOFF_DIR)/$(CHIP_TOP)/report.json $(foreach entry,$(HANDOFF),"$(entry)")
