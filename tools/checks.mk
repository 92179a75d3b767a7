# Simulator calls of the project's own checks (scripts/checks.mk).
# poppy compiles and runs in one call. Gate netlists run with the kit's cell
# models and their specify blocks off, so no cell has a delay.
SIM_TOOL ?= poppy
SIM_THREADS := 4

# $(call gate_sim,file list,top,plusargs,log): four-state, from all-X
gate_sim = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps $(3) > $(4) 2>&1

# $(call activity_sim,file list,top,plusargs,log): the block in two states
# from a random start, the testbench in four, as the sign-off command's
# netlist runs start the block.
activity_sim = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps --two-state=random:1 --two-state-module $(TOP) $(3) > $(4) 2>&1
