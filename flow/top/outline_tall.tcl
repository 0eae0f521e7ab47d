# Top-level layout settings of the tall outline

# Floorplan: partitions
# The band runs west to east between the two rows, and every copy faces it with its pin edge.
set bank_places {
  u_bank0 south-west R0
  u_bank1 south-east MY
  u_bank2 north-west MX
  u_bank3 north-east R180
}
set spine_direction horizontal

# Floorplan: band between the partition rows (um)
# The spine's area of about 23,200 um2 over the band's 212 um of width. The die then comes out
# near 221 x 322 um, inside the 224 x 330 um slot.
set band_height 110.0

# Floorplan: SRAM pairs in the band
# Each pair is a column whose pins face east (MY), the pin channel and a column whose pins face
# west (R0). The descriptor pair stands west of the partition pin fields and the displacement
# pair east of them, so that the wires leaving the fields and the fill server between them keep
# the band's centre.
set sram_pairs {
  west fakeram7_128x64 3
  east fakeram_256x64  2
}
# Each pair keeps this far from the core's side edge, for the west pins' wires.
set pair_setback 8.0

# Floorplan: pins
# Requests, responses and clk enter from the south, centred on the south channel, and loads
# from the north, centred on the north channel. Both cross a partition row on M7, on the free
# tracks between the straps. The ring, scan and reset pins enter the band's west end on M4.
set crossing_pin_layer M7
set crossing_pin_size {0.032 0.256}
set west_pin_layer M4
set west_pin_step 2

# Floorplan: M3 track pitch (um)
# The top's M3 tracks are laid again from the west copy's pins, at the kit's pitch.
set m3_pitch 0.036

# Placement: port buffers
# Setup repair took the buffers off req_valid and rsp_ready, whose paths run closest to their
# budgets across the partition row, and sign-off wants a buffer between each port and its logic.
set port_buffers_kept 1

# Clock tree: slew repair margin (percent)
# Setup repair rebuffers the free scan enable into the channels, and the extracted slew at 15 SE
# pins came out up to 4.5% over the SS limit.
set tree_repair_design_options {-slew_margin 10}

# Repair after routing: slew limit (ps)
# Sign-off read the extracted slew at scan enables in the channels up to 18% above this flow's
# extraction (337 ps against 286 ps), over the cells' 320 ps, so the repair aims at 260 ps.
set post_route_max_transition 260
