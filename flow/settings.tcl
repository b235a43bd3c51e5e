# PLATFORM

set top_module fbc

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach part {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $part $vt]
  }
}

set regfile_master fakeregfile_64x64
set store_master fakeram7_64x256
set macro_lefs {}
foreach master [list $regfile_master $store_master] {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# CLOSURE
# No stage reads this section: it gives the reasons for the settings that the
# derivative's layout at 841.7 ps keeps, from its reports (runs 26 to 28).
# - repair(setup_margin) 5 ps and repair(hold_margin) 10 ps: kept from 1.4. The
#   flow ends at +28.4 ps setup (SS) and +9.8 ps hold (FF); sign-off's figures
#   are in run 28.
# - eco margins 2 and 5 ps: the scripted ECO stage found nothing over them.
# - SLVT: chosen by slack in synthesis and repair, not restricted to cones.
# - place(density) 0.65: kept; the engine slots end at 66 to 67% density, under
#   the floorplan rule's 70%.
# - Regions: each engine held to its slot, and the input stage, DPCM coder and
#   ring slice to the west band, as fences through global placement (run 26),
#   lifted before legalization.
# - Route adjustments: M2 0.45, M4-M7 0.1 (see ROUTING).
# - Clock tree: the 28 ps bound of 1.4 (cts(max_skew)); the final spread is
#   20.0 ps at SS against the specification's 30 ps.
# - Spares: as in 1.4, added after global placement and held FIRM.

# FLOORPLAN

# Core area = (cell area x (1 + scan) + macro area) / utilization, at width = 1.6 x height.
# The flops' scan twins are not in the netlist yet, so scan is allowed for here.
# The compact outline is fixed first and the utilization derived from it: the
# folded design's netlist at 841.7 ps holds 6,252.5 um2 of cells, which with the
# 4,282.6 um2 of macros fills 62.6% of a 168.48 x 105.84 um core.
set floorplan(utilization) 0.626
set floorplan(aspect) 1.6
set floorplan(scan_allowance) 0.10

# Fixed outline {width height} of the core in um; empty derives it from the netlist.
# Both sides are whole steps (78 and 49), and the die of 172.80 x 110.16 um keeps
# to 19,036 um2.
set floorplan(core) {168.48 105.84}

# The core starts on a common step of the 0.27 um rows and the 0.048 um M4 tracks,
# so macros can sit on both and have their M4 pins on track.
set floorplan(step) 2.16
set floorplan(margin) 2.16

# MACROS

set macros(engine_pattern) {^(.*u_engine[^./]*)[./]}
set macros(raw_pattern) {*raw*}
set macros(candidate_pattern) {*cand*}

# Engine slots {west south east north} in um from the core's south-west corner, on
# whole sites and rows: a south row of three and a north row of two, of about the same
# area (1,913 and 1,897 um2), east of the west band. Engine k takes slot k, its regfile
# flush with the slot's core edge with its pin edge at the slot's middle, since the
# placer centres an engine's logic on the regfile's pins. The row boundary carries the
# pixel bus from the west pins. East of the slots the packer band, the stores and the
# output channel follow.
set macros(engine_slots) {
  {12.96  0      42.984  63.72}
  {42.984 0      73.008  63.72}
  {73.008 0      103.032 63.72}
  {12.96  63.72  57.996  105.84}
  {57.996 63.72  103.032 105.84}
}

# Units held to a region of their own during global placement {name pattern box}: the
# input stage and the DPCM coder in the west band beside the pixel pins, with the ring
# slice, whose configuration registers feed the input stage's tile arithmetic.
set macros(unit_regions) {
  west_band {^u_(input|dpcm|ring)[./]} {0 0 12.96 105.84}
}

# Both stores stand this far from the east edge, so that the output stage keeps a
# channel of its own beside its pins. The rows beside the stores are then 14.04 um
# long, just above the least that takes a tap.
set macros(output_channel) 15.12

# Rows stop this far from every macro; the pin edge gets a wider channel on top,
# kept free of placement for access wires and later hold buffers.
set macros(halo) 1.08
set macros(pin_channel) 4.32

# Macros flush with a core edge may leave up to this much to it, to stay on rows and tracks.
set macros(flush_tolerance) 1.08

# A row piece narrower than this beside a macro gets no tap.
set macros(min_row_width) 14.0
set macros(tap_distance) 25

# PINS

set pins(west) {s_axis_*}
set pins(east) {m_axis_*}
set pins(north) {ring_*}
set pins(south) {clk rst_n scan_en scan_mode scan_in* scan_out*}
set pins(horizontal_layers) {M4 M6}
set pins(vertical_layers) {M5}
set pins(west_pitch) 0.96
# Centres of the pixel pins above the core's south edge (the engine rows' boundary)
# and of the ring pins east of its west edge (over the west band).
set pins(west_centre) 63.72
set pins(north_centre) 6.48
# Pins that would meet a strap move on by tracks, so the east pitch leaves room for
# those moves.
set pins(east_pitch) 0.192
set pins(north_pitch) 0.192
set pins(south_pitch) 0.48

# GRID

# The drop limit is 3% a rail, 19 mV at the slow corner's 0.63 V. Sign-off loads the grid
# with about 69 mW of macros (Liberty power at 1.188 GHz plus 2 mW a regfile and 5 mW a
# store) and about 30 mW of cells, so the macros set the pitches. Per net:
#   cells: 3 uA/um2 on rails every 0.54 um, fed by M5 every 5.4 um: 0.2 mV along the rail
#   and 0.4 mV in the M2-M5 stack.
#   M6 every 5.4 um, fed through M6-M9 stacks by the M9 pins every 10.8 um. M8 runs
#   between the M6 straps, clear of the stacks, and under 1 um wide, since wider M8
#   needs 1 um of space that does not fit there.
#   regfile: 13 mA from 8.4 x 28 um. Over the one or two core M5 straps that cross it the
#   placed design dropped 38 mV, so each regfile gets M5 straps of its own every 1.08 um.
#   store: 13 mA over 33 x 47 um, crossed by six core M5 straps.
# After placement the worst drop is 10 mV, where M9 every 21.6 um gave 19 mV at a regfile.
set grid(rails) {M1 M2}
set grid(rail_width) 0.018
# The M5 offset puts a strap pair within 0.8 um of where the rows resume east of each
# regfile. At 0.3 and 0.6 the pair fell inside the regfile grid's halo, and the 5 um rail
# ends there dropped 4.8 and 5.8% under the units' clock gates after placement.
set grid(M5) {width 0.12 pitch 5.4 offset 1.1 spacing 0.072}
set grid(M6) {width 0.288 pitch 5.4 offset 0.513 spacing 0.096}
set grid(M8) {width 0.96 pitch 21.6 offset 2.7 spacing 0.5}
set grid(M9) {width 1.6 pitch 10.8 offset 5.4 spacing 1.0}
set grid(pin_layer) M9
set grid(regfile_M5) {width 0.12 pitch 1.08 offset 0.3 spacing 0.42}
set grid(regfile_halo) 0.5

# Via arrays between M6 and M7 and between M8 and M9 need wider cut pitches than
# the generator picks, or they break V6 spacing and the GDS wire check. The M6-M9
# stacks take a single column of cuts under the 1.6 um M9 straps, because four columns
# made M7 pads 1.3 um wide, over the deck's 0.64 um limit for M7 (M7.W.2).
set grid(connects) {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M9 {1.6 0.114}}
  {M8 M9 0.114}
}
set grid(macro_connect) {M4 M5}

