# Release 1.4.1: the synthesis step of the metal-only round

# Map the fix's cones onto the spare cells' LVT types; the round may place an SLVT spare of the
# same function in place of an LVT one
SYNTHESIZE_CONES = gatesyn tools/synth_cones.tcl
CLIP_CONE_CELLS := INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
