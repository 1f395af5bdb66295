# JABLONEC-THP top, constraints of the ECO and Vt stages

# The flow's constraints, with an allowance on the lane enables' hold that only the routed top's repair reads.
# The lane enables end at the top's own registers (lane_active). Their minimum delay of 0 counts from the mean clock
# arrival, which the constraints find as a register near the mean. Read at the top, with the tiles as their
# views, that mean is over the top's registers; read flat, as flat timing judges the whole block, it is over every
# register of the block and so lies at the tiles' registers, which the flow's final report puts 14.5 ps before the
# top's registers at FF in runs R14 and R15 ("tiles minus registers"). Flat timing of run R15 read hold at FF
# -2.5 ps from lane_enable[0] into lane_active[0], where the ECO stage had repaired the top's own reading to its
# 10 ps margin. The lane enables' hold is therefore repaired from 15 ps before the mean. Sign-off reads the
# functional and shift constraints, not this file.
source [file join [file dirname [info script]] jablonec_thp_flow.sdc]
set_input_delay {*}$core_outside -min -15 [get_ports {lane_enable[*]}]
