# ----------------------------------------------------------------------------
# tools.mk
# Tool commands of the implementation flow
# ----------------------------------------------------------------------------

# Synthesis with gatesyn, place and route with laypnr, equivalence with
# eqcheck. Pictures come from OpenROAD, since laypnr draws none.
SYNTH    = gatesyn tools/synth.tcl
PNR      = laypnr -exit
PICTURE  = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
EQUIV    = tools/eqcheck.sh
SIGNOFF  = signoff run

# Commands the flow and its checks need on the machine
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy openroad sta verilator signoff

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
