include = ["signoff/gmvc.limits.toml", "signoff/gmvc.shared.toml", "signoff/gmvc.sources.toml"]
design = "designs/gmvc.json"

# Power on the bench workload at the 1.1 GHz grade, release 1.1's energy a cycle
[[goal]]
figure = "power_mw"
max = 187.0

[files]
synth = "build/gmvc/gmvc.synth.v"
def = "build/gmvc/6_final.def"
gds = "build/gmvc/6_final.gds"

# The bank partition, hardened, with the abstract and timing models written from its routed layout
[[macro]]
name = "gmvc_bank"
lef = "build/gmvc_bank/views/gmvc_bank.lef"
gds = "build/gmvc_bank/6_final.gds"
lib = { slow = "build/gmvc_bank/views/gmvc_bank_ss.lib", typical = "build/gmvc_bank/views/gmvc_bank_tt.lib", fast = "build/gmvc_bank/views/gmvc_bank_ff.lib" }

# The fill server skips a read while the macro still holds the word, which needs the SRAM gates
[[fault]]
patch = "tests/faults/sram_gate_open.patch"
fails = "bench"

# The bank's parity-error count wraps at 0xFFFF instead of saturating
[[fault]]
patch = "tests/faults/parity_count_wraps.patch"
fails = "bench"

# The core reset leaves the bank's parity-error count, which clear_counters still clears
[[fault]]
patch = "tests/faults/parity_count_survives_core_reset.patch"
fails = "bench"
