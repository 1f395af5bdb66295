# JABLONEC-THP top, constraints of the ECO and Vt stages

# The flow's constraints, with an allowance on the hold of the inputs that end at the top's own registers, which
# only the routed top's repair reads. The lane enables end at the lane_active registers, and in shift mode the core
# clock's scan inputs at the top's scan flops as well as at the tiles. Their minimum delay of 0 counts from the mean
# clock arrival, which the constraints find as a register near the mean. Read at the top, with the tiles as their
# views, that mean is over the top's registers; read flat, as flat timing judges the whole block, it is over every
# register of the block and so lies at the tiles' registers, which the flow's final report puts 14.5 ps before the
# top's registers at FF in runs R14 and R15 ("tiles minus registers"). Flat timing of run R15 read hold at FF
# -2.5 ps from lane_enable[0] into lane_active[0] and -11.1 ps in shift mode from scan_in[8] into the SI of
# u_registers.pending_address[1], where the flow's final report read at least +10 and +3.0 ps. These inputs' hold is
# therefore repaired from 20 ps before the mean: the 14.5 ps, and about 5 ps that flat timing reads hold worse than
# a level alone. Sign-off reads the functional and shift constraints, not this file.
source [file join [file dirname [info script]] jablonec_thp_flow.sdc]
set_input_delay {*}$core_outside -min -20 -add_delay [get_ports {lane_enable[*]}]
set_input_delay {*}$core_outside -min -20 -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
