# FOUR-STATE SIMULATION
# One call compiles and runs the bench in four states; it exits 1 on $error
# or $fatal.
FOURSTATE_SEED ?= 1

# $(call fourstate_run,FILE_LIST,LOG)
fourstate_run = $(TOOL_ENV) $(SIM) sim --threads $(SIM_THREADS) -f $(1) --top fourstate_tb \
                --seed $(FOURSTATE_SEED) > $(2) 2>&1

# $(call fourstate_bench_run,FILE_LIST,PLUSARGS,LOG) runs the testbench.
fourstate_bench_run = $(TOOL_ENV) $(SIM) sim --threads $(SIM_THREADS) -f $(1) --top l2c_tb \
                      --seed $(FOURSTATE_SEED) $(2) > $(3) 2>&1
