# Simulator recipes of the simulation checks

# One run of a simulation check: $(call check_simulate,DIR,TOP,PLUSARGS)
# It reads DIR/files.f, keeps its build in DIR/cache and writes the bench's lines to standard output and the
# simulator's own messages to DIR/run.log.err. The kit's timing checks fail at zero delay, so they are off, and
# the specify blocks stay because the cell models take their inputs through them.
check_simulate = $(SIM) sim --threads 1 --build-threads 2 --cache $(1)/cache -f $(1)/files.f \
	-notimingchecks --timescale 1ns/1ps --top $(2) $(3) 2> $(1)/run.log.err

# One run of the chip bench: $(call bench_simulate,DIR,LOG,PLUSARGS)
# Runs go side by side, one thread each, with the build in DIR/cache. The SRAM models are taken in their
# functional form (FUNCTIONAL), as sign-off takes them, because the timing form delays every read by 1 ns
# through its specify block, which adds a time step to most core cycles. The cell models keep theirs.
bench_simulate = $(SIM) sim --threads 1 --build-threads 1 --cache $(1)/cache -f $(1)/files.f \
	-notimingchecks -DFUNCTIONAL --timescale 1ns/1ps --top $(BENCH_TOP) $(3) +period_ns=$(CORE_PERIOD) \
	> $(2) 2> $(2).err
