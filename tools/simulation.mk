# SIMULATION
# $(call simulate,FILELIST,TOP,SEED,PLUSARGS,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) $(4) 2>&1 | tee $(5)


# The four-state simulator for the unit harnesses.
export FOUR_STATE_SIM := poppy sim

# The simulator for laid-out netlists, with the cells' timing paths off.
export NETLIST_SIM := poppy sim -nospecify --threads 2 --build-threads 2

# Thread limits for a simulation that runs beside other jobs.
SIM_THREADS := --threads 2 --build-threads 2

# The simulator's compiled mode for the testbench at other clock periods, in
# Verilator's options. The run script fills in {folder}, {name} and {files}.
# Each model runs on one thread, and as sign-off's runs do, every variable
# that no reset sets starts unknown.
export PERIOD_BUILD := poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --threads 1 -j 2 --build-jobs 2 --top-module shr_tb \
  --Mdir {folder} -o {name} -f {files}

# A netlist run starts from a random state drawn from {seed}.
export PERIOD_RANDOM := +verilator+rand+reset+2 +verilator+seed+{seed}

# The model's own lines after the testbench's last one.
export PERIOD_TRAILER := ^-[ ]
