# Top held to release 1.2: the same cells in the same places, connections, pin shapes and outline
[frozen]
start = "build/gmvc/6_final.def"
keep = ["base_layers", "netlist", "pins", "outline"]
