# Flow settings of the fde block, by stage

set design fde
set result_dir build/flow
if {[info exists ::env(RESULT_DIR)]} {
    set result_dir $::env(RESULT_DIR)
}

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {L SL}
set cell_lefs [lmap vt $vt_flavours { string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set macro_cell fakeram7_2048x39
set macro_lefs [list $platform_dir/lef/$macro_cell.lef]
set macro_libs [list $lib_dir/$macro_cell.lib]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# slow corner libraries
set slow_libs {}
foreach vt $vt_flavours {
    set flavour [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend slow_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}

# fast corner libraries, for hold
set fast_libs {}
foreach vt $vt_flavours {
    set flavour [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend fast_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_FF_nldm_*.lib*]] 0]
    }
}

# synthesis
# Flops without a scan twin (the Q-output DFFHQx4 and DFFLQx4) are barred, so that every
# register can be swapped to an SDFH or SDFL after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}
set synth_effort high

# floorplan
set core_utilization 0.54
# The outline of the RTL freeze, a goal of the limits. Later netlists are held to it, so
# that a few cells more or less do not move the die edge by a site.
set frozen_core {365.742 222.210}
set aspect_ratio 1.65
set aspect_limits {1.5 1.8}
set core_margin 2.16
set band_margin_min 19.0
set channel_min 14.0
set channel_mouth_depth 4.0
set macro_halo 1.08
set pin_room_width 4.32

# Macros west to east: the name that finds each instance, and the side its pins face.
# The two macros of a store face each other across its pin channel, and neighbouring
# stores stand back to back. P0 faces the front end.
set macro_slots {
    P0 {\.u_p0\.} west
    P1 {\.u_p1\.} east
    P2 {\.u_p2\.} west
    A0 {\.u_a0\.} east
    A1 {\.u_a1\.} west
    B0 {\.u_b0\.} east
    B1 {\.u_b1\.} west
    C0 {\.u_c0\.} east
    C1 {\.u_c1\.} west
}

# Share of the width left over by the macros, west to east: the front end, the PN
# channel (P1, P2), the A, B and C channels, and the east logic.
set column_shares {west 0.17 pn 0.11 a 0.15 b 0.19 c 0.15 east 0.23}

# Macros back to back stand 0.216 um apart, three M4 pitches, which covers the 72 nm spacing
# of wide M4 between their obstructions.
set macro_backspace 0.216

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 0.513}
set strap_m7 {width 0.544 spacing 0.16 pitch 21.6 offset 2.0}
set strap_m8 {width 1.6 spacing 1.2 pitch 10.8 offset 4.0}
set strap_m9 {width 1.6 spacing 1.2 pitch 10.8 offset 4.0}
# The SRAM grid's halo stays inside the placement halo, so that the first rail beside a macro
# keeps its vias up to M5; with the full halo those vias were left out along every macro edge.
set pdn_macro_halo 0.5

# spare cells
# Each island holds a gate of every kind that a metal-only fix takes, a scan flop, one tie cell
# of each value, and the tie cells that hold its inputs low.
set spare_island {
    inv   INVx2_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   1
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    and2  AND2x2_ASAP7_75t_L  1
    or2   OR2x2_ASAP7_75t_L   1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    ao22  AO22x1_ASAP7_75t_L  1
    xor2  XOR2x2_ASAP7_75t_L  1
    flop  SDFHx1_ASAP7_75t_L  1
    tiehi TIEHIx1_ASAP7_75t_L 1
    tielo TIELOx1_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_ties 3
set spare_tie_fanout 12
set spare_pitch 15.0
set spare_edge_clearance 9.0
set spare_column_min 6.0
set spare_reach 8.0
set revision_ties {.*rev_minor_tie.*}
set revision_pitch 1.0

# ports
# Every input but the clocks drives one buffer, and every output is driven by one, each fixed
# at its pin before placement, so that the pin capacitance and the port timing do not depend
# on where timing repair puts the logic.
set port_input_buffer BUFx4_ASAP7_75t_L
set port_output_buffer BUFx4_ASAP7_75t_L
set port_reach 6.0

# scan
set scan_chains 16
set scan_chain_hclk 15
set scan_out_gate AND2x2_ASAP7_75t_L
# asynchronous inputs that enter through a synchronizer
set scan_async_inputs {rst_n}

# placement
# The kit's AO211x2 draws a gate 5 nm from its own active, which breaks GATE.ACTIVE.S.4 of the
# kit's deck wherever it is placed, so repair may not use it.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN* AO211x2_ASAP7_75t_*}
set place_density 0.60

# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 30
set clock_max_slew 45

# timing repair after the tree
set setup_margin 15
set hold_margin 10

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set route_layer_adjustment 0.20

# Each flavour's cells need fill of their own implant beside them.
set fill_cells {}
foreach vt $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# post-route ECO
# The repair on the extracted design acts below these slacks. The release holds setup to +27 ps
# at SS and hold to +8 ps at FF after the uncertainties, and the sign-off's own extraction
# reads a few picoseconds either side of the flow's, so the ECO aims a little above both.
array set eco_margins {setup 30 hold 10}

# layout stream
# The SRAM has no layout of its own and stays a black box, its pins taken from the LEF.
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds }]
