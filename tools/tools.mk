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
