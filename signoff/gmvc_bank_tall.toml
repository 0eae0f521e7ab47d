include = ["signoff/gmvc_bank_tall.limits.toml", "signoff/gmvc_bank_tall.shared.toml"]
design = "designs/gmvc_bank.json"

# Power on the bench workload at the 1.1 GHz grade, release 1.1's energy a cycle
[[goal]]
figure = "power_mw"
max = 28.6

[files]
synth = "build/gmvc_bank/gmvc_bank.synth.v"
def = "build/gmvc_bank_tall/6_final.def"
gds = "build/gmvc_bank_tall/6_final.gds"

# The bank's parity-error count wraps at 0xFFFF instead of saturating
[[fault]]
patch = "tests/faults/parity_count_wraps.patch"
fails = "bench"

# The core reset leaves the bank's parity-error count, which clear_counters still clears
[[fault]]
patch = "tests/faults/parity_count_survives_core_reset.patch"
fails = "bench"
