# Settings of the metal-only round of release 1.4.2

# Clusters that may give spares: those that release 1.4.1 already uses
# Every other cluster stays complete, so the reach of the complete clusters is release 1.4.1's.
set repair_previous_used [file dirname [info script]]/../clip/used_spares.txt

# Status busy: its register, and the register whose data is the capture's store term
# The store term is the start of a capture or a qualifying cycle of a running one, behind the
# reset, and the running capture is already in the busy term, so the OR of the two data nets is the
# RTL's capturing || capture_start || busy behind the reset.
set repair_busy_register {u_estimator.status_busy$_SDFF_PP0_}
set repair_store_register {u_estimator.u_capture.write_enable$_SDFF_PP0_}

# Lane partitions whose core-side reset pin takes the constant
set repair_lane_pins {u_lane0/core_rst_n u_lane1/core_rst_n u_lane2/core_rst_n u_lane3/core_rst_n}

# Bound on the rerouted nets, twice the nets whose pins the round changes
set repair_rerouted_bound 18
