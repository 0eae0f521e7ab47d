# Release 1.3: the bank node's parity-error count (counter 4) saturates at 0xFFFF
#
# Counter 4's registers u_ring.u_node.counter[79:64] sit behind clock gate clockgate$_5, whose
# enable is _05050_ = NAND2(_00586_, net240) in _22101_, that is event_seen[4] OR the clear
# (net240 is low while reset or clear_counters holds the counters at zero).
# The patched RTL gates the event with NOT all-ones:  enable = event_seen[4] & ~&counter[4] | clear.
# Terms the routed netlist already computes:
#   _00586_  QN of u_ring.u_node.event_seen[4], the event inverted
#   _06401_  ~&counter[78:64], the incrementer's carry term for bit 79 (_23452_ OR2)
#   _00573_  QN of counter[79]
# so ~&counter[79:64] = _06401_ | _00573_, and the NAND2's first input becomes
#   ~(event_seen[4] & ~&counter[79:64]) = OAI22(_06401_, _00573_, event_seen[4], 0).
# Both spares come from group 4, beside the carry term and counter[79]; the OAI22's B2 stays on
# the group's tie.
net eco_parity_event
net eco_parity_event_gate_n
connect spare_g004_inv_0 A _00586_
connect spare_g004_inv_0 Y eco_parity_event
connect spare_g004_oai22 A1 _06401_
connect spare_g004_oai22 A2 _00573_
connect spare_g004_oai22 B1 eco_parity_event
connect spare_g004_oai22 Y eco_parity_event_gate_n
connect _22101_ A eco_parity_event_gate_n
