# Simulator commands

# Run a testbench in four states
# The cells' specify blocks hold only zero delays and checks, so the models run without them.
SIM_THREADS ?= 3
SIM ?= poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_FLAGS ?= -nospecify
SIM_TOP ?= --top
