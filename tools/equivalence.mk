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
