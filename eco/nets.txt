# =============================================================================
#  nets.txt : functions that the release 2.2 ECO joins
# =============================================================================

# Register states of release 2.1's top, <instance>, and functions of them. The
# ECO takes the nearest net proved to carry each, in the polarity it needs.

# Marked flag of each pod
state0_0   = <g_acquisition[0].u_acquisition.state[0]$_SDFFE_PP0P_>
state1_0   = <g_acquisition[0].u_acquisition.state[1]$_SDFFE_PP0P_>
mark0_0    = <g_acquisition[0].u_acquisition.mark[0]$_SDFF_PP0_>
mark1_0    = <g_acquisition[0].u_acquisition.mark[1]$_SDFF_PP0_>
run_0      = <g_acquisition[0].u_acquisition.run_delay[5]$_SDFF_PP0_>
valid0_0   = <g_acquisition[0].u_acquisition.p5_valid[0]$_SDFF_PP0_>
pending_0  = <g_acquisition[0].u_acquisition.pending$_SDFFE_PP0P_>
stop_0     = <u_registers.stop[0]$_SDFF_PP0_>
clear_0    = <u_core_reset_sync.chain[1]$_DFF_PN1_> | <u_registers.arm[0]$_SDFF_PP0_> | <u_registers.config_clear$_SDFF_PP0_>

state0_1   = <g_acquisition[1].u_acquisition.state[0]$_SDFFE_PP0P_>
state1_1   = <g_acquisition[1].u_acquisition.state[1]$_SDFFE_PP0P_>
mark0_1    = <g_acquisition[1].u_acquisition.mark[0]$_SDFF_PP0_>
mark1_1    = <g_acquisition[1].u_acquisition.mark[1]$_SDFF_PP0_>
run_1      = <g_acquisition[1].u_acquisition.run_delay[5]$_SDFF_PP0_>
valid0_1   = <g_acquisition[1].u_acquisition.p5_valid[0]$_SDFF_PP0_>
pending_1  = <g_acquisition[1].u_acquisition.pending$_SDFFE_PP0P_>
stop_1     = <u_registers.stop[1]$_SDFF_PP0_>
clear_1    = <u_core_reset_sync.chain[1]$_DFF_PN1_> | <u_registers.arm[1]$_SDFF_PP0_> | <u_registers.config_clear$_SDFF_PP0_>

state0_2   = <g_acquisition[2].u_acquisition.state[0]$_SDFFE_PP0P_>
state1_2   = <g_acquisition[2].u_acquisition.state[1]$_SDFFE_PP0P_>
mark0_2    = <g_acquisition[2].u_acquisition.mark[0]$_SDFF_PP0_>
mark1_2    = <g_acquisition[2].u_acquisition.mark[1]$_SDFF_PP0_>
run_2      = <g_acquisition[2].u_acquisition.run_delay[5]$_SDFF_PP0_>
valid0_2   = <g_acquisition[2].u_acquisition.p5_valid[0]$_SDFF_PP0_>
pending_2  = <g_acquisition[2].u_acquisition.pending$_SDFFE_PP0P_>
stop_2     = <u_registers.stop[2]$_SDFF_PP0_>
clear_2    = <u_core_reset_sync.chain[1]$_DFF_PN1_> | <u_registers.arm[2]$_SDFF_PP0_> | <u_registers.config_clear$_SDFF_PP0_>

state0_3   = <g_acquisition[3].u_acquisition.state[0]$_SDFFE_PP0P_>
state1_3   = <g_acquisition[3].u_acquisition.state[1]$_SDFFE_PP0P_>
mark0_3    = <g_acquisition[3].u_acquisition.mark[0]$_SDFF_PP0_>
mark1_3    = <g_acquisition[3].u_acquisition.mark[1]$_SDFF_PP0_>
run_3      = <g_acquisition[3].u_acquisition.run_delay[5]$_SDFF_PP0_>
valid0_3   = <g_acquisition[3].u_acquisition.p5_valid[0]$_SDFF_PP0_>
pending_3  = <g_acquisition[3].u_acquisition.pending$_SDFFE_PP0P_>
stop_3     = <u_registers.stop[3]$_SDFF_PP0_>
clear_3    = <u_core_reset_sync.chain[1]$_DFF_PN1_> | <u_registers.arm[3]$_SDFF_PP0_> | <u_registers.config_clear$_SDFF_PP0_>

# Read address, frame bytes 2 and 3
address0 = <u_ring_node.frame[24]$_DFFE_PP_>
address1 = <u_ring_node.frame[25]$_DFFE_PP_>
address2 = <u_ring_node.frame[26]$_DFFE_PP_>
address3 = <u_ring_node.frame[27]$_DFFE_PP_>
address4 = <u_ring_node.frame[28]$_DFFE_PP_>
address5 = <u_ring_node.frame[29]$_DFFE_PP_>
address6 = <u_ring_node.frame[30]$_DFFE_PP_>
address7 = <u_ring_node.frame[31]$_DFFE_PP_>
address8 = <u_ring_node.frame[16]$_DFFE_PP_>
address9 = <u_ring_node.frame[17]$_DFFE_PP_>
address10 = <u_ring_node.frame[18]$_DFFE_PP_>
address11 = <u_ring_node.frame[19]$_DFFE_PP_>
address12 = <u_ring_node.frame[20]$_DFFE_PP_>
address13 = <u_ring_node.frame[21]$_DFFE_PP_>
address14 = <u_ring_node.frame[22]$_DFFE_PP_>
address15 = <u_ring_node.frame[23]$_DFFE_PP_>

# Read selects
pod_status    = ~(address15 | address14 | address13 | address12 | address11 | address10 | address9 | address7 | address6 | address3 | address2) & address8
low_zero      = ~(address1 | address0)
high_zero     = ~(address15 | address14 | address13 | address12 | address11 | address10 | address9 | address8)
pod_high      = address5 | address4
wait_one      = ~<u_registers.read_wait[1]$_SDFFE_PP0P_> & <u_registers.read_wait[0]$_SDFFE_PP0P_>
access_valid  = (<u_ring_node.u_request_sync.stage[1]$_DFF_P_> ^ <u_ring_node.request_seen$_DFFE_PP_>) & ~<u_ring_node.busy$_DFFE_PP_> & ~<u_crossing_reset_sync.chain[1]$_DFF_PN1_>
read_enable   = ~<u_core_reset_sync.chain[1]$_DFF_PN1_> & ((access_valid & ~<u_ring_node.frame[8]$_DFFE_PP_>) | wait_one)
