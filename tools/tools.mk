# SYNTHESIS, LAYOUT AND EQUIVALENCE COMMANDS
SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
EQUIV_RUN = tools/eqcheck.sh
SYNTH_UNITS_RUN = $(SYNTH) tools/unit_counts.tcl
