# command lines of the team's tools; the Makefile and mk/*.mk use only these names

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1; laypnr --version 2>&1 | head -n 1; \
	eqcheck --version 2>&1 | head -n 1; poppy --version 2>&1 | head -n 1)

# synthesis: the level's settings come in as SYNTH_* variables of the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: the script of a stage is the last word
PLACE_ROUTE = FLOW_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_init -no_splash -threads $(THREADS)
PLACE_ROUTE_HOOKS := tools/layout_hooks.tcl

# simulation: compile and run at once; files, top and seed follow
SIMULATE = poppy sim

# equivalence of a netlist with the RTL: TOP NETLIST STAGES FOLDER RTL..., libraries in EQUIV_LIBS
EQUIVALENCE = tools/equivalence.sh

# the checker's own name for the equivalence targets
.PHONY: eqcheck
eqcheck: equivalence
