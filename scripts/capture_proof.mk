# Command port capture proof

.PHONY: capture-proof capture-proof-run capture-proof-self-test

CAPTURE_DIR = build/capture_proof
CAPTURE_RTL = $(SPEED_TREE)/rtl/cmd_port.v
CAPTURE_OUT = $(CAPTURE_DIR)/proof
CAPTURE_WRAPPER = scripts/capture_proof.sv
CAPTURE_BAD = tests/cases/cmd_port_capture_late.v
CAPTURE_TOOLS = sby yosys yosys-smtbmc yices-smt2
CAPTURE_TIMEOUT = 600

# Solver steps are half core periods, so 24 steps span three cmd_clk periods.
# Induction closes at 3, and the deeper base case reaches a byte accepted from reset (step 15).
CAPTURE_DEPTH = 24

# The self-test runs the proof again with other inputs, in a make of its own
CAPTURE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

capture-proof: capture-proof-self-test $(if $(filter $(SPEED_TREE)/%,$(CAPTURE_RTL)),speed-tree)
	@$(CAPTURE_MAKE) capture-proof-run CAPTURE_RTL=$(CAPTURE_RTL) CAPTURE_OUT=$(CAPTURE_OUT)

# Proof of CAPTURE_RTL in CAPTURE_OUT, without the self-test
capture-proof-run:
	@echo "capture proof: $(CAPTURE_RTL) in $(CAPTURE_OUT)"
	@for tool in $(CAPTURE_TOOLS); do \
		command -v $$tool > /dev/null || { echo "capture proof: FAIL, $$tool is not installed"; exit 1; }; \
	done
	@test -f $(CAPTURE_RTL) || { echo "capture proof: FAIL, no $(CAPTURE_RTL)"; exit 1; }
	@test -f $(CAPTURE_WRAPPER) || { echo "capture proof: FAIL, no $(CAPTURE_WRAPPER)"; exit 1; }
	@rm -rf $(CAPTURE_OUT)
	@mkdir -p $(CAPTURE_OUT)
	@date +%s.%N > $(CAPTURE_OUT)/start

# Show fact (b) from the fanouts of cmd_ready and ready_sample
# A register counts as a reader only through its data input, and any other pin reached fails the check.
	@echo "capture proof: fanout of cmd_ready and ready_sample"
	@printf '%s\n' 'read_verilog $(CAPTURE_RTL)' 'hierarchy -top cmd_port' proc opt_clean \
		'tee -q -o $(CAPTURE_OUT)/sample.txt select -list w:ready_sample' \
		'select -set cone w:ready_sample %coe*' \
		'select -set readers @cone %co1 @cone %d' \
		'select -set other @cone %co1:-[D] @cone %d' \
		'tee -q -o $(CAPTURE_OUT)/readers.txt select -list @readers %co1:+[Q] @readers %d @cone o:* %i %u' \
		'tee -q -o $(CAPTURE_OUT)/other_pins.txt select -list @other %co1:+[Q] @other %d' \
		'select -set pin_cone w:cmd_ready %coe*' \
		'select -set pin_readers @pin_cone %co1 @pin_cone %d' \
		'select -set pin_other @pin_cone %co1:-[D] @pin_cone %d' \
		'tee -q -o $(CAPTURE_OUT)/pin_readers.txt select -list @pin_readers %co1:+[Q] @pin_readers %d @pin_cone o:* %i %u' \
		'tee -q -a $(CAPTURE_OUT)/other_pins.txt select -list @pin_other %co1:+[Q] @pin_other %d' > $(CAPTURE_OUT)/fanout.ys
	@yosys -q -l $(CAPTURE_OUT)/fanout.log -s $(CAPTURE_OUT)/fanout.ys > /dev/null \
		|| { tail -n 20 $(CAPTURE_OUT)/fanout.log; echo "capture proof: FAIL, the fanout of ready_sample could not be listed"; exit 1; }
	@grep -qx 'cmd_port/ready_sample' $(CAPTURE_OUT)/sample.txt \
		|| { echo "capture proof: FAIL, $(CAPTURE_RTL) has no register ready_sample"; exit 1; }
	@other=$$(sed 's|^cmd_port/||' $(CAPTURE_OUT)/other_pins.txt | sort -u | paste -sd' ' -); \
	test -z "$$other" || { echo "capture proof: FAIL, cmd_ready or ready_sample reaches a register other than through its data input, at $$other"; exit 1; }
	@readers=$$(sed 's|^cmd_port/||' $(CAPTURE_OUT)/readers.txt | sort | paste -sd' ' -); \
	test "$$readers" = taken || { echo "capture proof: FAIL, ready_sample is read by $${readers:-nothing}, not by taken alone"; exit 1; }; \
	echo "capture proof: ready_sample is read by taken alone"
	@readers=$$(sed 's|^cmd_port/||' $(CAPTURE_OUT)/pin_readers.txt | sort | paste -sd' ' -); \
	test "$$readers" = ready_sample \
		|| { echo "capture proof: FAIL, cmd_ready is read by $${readers:-nothing}, not by ready_sample alone"; exit 1; }; \
	echo "capture proof: cmd_ready is read by ready_sample alone"

