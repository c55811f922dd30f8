# BENCH IN THE SIMULATOR
# sim_bench TOP,DEFINES,INCLUDES,SOURCES,PLUSARGS
# One thread, so that a run repeats; the simulator compiles and runs in one call.
sim_bench = $(SIM) --threads 1 --top $(1) $(addprefix -D,$(2)) $(addprefix -I,$(3)) $(4) $(5)
