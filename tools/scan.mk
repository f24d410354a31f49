# SCAN SHIFT SIMULATION
# The cell models are written from Liberty, so the bench runs in two states
# and every flop starts from a random value.
SCAN_SIM_BUILD = $(TOOL_ENV) $(VERILATE) --binary --timing --x-initial unique --x-assign unique \
                 -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS)
SCAN_SIM_RUN_FLAGS = +verilator+rand+reset+2