# M8 and M9 have no resistance in the platform; these are the extraction rules' values.
set grid(layer_rc) {M8 8.4e-3 M9 8.9e-3}

# Macro power as sign-off counts it, for the drop estimated after placement at the
# slow corner's supply.
set grid(macro_power_mw) [dict create $regfile_master 8.4 $store_master 8.2]
set grid(slow_volts) 0.63
set grid(ir_limit_pct) 3.0

# SCAN

# Reset and crossing synchronizers stay out of the chains; their flops keep plain masters.
set scan(exclude) {*_reset.* *_reset_in_* *_sync.*}
set scan(clocks) {clk ring_clk}
set scan(chains) {clk 16 ring_clk 1}
set scan(enable) scan_en
set scan(in) scan_in
set scan(out) scan_out
set scan(leaf_loads) 40
set scan(leaf_buffer) BUFx4f_ASAP7_75t_L
set scan(trunk_buffer) BUFx12f_ASAP7_75t_L
set scan(port_buffer) BUFx2_ASAP7_75t_L

# SPARES

# Clusters of spare gates for metal-only changes, added after global placement. Every
# cluster holds the same LVT gates, whose inputs one tie cell of the cluster holds low;
# the AND-OR gate with an inverter serves as a two-input multiplexer. The cluster count
# makes the gates about 2% of the cell area, which puts every register well within
# 20 um of a cluster.
set spares(gates) {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
}
set spares(tie) TIELOx1_ASAP7_75t_L
set spares(area_share) 0.02

