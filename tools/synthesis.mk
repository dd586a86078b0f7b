# SYNTHESIS
# $(call synthesize,TOP,WORK,NETLIST,SDC,FILES,OPTIONS)
synthesize = gatesyn --run-record $(2)/run.json tools/synth.tcl \
	-top $(1) -work $(2) -netlist $(3) -sdc "$(4)" -libs "$(LIBERTY)" -files "$(5)" $(6) \
	2>&1 | tee $(2)/synth.log

# $(call synthesize_unit,TOP,WORK,FILES,OPTIONS)
synthesize_unit = gatesyn --run-record $(2)/run.json tools/synth.tcl \
	-top $(1) -work $(2) -netlist $(2)/synth.v -period 1000 -libs "$(LIBERTY)" -files "$(3)" $(4) \
	2>&1 | tee $(2)/synth.log
