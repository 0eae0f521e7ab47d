# Top rehearsal held to its own start copy: the base layers alone
[frozen]
start = "$top/start/6_final.def"
keep = ["base_layers"]
