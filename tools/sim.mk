# Simulator recipes of the simulation checks

# One run of a simulation check: $(call check_simulate,DIR,TOP,PLUSARGS)
# It reads DIR/files.f, keeps its build in DIR/cache and writes the bench's lines to standard output and the
# simulator's own messages to DIR/run.log.err. The kit's timing checks fail at zero delay, so they are off, and
# the specify blocks stay because the cell models take their inputs through them.
check_simulate = $(SIM) sim --threads 1 --build-threads 2 --cache $(1)/cache -f $(1)/files.f \
	-notimingchecks --timescale 1ns/1ps --top $(2) $(3) 2> $(1)/run.log.err
