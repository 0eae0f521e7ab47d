# Rehearsal of the spare-cell ECO on the routed top
# Four inverter pairs, each from its own spare group, on clk nets with over 700 ps of setup slack
# at the slow corner and positive hold at the fast one. Two inversions in series leave the
# function as it was.

# Group 5, both loads
insert_inverter_pair _04786_ spare_g005_inv_0 spare_g005_inv_1

# Group 13, four register inputs
insert_inverter_pair _32177_ spare_g013_inv_0 spare_g013_inv_1

# Group 17, one register input
insert_inverter_pair _19545_ spare_g017_inv_0 spare_g017_inv_1

# Group 26, the logic load alone, the hold buffer stays on the register
insert_inverter_pair _01434_ spare_g026_inv_0 spare_g026_inv_1 _38821_/A
