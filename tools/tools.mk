# Tool commands and recipes

# Equivalence job and the synthesis folder that guides it
EQUIV_JOB = tools/equiv.yaml
EQUIV_HINTS = $(SYNTH_DIR)/stages

SLOW_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib)

SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM = poppy
EQCHECK = eqcheck

# The router draws no pictures, so a viewer session draws them
DRAW = openroad -no_init -no_splash -threads $(THREADS) -exit

# Synthesis queries give no module names, so an open elaborator lists the synchronizers for the scan stitch
ELABORATE = yosys -c

# Synthesis of the core partition into $@, beside its stages and reports
define synthesize
@rm -rf $(@D)/stages
@rm -rf $(@D)/hints
@THREADS=$(THREADS) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
	$(SYNTH) tools/synth.tcl $(CORE_TOP) $(@D) $(SYNTH_SDC) $(CORE_RTL) 2>&1 | tee $(@D)/synth.log
endef

# Pad netlist of the chip into $@, with the core partition as a box
define write_chip_netlist
@$(SYNTH) tools/chip_netlist.tcl $(CHIP_TOP) $(CORE_TOP) $@ $(CHIP_RTL) rtl/$(CORE_TOP).v 2>&1 | tee $(@D)/netlist.log
endef

# Equivalence of $(EQUIV_DB) with the RTL in functional mode, scan outputs taken off both
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its inputs one below.
define check_equivalence
@rm -rf $(@D)/in $@
@mkdir -p $(@D)/in
@echo "equiv: netlist of $(EQUIV_DB) less $(SCAN_OUTPUTS)"
@EQUIV_DB=$(EQUIV_DB) EQUIV_OUT=$(@D)/in/net.v EQUIV_REMOVE='$(SCAN_OUTPUTS)' $(PNR) tools/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 \
	|| (tail -n 20 $(@D)/netlist.log; exit 1)
@echo "equiv: reference from the RTL"
@$(SYNTH) ref --top $(CORE_TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	--findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(CORE_RTL) > $(@D)/ref.log 2>&1 \
	|| (tail -n 20 $(@D)/ref.log; exit 1)
@cp -r $(EQUIV_HINTS) $(@D)/in/$(notdir $(EQUIV_HINTS))
@sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))|' -e 's|@TOP@|$(CORE_TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	$(EQUIV_JOB) > $(@D)/job.yaml
@echo "equiv: proving, log in $(@D)/equiv.log"
@cd $$(readlink -f $(@D)) && $(EQCHECK) --config job.yaml > equiv.log 2>&1 || (tail -n 20 equiv.log; exit 1)
@grep -i "verdict" $(@D)/equiv.log
@touch $@
endef

comma = ,
empty =
space = $(empty) $(empty)

include tools/sim.mk