# Spare flops, of the design's scan flop type, only beside control logic, since each
# one draws clock power while its unit's gate is open. In the core a flop takes the
# gated clock of the unit's control registers, named here by its gate; the stores'
# control runs on the output stage's gate, their data on gates of their own. Beside
# the ring slice, ring_clk.
set spares(flop) SDFHx1_ASAP7_75t_R
set spares(flop_gates) {
  u_input u_input_gate.u_icg u_decide u_decide_gate.u_icg u_output u_output_gate.u_icg
  u_raw_store u_output_gate.u_icg u_candidates u_output_gate.u_icg
}
set spares(flop_units) {u_input u_decide u_output u_raw_store u_candidates u_ring}

# Flops by kind of cluster: each control unit's own cluster, each store's pin edge and
# the ring slice, so that every flop sits among its unit's registers on a branch that the
# tree already brings there. Spread over the grid clusters of the busy units, the same
# 37 flops took 68 more clock buffers and 0.4 mW more in the sustained window.
set spares(flops_by_kind) {unit 5 store_edge 3 ring_slice 6}
set spares(ring_unit) u_ring
set spares(ring_clock) ring_clk
# The least number of ring_clk flops that the floorplan check accepts.
set spares(ring_flops) 2

# PLACEMENT

set place(signal_layers) M2-M7
set place(clock_layers) M4-M7
set place(density) 0.65
# An engine's fence takes the cells that its registers reach through nets of this many
# pins or fewer.
set place(region_fanout) 16

# TIMING

set timing(paths) 20

# CHECK

# Read by the floorplan check alone. The engines are not fenced, since synthesis names
# only their registers, so the share of each engine's registers in its own half column
# is held instead.
set check(utilization_tolerance) 0.05
set check(engine_share_min) 0.70
set check(column_density_max) 0.70

# Spares: every register within this distance, along x and y, of a cluster's centre,
# and the number of spare flops in this range.
set check(spare_reach) 20.0

# The specification's bound on the spread of one clock's arrivals at its registers,
# held by the clock report at the tree stage and on the final layout. The tree
# builder is given a tighter bound (cts(max_skew)).
set check(clock_spread_max) 30.0
set check(spare_flops) {30 40}

# CORNERS

set fast_libs [lmap lib $slow_libs {string map {_SS_nldm_ _FF_nldm_} $lib}]

# CTS

set cts(port_buffer) BUFx2_ASAP7_75t_L

# Clock wires are estimated as M5, where the trunks run (19 ohm/um), and not at the
# platform's mean of 51 ohm/um.
set cts(wire_layer) M5
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(buffers) {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(max_skew) 28.0 ;# ps

# Gates that stop a whole engine, the packer, the DPCM coder or the core's input stage,
# decision and output stage sit beside the pin of the core clock, from this row of the
# core up. The stores' own gates stay with them.
set cts(root_clock) clk
set cts(root_gates) {g_engine*.u_gate.u_icg u_dpcm_gate.u_icg u_packer_gate.u_icg
  u_input_gate.u_icg u_decide_gate.u_icg u_output_gate.u_icg}
set cts(root_gate_row) 2

# Each SRAM clock pin loads 25 fF, and a regfile has two.
set cts(sram_buffer) BUFx12f_ASAP7_75t_L

# A clock net that reaches this many registers or fewer straight from its port or gate
# gets a buffer of its own, since the tree builder may leave it bare.
set cts(small_clock) 10

# REPAIR

# Hold is repaired at both corners with a margin, since flat timing across a hierarchy
# read hold inside a block some 5 ps worse than the block alone.
set repair(setup_margin) 5.0
set repair(hold_margin) 10.0

# ROUTING

# Detailed routing needs M2 for the cells' pin access, so part of it is held back and
# less above. On the compact outline the engines' result buses meet at the OR tree
# where slots 1, 2 and 4 join, and the 1.4 adjustments (M2 0.5, M4-M7 0.2) left 26
# gcell edges over there; M2 0.45 and M4-M7 0.1 leave two, one track each, which
# detailed routing clears.
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(adjustments) {M2 0.45 M3 0.3 M4-M7 0.1}

# Detailed routing starts only from global routes with timing nearly met.
set route(setup_limit) -20.0
set route(hold_limit) -5.0

# ECO

# The routed design is timed on extracted wires at both corners, and what still misses
# is repaired in place and routed again.
set eco(rules) $platform_dir/rcx_patterns.rules
set eco(setup_margin) 2.0
set eco(hold_margin) 5.0

# FINISH

# A gap takes fillers of its neighbours' threshold voltage.
set finish(fillers) {}
set finish(cell_gds) {}
foreach vt {L R SL} {
  lappend finish(fillers) FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  lappend finish(cell_gds) $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set finish(layer_tech) $platform_dir/KLayout/asap7.lyt

# Neither SRAM has a layout in the kit, so both stay empty cells in the GDS.
set finish(allow_empty) {^fake(ram|regfile).*}
