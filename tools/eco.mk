# Tool recipes of the release 1.1 ECO

# Registers whose next state differs between 1.0's synthesis and the patched RTL's, into $@
# The comparison pairs registers by name and runs in the real folder, with its inputs one below.
define compare_registers
@rm -rf $(@D)/diff
@mkdir -p $(@D)/diff/in
@cp $(SYNTH_NETLIST) $(@D)/diff/in/before.v
@cp $(ECO_SYNTH_NETLIST) $(@D)/diff/in/after.v
@sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))|' -e 's|@TOP@|$(CORE_TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	tools/eco_diff.yaml > $(@D)/diff/job.yaml
@echo "eco: comparing the registers of $(SYNTH_NETLIST) and $(ECO_SYNTH_NETLIST)"
@status=0; cd $$(readlink -f $(@D)/diff) && $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; echo $$status > status
@grep -E "Verdict|points that differ" $(@D)/diff/run.log || true
@python3 tools/eco_registers.py --report $(@D)/diff/report.json --status $$(cat $(@D)/diff/status) \
	--netlist $(BUILD)/final.v $(addprefix --need ,$(ECO_NEEDED_REGISTERS)) --out $@
endef
