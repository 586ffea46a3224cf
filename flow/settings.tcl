# Layout settings

# Design and kit
set design cgeq
set build_dir [expr {[info exists env(FLOW_BUILD)] ? $env(FLOW_BUILD) : "build/flow"}]
set platform $env(FLOW_HOME)/platforms/asap7
set threads 8
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram7_128x64.lef]
# The SRAMs have one typical view, which serves both corners.
foreach {corner tag} {slow SS fast FF} {
    set libs {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
        }
        lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_128x64.lib
    set ${corner}_libs $libs
}
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# Cells that repair must not use
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*}

# Floorplan outline, fixed at the RTL freeze
# The die was sized at 54% utilization from the first synthesis; utilization is now a measured figure.
set die_width 222.75
set die_height 148.50
set core_margin 2.16
set site asap7sc7p5t
set scan_flop_area_master SDFHx1_ASAP7_75t_L
set keepout_width 18.0
set keepout_height 24.0
set keepout_layers {M1 M2 M3 M4}

# Macro placement by zone
# Each entry gives the instance pattern, the orientation, the core edge and the left edge as a share of the core width.
# R0 has the pins on the west edge, MY on the east edge.
set macro_halo 2.0
# Macros stand on the M4 track pitch, so that their pins meet the tracks; an edge macro may then stand up to one
# pitch off the core edge.
set macro_pin_grid 0.048
set macro_keepout_clearance 10.0
set macros {
    matched_filter {pattern *u_mf_ram*       master fakeram_256x128 orient MY edge south x 0.0}
    priors         {pattern *u_prior_ram*    master fakeram_256x128 orient R0 edge south x 0.235}
    residual       {pattern *u_residual_ram* master fakeram_256x128 orient MY edge south x 0.480}
    warm_start     {pattern *u_warm_ram*     master fakeram_256x128 orient R0 edge south x 0.727}
    gram_0         {pattern *u_gram_ram0*    master fakeram7_128x64 orient MY edge north x 0.480}
    gram_1         {pattern *u_gram_ram1*    master fakeram7_128x64 orient R0 edge north x 0.727}
}

# Pins by interface edge
set pin_hor_layer M4
set pin_ver_layer M5
set pin_groups {
    gram  {ports {gram_*}  edge west}
    prior {ports {prior_*} edge north}
    dmap  {ports {dmap_*}  edge east}
}
set south_ports {clk rst_n scan_en}
set scan_chains 8

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_width 1.6
set strap_pitch 10.8
set strap_offset 2.7
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set macro_m8_pitch 8.64

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Global placement
set place_density 0.60

# Placement repair
set port_buffer BUFx4_ASAP7_75t_L

# Detailed placement
set max_displacement {50 20}

# Spare cells (specification, section Spare cells)
# The core is cut into equal tiles of at most spare_pitch, with a group at the centre of each, moved to the nearest
# place clear of the macros' halos,
# the keep-out and the port band; its cells take two rows. Every input is tied low, at most 16 to a tie cell.
set spare_prefix spare_
set spare_pitch {21.6 21.6}
set spare_reach 30.0
set spare_plan_reach 26.0
set spare_port_band 5.0
set spare_clearance 1.0
set spare_search 20.0
set spare_search_step 0.54
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
set spare_mix {SDFHx1 2 INVx1 3 INVx4 1 BUFx2 1 BUFx4 1 HB1xp67 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 3 OAI22x1 1
    AO22x1 1 AO31x2 1 OA31x2 1 XOR2x1 1}

# Clock tree
# The tree is built from LVT buffers and estimated on M5, whose resistance is far below the platform's clock default.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
# Leaf clusters of at most 30 sinks within 60 um, so that short leaf nets take small buffers
set clock_cluster_size 30
set clock_cluster_diameter 60
# Gates at the root of a subtree: the unit gates, the scalar unit's user gates and the lane array's stage gates
set root_gate_patterns {*u_unit_gate.u_icg u_scalar.g_user_gate*.u_user_gate.u_icg u_matvec.g_lane*.u_*_gate.u_icg
    u_matvec.u_sum_gate.u_icg}
set sram_clock_lead 25
set gate_offset_limit 12

# Timing repair
# Hold repair alone may use the delay cells, whose internal power is under half a BUFx2's for more delay, because
# most hold cells sit on scan links that toggle with the functional data.
set setup_margin 10
set hold_margin 20
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global route
# Repair keeps a margin on slew and load, which the extracted wires take up.
set slew_margin 10
set cap_margin 10
set layer_adjustments {M2 0.15 M3 0.20 M4 0.05 M5 0.15 M6 0.00 M7 0.10}

# Detailed route
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed layout
set routed_hold_margin 17
