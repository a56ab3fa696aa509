# Single-event groups in the packet decoder, on spare cells of the psa7 and psa-sp bases
# (PSA engine interface, section "Trial: single-event groups")
#
# The change of change.eco, with the one buffered load moved from state[0] to state[1]: in these
# netlists state[1] drives 8 loads and state[0] 4 or 6.
#
#   gate KIND NAME PIN=NET ...       a new gate on the nearest free spare of KIND
#   pin NAME scan_next NET           the scan-data input that follows the flop of NET in its chain
#   pin NAME load NET to REGISTER    the input on NET whose logic reaches the D input of REGISTER
#   cut NAME NET                     the pin found as NAME taken off its net and put on NET
#
# Nets named eco_* are new. A flop's Q keeps its scan-chain net, which the name
# given for Q then stands for. Existing nets are named as in the RTL, and the
# cut pins are found on the base (flow/metal_eco.tcl).

# state[1] is at the fanout limit of 8, so its scan-chain load moves behind a buffer that also feeds the change
gate buf   state1_copy     A=u_packet.state[1] X=eco_state1
pin  state1_next     scan_next u_packet.state[1]
cut  state1_next     eco_state1

# mode load: state DECODE, the grid-size type alone, no open group
gate nor2  state_low       A=eco_state1 B=u_packet.state[2] Y=eco_state_low
gate nor2  other_types     A=u_packet.is_event B=u_packet.is_matrix Y=eco_other_types_clear
gate nand2 decode_n        A=eco_state_low B=eco_other_types_clear Y=eco_decode_n
gate nand2 grid_n          A=u_packet.state[0] B=u_packet.is_grid Y=eco_grid_n
gate nor2  decode_grid     A=eco_decode_n B=eco_grid_n Y=eco_decode_grid
gate inv   decode_grid_n   A=eco_decode_grid Y=eco_decode_grid_n
gate nor2  mode_load       A=eco_decode_grid_n B=u_packet.group_open Y=eco_mode_load

# mode register, cleared by the decoder's reset
gate mux2  mode_hold       A0=eco_mode A1=u_packet.header_flag S=eco_mode_load X=eco_mode_hold
gate inv   mode_hold_n     A=eco_mode_hold Y=eco_mode_hold_n
gate nor2  mode_next       A=u_reset.rst[1] B=eco_mode_hold_n Y=eco_mode_next
gate flop  mode            D=eco_mode_next Q=eco_mode

# close flag: the group-end flag or the mode, into the decoder's close term
# The RTL reads the group-end flag only in the close term, so its one load that reaches group_open is that term.
gate nor2  close_flag_n    A=u_packet.header_flag B=eco_mode Y=eco_close_flag_n
gate inv   close_flag      A=eco_close_flag_n Y=eco_close_flag
pin  close_term      load u_packet.header_flag to u_packet.group_open
cut  close_term      eco_close_flag
