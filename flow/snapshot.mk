# Release 3.1: release 3.0 with searches on snapshots of their own time

# 3.0's targets on 3.1's tree, which takes 3.0's patches and then 3.1's, in folders and names of its own
SNAPSHOT_PATCHES := $(sort $(wildcard snapshot/*.patch))
SNAPSHOT_VARS = SPEED_RELEASE=3.1 SPEED_NAME=31 SPEED_DIR=build/snapshot SPEED_TARGET=snapshot \
    SPEED_PATCHES="$(SPEED_PATCHES) $(SNAPSHOT_PATCHES)" SPEED_SETTINGS="$(SPEED_SETTINGS) flow/tcr_core/snapshot.tcl"
SNAPSHOT_MAKE = $(MAKE) --no-print-directory $(SNAPSHOT_VARS)
SNAPSHOT_TARGETS = tree synth place layout timing equiv chip check checks views picture

.PHONY: $(addprefix snapshot-,$(SNAPSHOT_TARGETS)) signoff-core-31 signoff-chip-31 check-function-31

$(addprefix snapshot-,$(SNAPSHOT_TARGETS)): snapshot-%:
	@$(SNAPSHOT_MAKE) speed-$*

# Sign-off and function checks of both levels, as 3.0's
signoff-core-31:
	@$(SNAPSHOT_MAKE) signoff-core-140

signoff-chip-31:
	@$(SNAPSHOT_MAKE) signoff-chip-140

check-function-31:
	@$(SNAPSHOT_MAKE) check-function-140
