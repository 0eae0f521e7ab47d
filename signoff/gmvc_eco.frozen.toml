# Top held to release 1.2's netlist: its ports, every cell and connection, its clock tree and logic
# The top's own layout is release 1.2's, since the change lies inside the bank, so its DEF is held to 1.2's
# checksum by make eco-release-top, which covers base layers, pin shapes and outline. A comparison of
# that DEF with itself shows nothing.
[frozen]
start = "build/gmvc/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
