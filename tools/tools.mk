GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

SYNTHESIZE = $(GATESYN) tools/synth.tcl
LAYOUT = $(LAYPNR) -threads $(NUM_THREADS) -no_splash -exit
EQUIVALENCE = tools/equivalence/run.sh

TOOL_FILES = tools/tools.mk tools/synth.tcl tools/layout.tcl

tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@poppy --version
	@$(EQCHECK) --version

.PHONY: tool-versions
