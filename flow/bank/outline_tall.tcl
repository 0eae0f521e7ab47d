# Bank partition settings of the tall outline

# Floorplan: pins
# Every copy faces the band with its north edge, so the signal pins move there. Only the vertical
# layers serve that edge. M5 takes every other partition track clear of the straps, and M3 every
# other track of a grid at 0.012 + 0.036k um from the die's corner, which maps onto itself under
# MY because the die is 2,806 M3 pitches wide plus one track width.
set pin_edge north
set pin_layers {M5 M3}
set pin_width {M5 0.024 M3 0.018}
set pin_tracks {M5 {0.024 0.048} M3 {0.012 0.036}}
set pin_step {M5 2 M3 2}
set m3_track {0.012 0.036}
# Half a strap, the layer's spacing and half a wire, measured from a strap's centre. M3 keeps off
# the via stacks that join the M5 straps to the rails.
set pin_keepout {M5 0.144 M3 0.135}
# The field starts at the north-east corner, next to the channel in every copy. Fill record and
# lookups lie innermost, then results and miss requests, then the slow ports and the scan pins.
set functional_ports {
    clk
    fl_valid fl_record
    lk_valid lk_key lk_fill lk_slot lk_vtx ms_credit
    rs_valid rs_kind rs_slot rs_vtx rs_mshr rs_vertex lk_credit
    ms_valid ms_mshr ms_key ms_fill
}
