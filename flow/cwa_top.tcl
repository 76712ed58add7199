# partitions
# the banks sit in two columns above and below the spine, the lower row mirrored so that every bank's pin edge faces
# the spine, and the codec closes the spine's east end.
set bank_master cwa_bank
set codec_master cwa_codec
set banks_north {u_bank0 u_bank1}
set banks_south {u_bank2 u_bank3}
set codec_instance u_codec
set partition_channel 12.0
set partition_halo 1.08

# outline
# the die is derived from the partition outlines: two bank columns, the codec and a column for the memory port east
# of the codec along x, two bank rows and the spine along y. The spine keeps the height that the final revision's
# buses need.
set spine_height 80.0
set memory_port_column 14.0
# the margin is a whole number of rows, sites and M3 and M5 pitches, so that the banks' pins land on tracks
set core_margin 2.16

# metadata memories
# they stand in the column east of the banks above the codec, flush with the core's north edge, pins facing east.
# The tag memory's pins get a channel of their own between the two.
set ram_masters {fakeram7_256x32 fakeram_256x64}
set ram_channel 8.4
set ram_halo 1.08

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_port clk
set fabric_clock_port hclk
# these outputs fall with rst_n through logic alone, within the port budget, so they sit at the north end of their
# edge. rst_n comes in over the channel east of the banks: its run down to the spine and west to the cache side
# (400 ps) is then about as long as the one east to the memory port (445 ps) less the difference in budget.
set reset_gated_outputs {cw_ready cr_ready m_axi_awvalid m_axi_wvalid m_axi_arvalid m_axi_bready m_axi_rready}

# power grid
# the top's rows get M1 rails and M5 and M6 straps like the partitions, M7 straps cross everything and join the
# partitions' M6 supply pins, and M8 and M9 form the mesh under the bumps.
# Sign-off draws each partition's current from its supply pins at the partition's centre line, so every partition
# gets a pair of narrow M7 straps astride that line, VDD west and VSS east, and two wide straps of each net beside
# them (M7 is at most 0.544 um wide). M9 pairs of the mesh stand above the banks' centre lines, and M8 crosses every
# 1.62 um. The M7 and M9 pitches are set so that the pairs of the core grid straddle the centre of every bank: the
# bank columns' centres stand 24 M7 pitches and 12 M9 pitches apart. A run of power and drop alone read 2.19% on VSS
# with pairs of 0.544 um and M8 at 5.4 um, a third of it along the banks' M6 pins to the straps 0.336 um off the
# line, and most of the rest along M7 to the M8 crossings.
# M2 rails over the M1 rails, as in the bank: with M1 alone the M1-to-M5 via stacks left their V1 cuts without an
# M2 end-cap, and signal vias on the next M2 track broke rule V1.S.3 (84 markers in 173 windows)
set rail_layers {M1 M2}
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 10.8
set strap_m7_width 0.544
set strap_m7_spacing 0.128
set strap_m7_sets_between_columns 24
set centre_strap_m7_width 0.288
set centre_straps_m7 2
set strap_m7_wide_spacing 0.2
set ram_strap_m5_width 0.408
set ram_strap_m5_pitch 1.62
# the deck wants 1 um between M8 straps (M8.S.8), so the pitch leaves 1.02 um between VDD and VSS
set mesh_m8_width 0.6
set mesh_m8_pitch 3.24
set mesh_m9_width 1.6
set mesh_m9_spacing 1.0
set mesh_m9_sets_between_columns 12
set via_m6_m7_cut_pitch 0.078
set via_m8_m9_cut_pitch 0.114

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
# the top's own chains take the scan ports that no partition takes, and the last of them shifts on hclk
set scan_chains_fabric 1
set scan_sync_pattern {*_sync.first*}

# placement and routing
set place_density 0.60
# setup repair aims 20 ps above zero at the clock tree and on the extracted routes: builds that changed only the mesh
# above M7 moved the worst paths (the cache inputs into the 512-bit slots, the codec's fill_valid) by up to 24 ps
# either way, and sign-off read one of them at -15.7 ps where the flow read -19.4 ps
set repair_setup_margin 20
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree
# leaves of the core clock whose registers lead the mean by more than the tolerance on the extracted routes get
# delay buffers ahead of their driver, each in the size of the list that brings the leaf nearest the mean
set leaf_balance_tolerance 10
set leaf_buffer_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set leaf_buffer_limit 4

# hold margin on the extracted routes
# the input budgets count from the register that the constraints take for the mean arrival, and sign-off's
# extraction took one 7.8 ps later at FF than the flow's, so m_axi_rdata[63] missed hold by 1.3 ps at a margin
# of 6 ps
set route_hold_margin 10
