include = ["signoff/gmvc_eco.limits.toml", "signoff/gmvc.shared.toml", "signoff/gmvc_eco.$kept.toml"]
design = "designs/gmvc_eco.json"

# Folder of the top's ECO output, the ECO'd bank whose views and GDS the top's checks read,
# the sign-off run that judged that bank, and the parts of the top held to release 1.2
[vars]
top = "build/gmvc_eco"
bank = "build/gmvc_bank_eco"
bank_report = "build/signoff/gmvc_bank_eco/report.json"
kept = "frozen"

# Power on the bench workload, release 1.1's target (18% under release 1.0)
[[goal]]
figure = "power_mw"
max = 170.0

# The top's own netlist is release 1.2's, since the change lies inside the bank
[files]
synth = "build/gmvc/gmvc.synth.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

# The ECO'd bank partition, with the abstract and timing models written from its routed layout
[[macro]]
name = "gmvc_bank"
lef = "$bank/views/gmvc_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$bank/views/gmvc_bank_ss.lib", typical = "$bank/views/gmvc_bank_tt.lib", fast = "$bank/views/gmvc_bank_ff.lib" }
report = "$bank_report"
