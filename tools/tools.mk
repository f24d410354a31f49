# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VERILATE ?= $(SIM) verilate

# The machine is shared, so thread counts are pinned.
SYNTH_THREADS ?= 2
PNR_THREADS ?= 2
SIM_THREADS ?= 2
TOOL_ENV = TMPDIR=/tmp

# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(TOOL_ENV) $(SYNTH) $(SYNTH_SCRIPT)

# SIMULATION
SIM_BUILD_FLAGS = --binary --timing -Wno-fatal -j $(SIM_THREADS)

# Random start: every variable without an initial value in the sources, flops included, takes a
# value drawn from the seed of the run.
SIM_RANDOM_FLAGS = --x-initial unique --x-assign unique
sim_random_run_flags = +verilator+rand+reset+2 +verilator+seed+$(1)

# PLACE AND ROUTE HOOKS
REPAIR_HOOK = tools/repair.tcl
TIMER_HOOK = tools/timer.tcl
