# LAYOUT
# $(call layout,LEVEL,NETLIST,SDC,SCRIPT,RECORD,ENVIRONMENT)
# The run record makes the router's exit code follow the checks that the
# hooks name, and --no-guess stops at a constraint that matches nothing.
layout = $(6) DESIGN=$(1) NETLIST=$(2) SDC=$(3) \
	laypnr --run-record $(5).json --no-guess -threads 4 -exit $(4) \
	2>&1 | tee $(5).log

# $(call layout_check,SCRIPT,LOG,ENVIRONMENT)
# The project's own timing and clock checks read the layouts in the router.
layout_check = $(3) laypnr -threads 2 -exit $(1) 2>&1 | tee $(2)
