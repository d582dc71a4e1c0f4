# Synthesis and layout tools

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
VIEWER = openroad -exit -no_init -no_splash -threads $(THREADS)

# Helper of the sign-off constraints, which the SDC files source
SDC_HELPER_DIR = /opt/signoff
export SDC_HELPER_DIR
