# Release 1.4 metal fix on the routed 1.3 database
#
# Each input is the net on a pin of the 1.3 design, which has the same name in the synthesized
# netlist and in the database. Each gate names its function, the instance it must sit beside,
# its inputs and the net it drives. On the database a gate takes the nearest free spare of its
# function, and in the synthesized netlist a new cell of the spare's type.

# Inputs
# The res_valid flop gives only QN, so its net carries the complement. u_ctrl._4143_ is low
# when the read index is that of STATUS (0x008), and u_ctrl._5711_ gives bit 4 of the read mux
# ahead of the read error and enable terms.
eco_input res_valid_n {u_fuse.res_valid$_SDFFE_PP0P_ QN}
eco_input status_read_n {u_ctrl._4143_ Y}
eco_input read_value_bit4 {u_ctrl._5711_ Y}

# STATUS[4] RESULT_VALID
# The buffer sits at the res_valid flop and drives the long wire to the control unit, so that
# the flop's own outputs, res_valid among them, see one short load more.
eco_gate eco_res_valid_n buf {u_fuse.res_valid$_SDFFE_PP0P_} {A res_valid_n}
eco_gate eco_result_valid_read nor2 u_ctrl._5712_ {A status_read_n B eco_res_valid_n}
eco_gate eco_read_bit4 or2 u_ctrl._5712_ {A eco_result_valid_read B read_value_bit4}
eco_connect u_ctrl._5712_ A1 eco_read_bit4

# Map version 0x03
# ID[8] moves from its tie-low to the tie-high beside it.
eco_version_bit 0 1
