# Rehearsal of the spare-cell ECO on the routed bank of release 1.4
# Four inverter pairs, each from its own spare group, on nets with 695 ps or more of setup slack at
# the slow corner and positive hold at the fast one. Two inversions in series keep the function.

# Group 4, the one load, a NAND2 before the ring output register on ring_clk
insert_inverter_pair _08476_ spare_g004_inv_0 spare_g004_inv_1

# Group 8, the one load, an AO32 input
insert_inverter_pair _09959_ spare_g008_inv_0 spare_g008_inv_1

# Group 17, the one load, D of u_decoder.shift_s2[0]
insert_inverter_pair _07553_ spare_g017_inv_0 spare_g017_inv_1

# Group 21, the one load, D of u_mshr.fw_word[12]
insert_inverter_pair _14122_ spare_g021_inv_0 spare_g021_inv_1
