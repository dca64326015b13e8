# Release 3.2: release 3.1 with no grid vias over the pads and the bond pads

# 3.1's targets with the chip in a folder of its own and 3.2's chip settings. The partition is 3.1's, the
# same build in the same folder, so it is built and signed off once for both releases.
VIAS_CHIP_BUILD = build/$(CHIP_TOP)_32
VIAS_DIR = build/vias
VIAS_VARS = SPEED_RELEASE=3.2 SPEED_CHIP_BUILD=$(VIAS_CHIP_BUILD) SPEED_CHIP_NAME=32 CHIP_SETTINGS=flow/tcr_chip/pad_vias.tcl \
    SPEED_SIM_DIR=$(VIAS_DIR)/sim SPEED_TIMING_DIR=$(VIAS_DIR)/timing SPEED_CHIP_LAYOUT=make:vias-chip
VIAS_MAKE = $(SNAPSHOT_MAKE) $(VIAS_VARS)

.PHONY: vias-chip vias-checks vias-views vias-pad-picture vias-drc kit-drc-self-test signoff-chip-32

# The chip around 3.1's partition
vias-chip:
	@$(VIAS_MAKE) speed-chip

# 3.1's checks on 3.2's chip: the partition's are the same files, the chip's flat timing and pad table its own
vias-checks:
	@$(VIAS_MAKE) speed-checks

# Hand-off views of 3.2, with the sign-off reports of 3.1's partition and of 3.2's chip
vias-views:
	@$(VIAS_MAKE) speed-views

# Sign-off of the chip; the partition's is 3.1's run
VIAS_CHIP_SIGNOFF_ARGS = $(SIGNOFF_ARGS)

signoff-chip-32: snapshot-tree
	signoff run signoff/$(CHIP_TOP)_32.toml -j $(SIGNOFF_JOBS) $(VIAS_CHIP_SIGNOFF_ARGS)

# The kit's DRC decks, main and extra rules, over the whole of the chip's GDS in tiles
# Sign-off's DRC takes the kit's pads and the bond pad as black boxes, and leaves the extra rules out at a
# release, so this check stands in for both (Bardolino-TCR release record, section Release 3.2).
KIT_DRC_JOBS = $(THREADS)
KIT_DRC_KNOWN = flow/tcr_chip/kit_drc_known.toml
KIT_DRC_GDS = $(VIAS_CHIP_BUILD)/final.gds

vias-drc:
	@test -f $(KIT_DRC_GDS) || { echo "kit drc: no $(KIT_DRC_GDS); make vias-chip builds it"; exit 1; }
	@$(PYTHON_EXE) scripts/kit_drc.py --gds $(KIT_DRC_GDS) --out $(VIAS_DIR)/kit_drc --known $(KIT_DRC_KNOWN) \
		--jobs $(KIT_DRC_JOBS) --tile 500 --border 40

# The check passes a layout that keeps the rules and fails one with overlapping and close TopVia2 cuts
KIT_DRC_SELF_TEST = build/kit_drc_self_test

kit-drc-self-test:
	@rm -rf $(KIT_DRC_SELF_TEST)
	@$(PYTHON_EXE) scripts/kit_drc_cases.py $(KIT_DRC_SELF_TEST)
	@if $(PYTHON_EXE) scripts/kit_drc.py --gds $(KIT_DRC_SELF_TEST)/good.gds --out $(KIT_DRC_SELF_TEST)/good --tile 100 \
		--jobs 2 > $(KIT_DRC_SELF_TEST)/good.log 2>&1; then \
		echo "kit drc self-test: the layout that keeps the rules passed"; \
	else cat $(KIT_DRC_SELF_TEST)/good.log; echo "kit drc self-test: FAIL, the layout that keeps the rules failed"; exit 1; fi
	@if $(PYTHON_EXE) scripts/kit_drc.py --gds $(KIT_DRC_SELF_TEST)/bad.gds --out $(KIT_DRC_SELF_TEST)/bad --tile 100 \
		--jobs 2 > $(KIT_DRC_SELF_TEST)/bad.log 2>&1; then \
		cat $(KIT_DRC_SELF_TEST)/bad.log; echo "kit drc self-test: FAIL, the overlapping cuts passed"; exit 1; \
	elif grep -q '^kit drc: TV2.a  *1 ' $(KIT_DRC_SELF_TEST)/bad.log && grep -q '^kit drc: TV2.b  *1 ' $(KIT_DRC_SELF_TEST)/bad.log \
		&& grep -q '^kit drc: FAIL, 2 markers of 2 rules' $(KIT_DRC_SELF_TEST)/bad.log; then \
		echo "kit drc self-test: passed, the overlapping and close cuts failed on TV2.a and TV2.b"; \
	else cat $(KIT_DRC_SELF_TEST)/bad.log; echo "kit drc self-test: FAIL, the bad layout failed for another reason"; exit 1; fi

# Picture of the west VDD pad and its bond pad in 3.1's chip and in 3.2's, side by side, on TopMetal1 and
# TopVia2, with every merged cut that is not 0.9 um square in red
VIAS_PAD_PICTURE = doc/img/$(CHIP_TOP)_pad_vias.png

vias-pad-picture:
	@$(PYTHON_EXE) scripts/via_picture.py --out $(VIAS_PAD_PICTURE) --box 60,1415,330,1500 \
		--gds 3.1=build/$(CHIP_TOP)_31/final.gds --gds 3.2=$(VIAS_CHIP_BUILD)/final.gds
