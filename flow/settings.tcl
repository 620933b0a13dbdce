# Layout settings by stage

set top oyonnax
set build $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set threads 4

# views
# Sign-off reads the kit's cells, pads and bond pads through the ORFS platform's LEFs, so the
# layout is built on those, with the SRAMs' LEFs and all Liberty from the kit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set macro_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $macro_masters {
  lappend lefs $kit/sg13g2_sram/lef/$master.lef
  lappend libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set site CoreSite
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1}

# floorplan
# The east side's 22 pads (1,760 um) and 20 um of fillers beside its four supply pads make the die
# 2,420 um high. The pads' inner edge lies 320 um inside the die edge (70 um seal-ring space, 70 um
# bond pad, 180 um pad) and the core ring needs 35 um more, so the core starts 355 um in, rounded up
# to the routing grid (0.48 um across, 0.42 um up). That leaves 452 rows of 3.78 um, 1,708.56 um.
# The core width comes from the synthesized cell and macro area at this utilization over that
# height, on the 0.48 um grid. At the release 3.0 RTL freeze the netlist held 499,938 um2 of cells
# and the SRAMs 556,431 um2, together 1,056,369 um2. At 56% the core needs 1,886,373 um2, so it is
# 1,104.48 x 1,708.56 um (1.887 mm2) and the die 1,815 x 2,420 um (4.392 mm2), against release
# 2.0's 1,193.28 um core width and 1,904 um die width. The south side's 14 pads need 1,780 um, so
# the die can narrow by 35 um more before they set its width. The outline is frozen there, and the
# floorplan only reports the width that the current netlist would give.
set utilization 0.56
set core_width 1104.48
set die_height 2420.0
set pad_depth 320.0
set core_ring_space 35.0
set core_rows 452
set grid_x 0.48
set grid_y 0.42

# pad ring
# A side of length S holds (S - 640)/80 pads. Each supply pad keeps 2 um of filler on both sides,
# because some of the kit's supply pads break its rules where they abut another pad.
set pad_offset 140.0
set pad_width 80.0
set supply_gap 2.0
set corner_master sg13g2_Corner
set bond_master bondpad_70x70
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
# pins in order along each side: west and east from south to north, north and south from west to east
set pads_west {rx_q[8] rx_q[7] rx_q[6] rx_q[5] rx_q[4] rx_q[3] rx_q[2] rx_q[1] rx_q[0]
  IOVSS rx_clk IOVDD
  rx_i[0] rx_i[1] rx_i[2] rx_i[3] rx_i[4] rx_i[5] rx_i[6] rx_i[7] rx_i[8]}
set pads_east {IOVDD tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6]
  tx_data[7] IOVSS tx_clk IOVDD tx_data[8] tx_data[9] tx_data[10] tx_data[11] tx_data[12]
  tx_data[13] tx_data[14] tx_data[15] tx_data[16] IOVSS}
set pads_north {IOVDD VSS VDD IOVSS VDD clk VSS IOVDD VDD VSS IOVDD}
set pads_south {jtag_tck jtag_tms jtag_tdi jtag_tdo spi_sclk spi_cs_n spi_sdio test_mode rst_n
  VDD IOVSS VSS VDD VSS}
# The south side's signal pads stay packed at its west end, below the south band's gap; the other
# sides spread their spare length evenly.
set packed_sides {south}

# macros
# Band macros keep 40 um from the core's west and east edges. Each band is two rows of two with a
# 120 um channel between the rows' pin edges. The north band's gap is in its middle, the south
# band's at its west end.
set band_edge_space 40.0
set band_channel 120.0
# The south pair's gap holds a whole TopMetal1 strap (975.2 to 985.2 um on this core). At 20 um
# the strap crossed the west macro's edge, and the two macro grids' via arrays under it overlapped.
set south_pair_gap 30.0
set macro_halo 40.0
# The pin edges get a narrow halo, so that the capture flops sit at the DOUT pins and the channel
# keeps 100 um of rows for the write registers and collars.
set pin_edge_halo 10.0
# The decision RAM lies flat on the middle band's south edge, 100 um of strip and a halo from the
# core's east edge.
set strip_width 100.0
set strip_density 0.5

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.0
set strap_width 10.0
set strap_pitch 100.0
set macro_strap_width 3.0
set macro_strap_pitch 20.0

# placement
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density 0.62
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# scan
set scan_chains 8
set scan_in_ports {rx_i[0] rx_i[1] rx_i[2] rx_i[3] rx_q[0] rx_q[1] rx_q[2] rx_q[3]}
set scan_out_ports {tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6]
  tx_data[7]}
set test_mode_port test_mode
set falling_chain 7
set lockup_master sg13g2_dllrq_1
set scan_mux_master sg13g2_mux2_2

# at-speed repair
# The at-speed mode is signed off on the routed layout, which loses some 0.1 to 0.2 ns against the
# placement's estimate on the wrapper paths, so its repair keeps a wider margin than the others.
set atspeed_setup_margin 0.3

# spare cells
# Clusters sit on a staggered lattice with rows 39 cell rows (147.42 um) apart and points 614 sites
# (294.72 um) apart in a row, every other row shifted by half a pitch, the first column 73.92 um
# west of the core. Every point of the core then lies within 147.4 um (Manhattan) of a lattice
# point, which leaves 2.6 um of the 150 um reach for the clusters' own width and snapping. A point
# whose reach holds no row is dropped, one off the rows moves to the nearest free rows, and gaps that
# the moves leave get a cluster of their own.
set spare_reach 150.0
set spare_pitch 294.72
set spare_row_pitch 147.42
set spare_offset -73.92
# Each cluster takes two rows: lower row, then upper row, each as {kind master} from west to east.
# Both rows are 25.92 um long, so the cluster's centre stays on its lattice point.
set spare_lower {dff0 sg13g2_sdfrbpq_1 buf0 sg13g2_buf_8 inv0 sg13g2_inv_1 ant0 sg13g2_antennanp}
set spare_upper {mux0 sg13g2_mux2_1 ao0 sg13g2_a21o_1 xor0 sg13g2_xor2_1 nand0 sg13g2_nand2_1 nor0 sg13g2_nor2_1
  dly0 sg13g2_dlygate4sd3_1 tielo0 sg13g2_tielo tiehi0 sg13g2_tiehi tielo1 sg13g2_tielo}
# Tie loads, at most eight each, the fanout limit of the library
set spare_ties {
  tielo0 L_LO low0 {dff0 D dff0 SCD dff0 SCE dff0 CLK dff0 RESET_B buf0 A inv0 A nand0 A}
  tiehi0 L_HI high0 {nand0 B nor0 A nor0 B mux0 A0 mux0 A1 mux0 S}
  tielo1 L_LO low1 {ao0 A1 ao0 A2 ao0 B1 xor0 A xor0 B dly0 A ant0 A}
}
# Extra clusters where a fix is likeliest, at the centre of these units after a trial placement
set spare_hotspots {
  spi {u_core.u_csr.* u_core.u_spi_slave.*}
  tap {u_core.u_jtag_tap.* u_core.u_mbist.*}
  dfe {u_core.u_dfe.g_tap* u_core.u_dfe.symbol_count*}
  format {u_core.u_demapper.* u_core.u_tx_out.*}
}
# The revision tie pairs go beside the IDCODE register's version bits, which are bits 28 to 31 of
# the TAP's data register.
set revision_pattern {u_core.u_jtag_tap.u_revision.*}
set revision_anchor {u_core.u_jtag_tap.dr_shift*}
set revision_register {u_core.u_jtag_tap.dr_shift 28}
