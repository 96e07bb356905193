# SIMULATION
# Every run is four-state from unknown. Netlists run at zero delay with the kit's cell models,
# which are read as libraries, so only the cells that a netlist uses are built.
POPPY ?= poppy
SIM_SEED ?= 1
SIMULATE = $(POPPY) sim --threads $(THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps --stop-after-errors 1

simulate_rtl = $(SIMULATE) --top $(1) $(2)
simulate_netlist = $(SIMULATE) -nospecify --top $(1) $(addprefix -v ,$(3)) $(2)
sim_arguments = -f $(1)

# Log lines that report an error: the simulator's own ($error, $fatal, failed assertions,
# run-time faults such as a null handle, compile errors), and Verilator's forms.
SIM_ERROR_LINES := ^(ERROR|FATAL|Error|Fatal)\b|^[^ ]+:[0-9]+: (error|fatal):|%(Error|Fatal)|Assertion failed
