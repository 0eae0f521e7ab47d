include = ["signoff/gmvc_eco.limits.toml", "signoff/gmvc.shared.toml", "signoff/gmvc.sources.toml"]
design = "designs/gmvc_eco.json"

# Folder of the top's ECO output, whose start/ holds the copy of the released layout that the ECO
# began from, the bank whose views and GDS the top's checks read, and the sign-off run that judged it
[vars]
top = "build/eco_top"
bank = "build/gmvc_bank"
bank_report = "build/signoff/gmvc_bank/report.json"
synth = "build/gmvc/gmvc.synth.v"

# Power on the bench workload at the 1.1 GHz grade, release 1.1's energy a cycle
[[goal]]
figure = "power_mw"
max = 187.0

[files]
synth = "$synth"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

# The bank partition, hardened, with the abstract and timing models written from its routed layout
[[macro]]
name = "gmvc_bank"
lef = "$bank/views/gmvc_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$bank/views/gmvc_bank_ss.lib", typical = "$bank/views/gmvc_bank_tt.lib", fast = "$bank/views/gmvc_bank_ff.lib" }
report = "$bank_report"

# Metal-only change: every cell of the released top in its place, fill included
[frozen]
start = "$top/start/6_final.def"
keep = ["base_layers"]
