# Rehearsal of the spare-cell ECO on the routed top of release 1.4
# Four inverter pairs, each from its own spare group, on clk nets with over 700 ps of setup slack at
# the slow corner and positive hold at the fast one. Two inversions in series keep the function.

# Group 18, the one load, D of u_fill_server.flight[31]
insert_inverter_pair _31333_ spare_g018_inv_0 spare_g018_inv_1

# Group 23, the one load, D of u_fill_server.product_carry[6]
insert_inverter_pair _19444_ spare_g023_inv_0 spare_g023_inv_1

# Group 24, the one load, D of u_fill_server.product_carry[340]
insert_inverter_pair _19778_ spare_g024_inv_0 spare_g024_inv_1

# Group 26, the one load, D of u_fill_server.product_carry[278]
insert_inverter_pair _19716_ spare_g026_inv_0 spare_g026_inv_1
