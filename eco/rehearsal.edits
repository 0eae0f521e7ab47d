# Rehearsal of the spare-cell ECO on the routed bank
# Four inverter pairs, each from its own spare group, on nets with over 700 ps of setup slack
# at the slow corner. Two inversions in series leave the function as it was.

# Group 5, every load
insert_inverter_pair _11033_ spare_g005_inv_0 spare_g005_inv_1

# Group 8, every load
insert_inverter_pair _08127_ spare_g008_inv_0 spare_g008_inv_1

# Group 12, every load
insert_inverter_pair _12187_ spare_g012_inv_0 spare_g012_inv_1

# Group 22, every load
insert_inverter_pair _14180_ spare_g022_inv_0 spare_g022_inv_1
