# Simulator commands for flow/gate.mk

POPPY ?= poppy
GATE_SIM_THREADS ?= 3

# Four-state netlist simulation: every register starts unknown, and the cell
# models run without their specify blocks, so the netlist is zero-delay.
# $(1) bench module, $(2) source files, $(3) plusargs, $(4) log file
gate_sim = $(JOB_THREADS) $(GATE_SIM_THREADS) $(POPPY) sim --top $(1) -nospecify --timescale 1ns/1ps \
	--threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) \
	$(3) $(2) > $(4) 2>&1
