# Simulator commands

# Run a testbench in four states
# Cell and memory models run without their specify blocks, which hold only zero delays.
SIM_THREADS ?= 3
SIM ?= poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_FLAGS ?= -nospecify
SIM_TOP ?= --top
