# Trial metal-only ECO on the routed layout of release 4.0, with the base's limits, modes, crossings
# and allowances
include = "signoff/oyonnax.limits.toml"
design = "design.json"

# Peak power: the adapting 128-QAM workload from block 1 to block 11, and BIST
# alone with all eighteen ports busy (-D power_run=test=bist). Each run prints its
# window as power_from_ns and power_to_ns.
[vars]
power_run = "test=workload"
synth_file = "build/flow/synth/oyonnax.v"
def_file = "build/metal_eco/final/oyonnax.def"
gds_file = "build/metal_eco/gds/oyonnax.gds"
start_file = "build/flow/final/oyonnax.def"

[power]
workload = "$power_run"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[files]
synth = "$synth_file"
def = "$def_file"
gds = "$gds_file"

# cells, pads and bond pads as the layout was built with them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# pads come in through each corner's I/O Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/atspeed.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.write_gray*", "u_core.u_rx_fifo.read_gray*"]
gated_by = ["scan_lockup_*"]
reason = "FIFO Gray pointers, each through a sync_2ff on the other side; in capture and atspeed a first stage's scan input, from a lockup latch, joins its pointer bit in the scan multiplexer, and the retimed scan enable selects it only at shift edges"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.storage*"]
reason = "FIFO words, read by clk only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.bist_run*", "u_core.u_mbist.bist_done*"]
reason = "BIST run level into clk and done level into tck, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.bist_fail*"]
reason = "fail bits, held once done is set and captured only with the synchronized done"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_sdio"]
reason = "SPI pins, sampled by clk through a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts at once and is released through a reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.datapath_clear*"]
modes = ["func", "mbist"]
reason = "the datapath clear resets the rx_clk reset_sync, which releases it two rx_clk edges later"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture", "atspeed"]
reason = "in test mode every reset_sync passes rst_n to its flops, and the tester times it against its clocks"

# Scan paths in capture and atspeed, where the retimed scan enable is no longer a constant
[[crossing]]
scheme = "other"
from = ["scan_enable_retime_*", "scan_enable_lockup_*"]
modes = ["capture", "atspeed"]
reason = "each band's scan enable, launched on clk, also reaches the band's rx_clk and tck flops: capture pulses the three clocks in phase at the tester's rate and times these paths, and rx_clk and tck take no edge in the at-speed window"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["capture", "atspeed"]
reason = "a scan chain passes between clocks through its lockup latches; a scan input is taken only at a shift edge, where the tester pulses the three clocks in phase"

[[crossing]]
scheme = "other"
from = ["rx_q[3]", "u_core.u_jtag_tap.bist_run*"]
to = ["u_core.u_jtag_tap.tdo_oe", "scan_head_7"]
modes = ["capture", "atspeed"]
reason = "chain 7's scan-in pin into its falling-edge run, and the end of that run into the chain's head flop, taken only at shift edges, half a tester cycle apart"

# Board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_data_*/pad", "u_pad_spi_sdio/pad", "u_pad_jtag_tdo/pad"]
reason = "the output pads drive the board, 10 pF on tx_clk and tx_data and 5 pF on spi_sdio and jtag_tdo, above their Liberty limits of 2.1 to 2.2 pF and 2.5 ns but within their tables up to 10 to 15 pF"

# Scan comes with the layout
[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "scan flops, chains, lockup latches, the scan-out multiplexers on tx_data[7:0] and each chain's retimed scan enable (its retime flop, latch and gates) are added in the layout; test_mode low selects the functional paths and holds every scan enable low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk, rx_clk and tck"

[[allow]]
what = "latch"
names = ["scan_enable_lockup_*"]
reason = "the retimed scan enable of the falling-edge flops at chain 7's scan-in, held over clk's high phase so that it falls after their last shift edge"

# Core outline frozen with the RTL; the die's goal is in the limits
[[goal]]
figure = "core_area_um2"
max = 1887072

# The ECO moves pins onto other nets and routes the nine nets that lose or gain one again. Every cell
# keeps its master and place, fill included. The new wires lie on Metal1 to Metal5 and Via1 to Via4,
# so only the top metals are held as they were. The inverter pair passes as logic, while the two
# IDCODE register bits whose version value changes do not.
[frozen]
start = "$start_file"
keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_core.u_jtag_tap.dr_shift[28]", "u_core.u_jtag_tap.dr_shift[29]"]
reason = "IDCODE bits 28 and 29 capture the version field, which the ECO sets from 0x1 to 0x2 by moving each bit's load to the other tie cell of its pair"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the two revision bits' old and new tie nets, the pair's driver net, its two new nets and the two
# spares' tie nets
[[goal]]
figure = "nets_rerouted"
max = 9

# Core outline frozen with the RTL; the die's goal is in the limits
[[goal]]
figure = "core_area_um2"
max = 1887072
