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

# run_sim_sdf TOP SOURCES CELL_LIBRARIES PLUSARGS LOG SDF DELAYS SCOPE
# The cells' specify blocks stay in, annotated from the SDF (DELAYS is min or
# max). A timing-check violation makes the flop unknown (-tchk_xgen), and the
# run fails if the violation list holds more than its header, since the SRAM
# models only report their checks.
run_sim_sdf = $(POPPY) sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) \
    -sdf $(7):$(8)=$(6) -tchk_xgen -tchk_report $(basename $(5))-violations.txt \
    $(addprefix -v ,$(3)) $(2) $(4) > $(5) 2>&1 \
    && grep '^\[tchk\]' $(5) && test $$(wc -l < $(basename $(5))-violations.txt) -eq 1
