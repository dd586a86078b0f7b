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

# WRAPPERS
# The memory wrappers against those of release 1.3, at the macro pins and
# with the macro models in place, and once with a gate enable inverted.
WRAPPER_BASE ?= 9fe270c
WRAPPER_EQUIV ?= $(REAL_BUILD)/equiv/wrappers

.PHONY: equiv-wrappers
equiv-wrappers:
	tools/equiv_wrappers.sh $(WRAPPER_EQUIV) $(WRAPPER_BASE) "$(LIBERTY)" "$(EQUIV_LIBERTY)"

# A rule here would become the default goal of the Makefile, which includes
# this file first, so the choice is left to the next rule.
.DEFAULT_GOAL :=
