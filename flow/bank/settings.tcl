# Bank partition settings

# Design and inputs
set design gmvc_bank
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(BANK_NETLIST)
set sdc_file $::env(BANK_SDC)
set out_dir [file normalize [expr {[info exists ::env(BANK_OUT)] ? $::env(BANK_OUT) : "build/gmvc_bank"}]]
set threads 4

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# Synthesis maps to RVT and LVT. SLVT is loaded for timing repair only. Besides the platform's
# fractional drives, repair keeps off flops without a scan twin, latches and clock gates.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN*}

# Floorplan: core size
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
# The core is held at release 1.3's rows and sites, so that the partition keeps its outline and
# pin places whatever the netlist's area. A new netlist must still fill it to the starting
# utilization of cells, taps and macros at synthesis, within a point.
set core_rows 366
set core_sites 1832
set target_utilization 0.53
# Least margin between core and die. The core's lower-left corner sits on the site grid counted
# from the die's corner, and the die grows past the upper margins to stay on the symmetric track grid.
set core_margin 1.0

# Floorplan: macros
# Roles of the three SRAMs, found by instance name. The two vertex ways share the west column,
# so that their read data meet at the way select.
set macro_roles {
    way0 *way0_sram*
    way1 *way1_sram*
    tag  *tag_sram*
}
# Every SRAM is mirrored so that its pins, on the left edge of the LEF, face east into the logic.
set macro_orientation MY
set macro_height 42.0
set macro_width 16.72
# Centre of the first signal pin above the macro's lower edge; pins repeat every 0.288 um.
set macro_pin_offset 0.060
# The M4 supply stripes stop this far short of the macro's side edges.
set macro_stripe_inset 0.048
# Least gap between the stacked way SRAMs; the real gap is the next one that keeps rows and pins on grid.
set way_gap 1.0
# Logic channel between the west column's pins and the back of the tag SRAM.
set tag_channel 20.0
# Rows are cut this far from every macro (x, y).
set macro_halo {2.0 1.08}
# A channel narrower than this between two macros, or a macro and the core edge, gets a hard blockage.
set narrow_channel 5.0

# Floorplan: tracks
# Offsets count from the die's lower-left corner. M4, M5 and M6 are laid so that their grids map
# onto themselves under MX and MY, as long as the die is a whole number of pitches wide and high.
set m4_track {0.000 0.048}
set m5_track {0.024 0.048}
# M6 keeps the first and third track of every three for the partition. The middle track of
# each group (0.096 + k * 0.192) belongs to the top in every orientation.
set m6_pitch 0.064
set m6_group 0.192
set m6_tracks {0.032 0.160}
set m6_top_track 0.096
# The die height must be an odd number of M6 groups, so that a strap lies on the centre line.
set die_height_step 0.192
# The die width must be an odd number of M5 pitches, so that a strap lies on the centre line.
set die_width_step 0.048

# Floorplan: pins
set pin_edge east
set pin_layers {M4 M6}
set pin_length 0.192
set pin_width {M4 0.024 M6 0.032}
# Every other M4 track takes a pin; M6 takes both partition tracks of a group.
set m4_pin_step 2
# Pins keep this far from the north corner.
set pin_corner_space 1.0
# The functional pins fill the east edge from the north corner in this order, with clk first.
set functional_ports {
    clk
    lk_valid lk_key lk_fill lk_slot lk_vtx lk_credit
    rs_valid rs_kind rs_slot rs_vtx rs_mshr rs_vertex
    ms_valid ms_mshr ms_key ms_fill ms_credit
    fl_valid fl_record
}
# The slow ports follow after a gap, on the same edge.
set control_gap 2.0
set control_ports {
    rst_n ring_rst_n
    ring_clk ring_in ring_out
    scan_en scan_mode
}
# The scan pins follow, the ring chain's first. Each clk chain's pair stands on the east edge
# at the height of its strip of flops, or just below the pins above it.
set chain_pin_gap 1.0

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
# Straps alternate VDD and VSS at this spacing, centre to centre, from a strap on each centre line.
# M5 runs at half the M6 step: at the M6 step the rows east of the SRAM halo were fed from one
# side over 5 um, and VDD dropped 0.57% against the partition's 0.5%.
set m5_strap_width 0.216
set m5_strap_step 1.344
# A 0.160 um M6 strap on a top track covers exactly one group of three tracks.
set m6_strap_width 0.160
set m6_strap_step 2.688
# M6 tracks this close to a strap centre stay free of pins.
set m6_strap_keepout 0.130
# Cut pitches of the via arrays, at least the cut plus the deck's 33 nm space on V4 and V5.
set m4_m5_cut_pitch 0.072
set m5_m6_cut_pitch 0.072
# Length of the M4 landings under the SRAM pads. M4.W.3 flags a piece as tall as the 0.096 um
# stripe up to 0.480 um long.
set m4_landing_length 0.504

# Placement: taps
set tap_master TAPCELL_ASAP7_75t_R
# Taps repeat every 50 um in a row, staggered by 25 um between rows, so no cell is more than
# 25 um from a tap along either well, against the kit's 30 um.
set tap_distance 25

# Placement: scan
# Functional flops and their scan twins. DFFASRHQN, the one flop with an asynchronous clear,
# has none, so reset synchronizer flops stay off the chains.
set scan_twins {
    {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
    {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFLx\1_ASAP7_75t_\2}
}
set scan_enable_port scan_en
# Chain numbers of each clock. The clk flops are split into four chains of equal length.
set scan_chains {clk {0 1 2 3} ring_clk {4}}
# First stages of the two-stage synchronizers; no chain may end on one.
set sync_first_stage {*meta*}
# Height of the bands that each chain sweeps through, alternating direction.
set scan_band 6.0

# Placement: spare cells
# Groups on a grid over the core, for changes in the metal layers alone. Each group has the
# gates below, a scan flop on clk with D tied low, and a tie cell for the inputs.
set spare_cells {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    buf     BUFx4_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    xor2    XOR2x2_ASAP7_75t_R
    ao22    AO22x1_ASAP7_75t_R
}
set spare_flop {flop SDFHx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 20.0

# Placement: global and detailed
set place_density 0.62
set repair_buffer_cell BUFx4_ASAP7_75t_R

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# Routing: fill
# Each gap takes a filler of the threshold voltage beside it, so all three flavours are offered.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Repair after routing (ps)
# Repair runs only where extracted setup fails or hold falls under its margin. Hold is aimed 5 ps
# past zero, because flat timing has read hold inside a partition up to 6 ps worse than the
# partition alone.
set post_route_setup_margin 0
set post_route_hold_margin 5

# Outline
# The settings above are the base outline's. Another outline's file changes only what differs.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
if {$outline ne "base"} {
    source [file join [file dirname [info script]] outline_$outline.tcl]
}
