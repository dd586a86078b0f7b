# SYNTHESIS
# $(call synthesize,TOP,WORK,NETLIST,SDC,FILES,OPTIONS)
synthesize = gatesyn --run-record $(2)/run.json tools/synth.tcl \
	-top $(1) -work $(2) -netlist $(3) -sdc "$(4)" -libs "$(LIBERTY)" -files "$(5)" $(6) \
	2>&1 | tee $(2)/synth.log

# $(call synthesize_unit,TOP,WORK,FILES,OPTIONS)
synthesize_unit = gatesyn --run-record $(2)/run.json tools/synth.tcl \
	-top $(1) -work $(2) -netlist $(2)/synth.v -period 1000 -libs "$(LIBERTY)" -files "$(3)" $(4) \
	2>&1 | tee $(2)/synth.log

# LAYOUT
# $(call layout,LEVEL,NETLIST,SDC,SCRIPT,RECORD,ENVIRONMENT)
# The run record makes the router's exit code follow the checks that the
# hooks name, and --no-guess stops at a constraint that matches nothing.
layout = $(6) DESIGN=$(1) NETLIST=$(2) SDC=$(3) \
	laypnr --run-record $(5).json --no-guess -threads 4 -exit $(4) \
	2>&1 | tee $(5).log

# SIMULATION
# $(call simulate,FILELIST,TOP,SEED,PLUSARGS,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) $(4) 2>&1 | tee $(5)

# EQUIVALENCE
# $(call reference,TOP,OUT,FILES,PARAMETERS)
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -G ,$(4)) \
	--remove-port scan_out --findings $(2).findings -o $(2) $(3)

# The job writer and its template, which the equivalence stage depends on.
EQUIVALENCE_SCRIPTS := tools/eqcheck_job.py tools/eqcheck_lane.yaml

# $(call equivalence_job,FOLDER,REFERENCE,NETLIST,STAGES)
equivalence_job = python3 tools/eqcheck_job.py --folder $(1) --reference $(2) \
	--netlist $(3) --stages $(4) --template tools/eqcheck_lane.yaml $(addprefix --lib ,$(EQUIV_LIBERTY))

# $(call equivalence,FOLDER)
equivalence = cd $(1) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out

# The four-state simulator for the unit harnesses.
export FOUR_STATE_SIM := poppy sim