# Prove facts (a) and (c), and reach every cover so that no assertion holds vacuously
	@printf '%s\n' '[tasks]' prove cover '' '[options]' 'prove: mode prove' 'cover: mode cover' 'depth $(CAPTURE_DEPTH)' \
		'multiclock on' '' '[engines]' 'smtbmc yices' '' '[script]' 'read_verilog cmd_port.v' 'hierarchy -top cmd_port' \
		proc 'expose w:taken w:ready_sample' 'read_verilog -formal capture_proof.sv' 'prep -top capture_proof' '' \
		'[files]' 'cmd_port.v $(abspath $(CAPTURE_RTL))' 'capture_proof.sv $(abspath $(CAPTURE_WRAPPER))' \
		> $(CAPTURE_OUT)/capture.sby
	@echo "capture proof: k-induction at depth $(CAPTURE_DEPTH) and covers, up to $(CAPTURE_TIMEOUT) s"
	@status=0; \
	timeout $(CAPTURE_TIMEOUT) sby -f -j $(THREADS) --prefix $(CAPTURE_OUT)/capture $(CAPTURE_OUT)/capture.sby \
		> $(CAPTURE_OUT)/sby.log 2>&1 || status=$$?; \
	sed -n -e 's/^SBY *[0-9:]* \[[^]]*capture_\([a-z]*\)\] summary: *\(successful.*\|failed.*\|reached.*\|unreached.*\)/capture proof: \1: \2/p' \
		-e 's/^SBY *[0-9:]* \[[^]]*capture_\([a-z]*\)\] summary: *\(capture_proof\..*\)/capture proof: \1: \2/p' \
		-e 's/^SBY *[0-9:]* \[[^]]*capture_\([a-z]*\)\] DONE/capture proof: \1: done/p' $(CAPTURE_OUT)/sby.log; \
	if [ $$status = 124 ]; then echo "capture proof: FAIL, the prover ran out of its $(CAPTURE_TIMEOUT) s"; exit 1; fi; \
	prove=$$(cut -d' ' -f1 $(CAPTURE_OUT)/capture_prove/status 2> /dev/null || echo none); \
	cover=$$(cut -d' ' -f1 $(CAPTURE_OUT)/capture_cover/status 2> /dev/null || echo none); \
	failed=$$(sed -n 's/.*summary: *failed assertion capture_proof\.\([A-Za-z_]*\) at .*/\1/p' $(CAPTURE_OUT)/sby.log | sort -u | paste -sd' ' -); \
	facts=$$(for name in $$failed; do \
		case $$name in taken_*) echo '(a)';; outputs_*|cmd_clk_*) echo '(c)';; *) echo "(unknown $$name)";; esac; \
	done | sort -u | paste -sd' ' -); \
	if [ "$$prove" = FAIL ]; then \
		echo "capture proof: FAIL, a counterexample breaks fact $$facts at $$failed (trace $(CAPTURE_OUT)/capture_prove/engine_0/trace.vcd)"; \
		exit 1; \
	fi; \
	if [ "$$prove" = UNKNOWN ]; then \
		echo "capture proof: FAIL, undecided, because induction did not close at depth $(CAPTURE_DEPTH) on $$failed"; exit 1; \
	fi; \
	if [ "$$prove" != PASS ] || ! grep -q 'summary: successful proof by k-induction' $(CAPTURE_OUT)/sby.log; then \
		tail -n 20 $(CAPTURE_OUT)/sby.log; \
		echo "capture proof: FAIL, the prover ended with '$$prove' and exit $$status, see $(CAPTURE_OUT)/sby.log"; exit 1; \
	fi; \
	unreached=$$(sed -n 's/.*summary: *capture_proof\.\([A-Za-z_]*\) at .*/\1/p' $(CAPTURE_OUT)/sby.log | paste -sd' ' -); \
	if [ "$$cover" != PASS ]; then \
		echo "capture proof: FAIL, cover ended with '$$cover'$${unreached:+, }$${unreached:+$$unreached never reached}"; exit 1; \
	fi; \
	covers=$$(grep -c 'summary: *reached cover statement' $(CAPTURE_OUT)/sby.log); \
	seconds=$$(awk -v start=$$(cat $(CAPTURE_OUT)/start) -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	echo "capture proof: PASS, facts (a) and (c) proved by k-induction at depth $(CAPTURE_DEPTH) and fact (b) by the fanout, $$covers covers reached, in $$seconds s"

# The inverted phase compare must break fact (a) and nothing else, with fact (b) intact.
# A copy of it in which advance also reads ready_sample must fail the fanout check.
capture-proof-self-test:
	@mkdir -p $(CAPTURE_DIR)
	@echo "capture proof self-test: $(CAPTURE_BAD)"
	@status=0; $(CAPTURE_MAKE) capture-proof-run CAPTURE_RTL=$(CAPTURE_BAD) CAPTURE_OUT=$(CAPTURE_DIR)/self_test \
		> $(CAPTURE_DIR)/self_test.log 2>&1 || status=$$?; \
	grep -v '^make.*\*\*\*' $(CAPTURE_DIR)/self_test.log | sed 's/^/  /'; \
	test $$status != 0 || { echo "capture proof self-test: FAIL, the proof passed on $(CAPTURE_BAD)"; exit 1; }; \
	grep -q '^capture proof: ready_sample is read by taken alone$$' $(CAPTURE_DIR)/self_test.log \
		|| { echo "capture proof self-test: FAIL, fact (b) was not shown on $(CAPTURE_BAD)"; exit 1; }; \
	grep -Eq '^capture proof: FAIL, a counterexample breaks fact \(a\) at taken_[a-z_]+( taken_[a-z_]+)* ' $(CAPTURE_DIR)/self_test.log \
		|| { echo "capture proof self-test: FAIL, the proof did not fail on fact (a) alone"; exit 1; }
	@sed 's/(~cmd_valid | taken);/(~cmd_valid | taken | ready_sample);/' $(CAPTURE_BAD) > $(CAPTURE_DIR)/extra_reader.v
	@grep -q 'taken | ready_sample' $(CAPTURE_DIR)/extra_reader.v \
		|| { echo "capture proof self-test: FAIL, advance was not found in $(CAPTURE_BAD)"; exit 1; }
	@echo "capture proof self-test: $(CAPTURE_DIR)/extra_reader.v, in which advance reads ready_sample"
	@status=0; $(CAPTURE_MAKE) capture-proof-run CAPTURE_RTL=$(CAPTURE_DIR)/extra_reader.v CAPTURE_OUT=$(CAPTURE_DIR)/self_test_reader \
		> $(CAPTURE_DIR)/self_test_reader.log 2>&1 || status=$$?; \
	grep -v '^make.*\*\*\*' $(CAPTURE_DIR)/self_test_reader.log | sed 's/^/  /'; \
	test $$status != 0 || { echo "capture proof self-test: FAIL, the proof passed with a second reader"; exit 1; }; \
	grep -q '^capture proof: FAIL, ready_sample is read by .*byte_index.*, not by taken alone$$' $(CAPTURE_DIR)/self_test_reader.log \
		|| { echo "capture proof self-test: FAIL, the fanout check missed advance"; exit 1; }
	@echo "capture proof self-test: PASS, the late capture breaks fact (a) and the second reader breaks fact (b)"
