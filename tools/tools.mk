# Each step's commands stand in a file of their own, so that a stage is
# redone only when its own tool's command line changes.
include tools/synthesis.mk tools/layout.mk tools/simulation.mk tools/equivalence.mk
