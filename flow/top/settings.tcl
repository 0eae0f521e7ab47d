# Top-level layout settings

# Inputs
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir [expr {[info exists ::env(TOP_RESULTS)] ? $::env(TOP_RESULTS) : "build/gmvc"}]
set reports_dir $results_dir/reports
set netlist_file $::env(TOP_NETLIST)
set sdc_file $::env(TOP_SDC)
set bank_lef $::env(BANK_LEF)
set bank_libs [expr {[info exists ::env(BANK_LIBS)] ? $::env(BANK_LIBS) : ""}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $results_dir $reports_dir

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lefs [lmap name {fakeram_256x64 fakeram7_128x64} { string cat $platform_dir/lef/$name.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
set sram_libs [lmap name {fakeram_256x64 fakeram7_128x64} { string cat $platform_dir/lib/NLDM/$name.lib }]
set rc_script $platform_dir/setRC.tcl

# Site and track grids (um)
# The kit's tracks are kept but for M6, whose offset the floorplan takes from the partition.
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set m4_offset 0.012
set m4_pitch 0.048
set m5_offset 0.012
set m5_pitch 0.048
set m6_pitch 0.064

# Floorplan: partitions
set bank_master gmvc_bank
set bank_places {
  u_bank0 south-west R0
  u_bank1 south-east MY
  u_bank2 north-west MX
  u_bank3 north-east R180
}

# Floorplan: direction of the spine between the partitions
set spine_direction vertical

# Floorplan: outer margin from the die edge to the partitions (um)
# A 320 um die around two 100 um partitions and a 110 um spine leaves 5 um a side. The figure
# is rounded down to 4.32, a multiple of both the row height and the M4 pitch, so that the core
# origin sits on both grids.
set edge_margin 4.32

# Floorplan: channel between the two partitions of one side (um)
# The limit is 12 um. The north partitions move up by less than 0.192 um to meet the M4 and M6
# tracks, so the channel comes out between 10.0 and 10.2 um.
set channel_width 10.0
set channel_limit 12.0

# Floorplan: SRAM columns in the north of the spine
# Each pair is a column whose pins face east (MY), a pin channel, and a column whose pins face
# west (R0), and the two pairs stand back to back. The 128x64 pair holds the descriptor table
# and the 256x64 pair the displacement store. Three 128x64 (65.0 um) or two 256x64 (84.1 um)
# make one column, filled in order of instance name. The limit allows for the stacking gap below.
set sram_columns {
  west_outer fakeram7_128x64 MY 3
  west_inner fakeram7_128x64 R0 3
  east_inner fakeram_256x64  MY 2
  east_outer fakeram_256x64  R0 2
}
set sram_width 16.72
set column_limit 84.096

# Floorplan: gaps between SRAMs (um)
# M4 shapes wider than 0.024 um need 0.072 um to other M4, and the SRAMs' obstructions reach
# their outline. Columns that stand back to back keep at least that apart. Within a column the
# gap is two M4 tracks, the least that keeps the pins on track, because the obstructions, the
# VSS stripe on the lower edge and the rd_out[0] pin 0.048 um above it would otherwise stand too
# close to the SRAM below.
set back_gap 0.072
set stack_gap 0.096

# Floorplan: set-backs of the columns (um)
# Eight microns from each spine wall keep the north partitions' pin fields and the wires that
# leave them clear. The band above the columns holds the load-port registers under the ld_
# pins.
set wall_setback 8.0
set north_setback 8.1

# Floorplan: pin channel between the columns of one pair (um)
# 12.96 um is 240 sites. After a 1.08 um halo on each side the channel keeps 10.8 um of rows
# for the fill server's registers at the SRAM pins.
set pin_channel 12.96

# Floorplan: spine width (um)
# Two pairs of columns and a set-back on each side: 2 x 8.0 + 4 x 16.72 + 2 x 12.96 = 108.8 um.
# The east partitions' snap to the site grid adds less than one site. At about 40% of the rows
# after placement the spine has room for the clock tree and hold buffers still to come.
set spine_width [expr {2 * $wall_setback + 4 * $sram_width + 2 * $pin_channel}]

# Floorplan: SRAM grid in y (um)
# 2.16 um is a common multiple of the row height and the M4 pitch, so every column starts on a
# row boundary and its M4 pins sit on M4 tracks.
set macro_y_grid 2.16

# Floorplan: halo around every macro (um)
# Rows stop 20 sites to the side of each SRAM and partition, and 2 rows above and below.
set macro_halo {1.08 0.54}

# Floorplan: pins by interface
# Requests, responses and clk enter from the south around the spine's centre line, loads from
# the north, and the ring, scan and reset pins from the west through the west channel.
set south_pins {req_* rsp_*}
set north_pins {ld_*}
set west_pins {ring_in* ring_out* ring_rst_n scan_* rst_n}
# Every pin's layer, place and size, as release 1.3's layout has them
set pin_list flow/outline_1.3.txt

# Power grid: straps (um)
# Rails, then M5 and M6 straps in the spine, M7 straps over the whole die that land on the
# partitions' M6 straps, and the M8 and M9 mesh. Each pitch is a whole number of tracks
# (112 on M5, 84 on M6, 55 on M7, 156 on M8 and M9), and the straps snap to tracks. At
# 12.48 um every 16 um bump pad covers at least one M9 strap of each net.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.376 offset 1.5}
set m6_strap {width 0.288 spacing 0.096 pitch 5.376 offset 1.5}
set m7_strap {width 0.544 spacing 1.216 pitch 3.52 offset 2.0}
set m8_strap {width 1.6 spacing 4.64 pitch 12.48 offset 3.0}
set m9_strap {width 1.6 spacing 4.64 pitch 12.48 offset 3.0}

# Power grid: via cut pitches (um)
# The generated V6 arrays stand 34 nm apart where the deck wants 45 nm, and V8 arrays need a
# pitch of 0.114 to stream clean.
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
# Length of the M4 landings under the SRAM supply vias, longer than the 0.480 um that M4.W.3
# flags on a piece as tall as the 0.096 um stripe.
set m4_landing_length 0.504

# Power grid: resistance of M8 and M9 (kOhm/um)
# The platform gives these layers none, and drop analysis stops without it. The figures are
# those of the extraction rules.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Power grid: supply sources (um)
# The bumps form a checkerboard of VDD and VSS at half the bump pitch, so each rail has a bump
# every 50 um along both axes. Every M9 strap of the bump's net under its 16 um pad is a feed.
set bump_pitch 50.0
set bump_pad 16.0
set source_step 2.0
set supply_voltage 0.63

# Placement: routing layers
# The partitions own M1 to M6 under their outline and the top routes signals up to M7. M8 and
# M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement: cells kept out of repair
# The fractional drive strengths have poor pin access, and the Q-output flops have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Placement: taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement: scan
# Each flop is swapped for its scan twin of the same drive and threshold. The reset
# synchronizers' flops have an asynchronous clear and no twin, and stay off the chains.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
# Chain numbers of each clock. The clk flops are split into ten chains of equal length.
set scan_chains {
  clk {0 1 2 3 4 5 6 7 8 9}
  ring_clk {10}
}
# Height of the bands that each chain sweeps through, alternating direction, in rows
set scan_band_rows 2
set scan_exclude {u_core_reset.* u_ring_reset.*}
set synchronizer_first_stage {*meta*}

# Placement: spare cells
# Groups on a grid over the spine and channels, for changes in the metal layers alone. Each
# group has the gates below, a scan flop on clk with D tied low, and a tie cell for the inputs.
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
set spare_pitch 30.0

# Placement: density and port buffers
# A target near the spine's own fill spreads the logic over the whole spine instead of packing
# it around the partition pins, which leaves room for the crossbar's wires.
set place_density 0.45
set port_buffer BUFx2_ASAP7_75t_R
# Port buffers may be taken out by setup repair where a port path runs close to its budget.
set port_buffers_kept 0
set buffer_masters BUF*

# Placement: setup margin (ps)
# Repair aims 60 ps past zero with ideal clocks, for the skew of the clock tree. Release 1.3's
# worst path lost 56 ps from placement to the tree. The tree stage repairs to 20 ps again, which
# covers the 16 ps that global routing took after it.
set setup_margin 60

# Clock tree: slew, load and fanout repair behind the tree
set tree_repair_design_options {}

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
# A slew limit below the cells' own (ps), for the repair after routing alone; empty keeps theirs.
set post_route_max_transition ""

# Outline
# The settings above are the base outline's. Another outline's file changes only what differs.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
if {$outline ne "base"} {
  source [file join [file dirname [info script]] outline_$outline.tcl]
}
