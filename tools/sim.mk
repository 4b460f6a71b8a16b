# Four-state simulation with Poppy, included by tests/units.mk.

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# run_sim TOP SOURCES CELL_LIBRARIES LOG
# Cell libraries are read as libraries, so their modules never become tops, and
# their specify blocks are left out because the checks here are zero-delay.
run_sim = $(POPPY) sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify \
    $(addprefix -v ,$(3)) $(2) > $(4) 2>&1

# run_sim_args TOP SOURCES CELL_LIBRARIES PLUSARGS LOG
run_sim_args = $(POPPY) sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify \
    $(addprefix -v ,$(3)) $(2) $(4) > $(5) 2>&1
