# Simulator command lines

SIM_THREADS := 4

# Compile and run a bench at once, in four states, exiting nonzero on an
# error: $(call simulate,TOP MODULES,FILES AND PLUSARGS)
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) $(foreach top,$(1),--top $(top)) $(2)

# A netlist runs on the kit's cell models with their timing left out
SIM_NETLIST_OPTIONS := -nospecify
