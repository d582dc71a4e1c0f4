# Synthesis and layout tools

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
VIEWER = openroad -exit -no_init -no_splash -threads $(THREADS)

# Let the SDC files source the sign-off's constraint helper
SDC_HELPER_DIR = /opt/signoff
export SDC_HELPER_DIR
