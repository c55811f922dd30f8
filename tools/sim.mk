# BENCH IN THE SIMULATOR
# sim_bench TOP,DEFINES,INCLUDES,SOURCES,PLUSARGS
# One thread on one fixed path (--repeat), so that a run repeats exactly; the simulator compiles
# and runs in one call.
sim_bench = $(SIM) --threads 1 --repeat --top $(1) $(addprefix -D,$(2)) $(addprefix -I,$(3)) $(4) $(5)

# NETLISTS IN THE SIMULATOR
# sim_netlist TOP,DEFINES,SOURCES,PLUSARGS
# A routed netlist runs with the kit's cell models, from X, with their timing blocks off.
sim_netlist = $(SIM) --threads 1 -nospecify --top $(1) $(addprefix -D,$(2)) $(3) $(4)
