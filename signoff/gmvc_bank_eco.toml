include = ["signoff/gmvc_bank_eco.limits.toml", "signoff/gmvc_bank.shared.toml"]
design = "designs/gmvc_bank_eco.json"

# Folder of the ECO stage's output, whose start/ holds the copy of the released layout that the
# ECO began from, and the netlist that the edits must match: the base synthesis for an edit that
# keeps the function, else the synthesis of the patched RTL (-D synth=build/eco/synth/gmvc_bank.synth.v)
[vars]
eco = "build/gmvc_bank_eco"
synth = "build/gmvc_bank/gmvc_bank.synth.v"

# Power on the bench workload at the 1.1 GHz grade, release 1.1's energy a cycle
[[goal]]
figure = "power_mw"
max = 28.6

# Hit latency of bank 0, the copy that the gate-level runs simulate as a netlist, and throughput
[[goal]]
figure = "bench_max_hit_latency_bank0_cycles"
max = 8

[[goal]]
figure = "bench_min_distinct_bank_triangles_per_kcycle"
min = 1000

[files]
synth = "$synth"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Metal-only change: every cell of the released bank in its place, fill included
[frozen]
start = "$eco/start/6_final.def"
keep = ["base_layers"]
