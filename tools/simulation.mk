# SIMULATION
# $(call simulate,FILELIST,TOP,SEED,PLUSARGS,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) $(4) 2>&1 | tee $(5)


# The four-state simulator for the unit harnesses.
export FOUR_STATE_SIM := poppy sim

# The simulator for laid-out netlists, with the cells' timing paths off.
export NETLIST_SIM := poppy sim -nospecify --threads 2 --build-threads 2

# Thread limits for a simulation that runs beside other jobs.
SIM_THREADS := --threads 2 --build-threads 2
