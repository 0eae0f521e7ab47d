# Rehearsal of the spare-cell ECO on the routed bank
# Four inverter pairs, each from its own spare group, on nets with over 600 ps of setup slack
# at the slow corner. Two inversions in series leave the function as it was.

# Group 3, every load
insert_inverter_pair _11365_ spare_g003_inv_0 spare_g003_inv_1

# Group 7, every load
insert_inverter_pair _12187_ spare_g007_inv_0 spare_g007_inv_1

# Group 16, every load
insert_inverter_pair _14174_ spare_g016_inv_0 spare_g016_inv_1

# Group 12, the hold buffer alone of the three loads
insert_inverter_pair _03031_ spare_g012_inv_0 spare_g012_inv_1 hold2996/A
