# Sign-off configuration of revision 0x0E7A0101 (ECO 1) of the ogallala_evm block
# Written by eco/eco1/config.py from signoff/ogallala_evm.toml; run it again rather than edit.
include = "signoff/ogallala_evm_eco1.limits.toml"
design = "build/eco1/design/design_signoff.json"
patience = 4

# The ECO's output folder; the released block's final database is its start.
[vars]
flow = "build/eco1/flow"
released = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the revision's hand-off views, committed in eco/eco1/views/
[[rebuilt]]
committed = "eco/eco1/views/ogallala_evm.lef"
built = "$flow/views/ogallala_evm.lef"

[[rebuilt]]
committed = "eco/eco1/views/ogallala_evm_*.lib"
built = "$flow/views/ogallala_evm_*.lib"

# port budgets the specification leaves to the plan; drivers and loads are the plan's choice
[[timing.port]]
name = "res_ready"
modes = ["func", "shift"]
input_ns = [0.0, 8.46]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 8.46]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.208]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.208]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# kit macros; the simulation models stay quiet on every access
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# the SRAM Liberty asks 0.04 ns on address, mask and data inputs, which no kit cell can drive
[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the typical-only SRAM view sets a 0.04 ns transition limit on its address and mask pins that no sky130hd driver meets; the SDC holds these pins to its design-wide limit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds both test inputs low"

# lockup latches between the pclk and clk parts of a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a sky130_fd_sc_hd__dlxtn lockup latch where a scan chain passes from pclk flops to clk flops"

# result bits that are 0 in every word type, and APB inputs the slave has no use for
[[allow]]
what = "constant_output"
names = ["res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[59]", "res_data[62]", "res_data[63]"]
reason = "bits 55:52 are unused by all three word types, field numbers stop at 6 so bit 59 stays 0, and the types 1 to 3 leave bits 63:62 at 0; synthesis ties their registers off"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are 32-bit words, so the byte offset is ignored; the slave completes an access in the cycle after it samples psel, which APB3 makes the access phase, so penable adds nothing"

# crossings: the reset ports, then the four-phase handshakes between clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset port enters its own two-flop reset synchronizer (assertion and release)"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester holds both resets static while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_settle*", "u_apb.core_settle*", "u_apb.u_config_cross.src_busy", "u_apb.u_config_cross.acknowledge", "u_apb.u_memory_cross.src_busy", "u_apb.u_memory_cross.acknowledge", "u_apb.u_status_cross.src_busy", "u_apb.u_status_cross.acknowledge"]
reason = "request, acknowledge and reset-state levels of the four-phase handshakes, each into an evm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_config_cross.request_data*", "u_apb.u_memory_cross.request_data*", "u_apb.u_status_cross.request_data*", "u_apb.memory_reply*"]
reason = "held words, loaded only while the request is low and read by the other side only after its synchronized request (or acknowledge) rises"

# IR feed points at the met5 strap ends on the west and east edges, where the chip grid joins them
# power sources: written by scripts/power_sources.py from 4_place.def; run it again rather than edit
[power]
mode = "func"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sources.VPWR = [
    ["met5", 0.8, 38.44],
    ["met5", 3335.2, 38.44],
    ["met5", 0.8, 66.0],
    ["met5", 3335.2, 66.0],
    ["met5", 0.8, 93.56],
    ["met5", 3335.2, 93.56],
    ["met5", 0.8, 121.12],
    ["met5", 3335.2, 121.12],
    ["met5", 0.8, 148.68],
    ["met5", 3335.2, 148.68],
    ["met5", 0.8, 176.24],
    ["met5", 3335.2, 176.24],
    ["met5", 0.8, 203.8],
    ["met5", 3335.2, 203.8],
    ["met5", 0.8, 231.36],
    ["met5", 3335.2, 231.36],
    ["met5", 0.8, 258.92],
    ["met5", 3335.2, 258.92],
    ["met5", 0.8, 286.48],
    ["met5", 3335.2, 286.48],
    ["met5", 0.8, 314.04],
    ["met5", 3335.2, 314.04],
    ["met5", 0.8, 341.6],
    ["met5", 3335.2, 341.6],
    ["met5", 0.8, 369.16],
    ["met5", 3335.2, 369.16],
    ["met5", 0.8, 396.72],
    ["met5", 3335.2, 396.72],
    ["met5", 0.8, 424.28],
    ["met5", 3335.2, 424.28],
    ["met5", 0.8, 451.84],
    ["met5", 3335.2, 451.84],
    ["met5", 0.8, 479.4],
    ["met5", 3335.2, 479.4],
    ["met5", 0.8, 506.96],
    ["met5", 3335.2, 506.96],
    ["met5", 0.8, 534.52],
    ["met5", 3335.2, 534.52],
    ["met5", 0.8, 562.08],
    ["met5", 3335.2, 562.08],
    ["met5", 0.8, 589.64],
    ["met5", 3335.2, 589.64],
    ["met5", 0.8, 617.2],
    ["met5", 3335.2, 617.2],
    ["met5", 0.8, 644.76],
    ["met5", 3335.2, 644.76],
    ["met5", 0.8, 672.32],
    ["met5", 3335.2, 672.32],
    ["met5", 0.8, 699.88],
    ["met5", 3335.2, 699.88],
    ["met5", 0.8, 727.44],
    ["met5", 3335.2, 727.44],
    ["met5", 0.8, 755.0],
    ["met5", 3335.2, 755.0],
    ["met5", 0.8, 782.56],
    ["met5", 3335.2, 782.56],
    ["met5", 0.8, 810.12],
    ["met5", 3335.2, 810.12],
    ["met5", 0.8, 837.68],
    ["met5", 3335.2, 837.68],
    ["met5", 0.8, 865.24],
    ["met5", 3335.2, 865.24],
    ["met5", 0.8, 892.8],
    ["met5", 3335.2, 892.8],
    ["met5", 0.8, 920.36],
    ["met5", 3335.2, 920.36],
    ["met5", 0.8, 947.92],
    ["met5", 3335.2, 947.92],
    ["met5", 0.8, 975.48],
    ["met5", 3335.2, 975.48],
    ["met5", 0.8, 1003.04],
    ["met5", 3335.2, 1003.04],
    ["met5", 0.8, 1030.6],
    ["met5", 3335.2, 1030.6],
    ["met5", 0.8, 1058.16],
    ["met5", 3335.2, 1058.16],
    ["met5", 0.8, 1085.72],
    ["met5", 3335.2, 1085.72],
    ["met5", 0.8, 1113.28],
    ["met5", 3335.2, 1113.28],
    ["met5", 0.8, 1140.84],
    ["met5", 3335.2, 1140.84],
    ["met5", 0.8, 1168.4],
    ["met5", 3335.2, 1168.4],
    ["met5", 0.8, 1195.96],
    ["met5", 3335.2, 1195.96],
    ["met5", 0.8, 1223.52],
    ["met5", 3335.2, 1223.52],
    ["met5", 0.8, 1251.08],
    ["met5", 3335.2, 1251.08],
    ["met5", 0.8, 1278.64],
    ["met5", 3335.2, 1278.64],
    ["met5", 0.8, 1306.2],
    ["met5", 3335.2, 1306.2],
    ["met5", 0.8, 1333.76],
    ["met5", 3335.2, 1333.76],
    ["met5", 0.8, 1361.32],
    ["met5", 3335.2, 1361.32],
    ["met5", 0.8, 1388.88],
    ["met5", 3335.2, 1388.88],
    ["met5", 0.8, 1416.44],
    ["met5", 3335.2, 1416.44],
    ["met5", 0.8, 1444.0],
    ["met5", 3335.2, 1444.0],
    ["met5", 0.8, 1471.56],
    ["met5", 3335.2, 1471.56],
    ["met5", 0.8, 1499.12],
    ["met5", 3335.2, 1499.12],
    ["met5", 0.8, 1526.68],
    ["met5", 3335.2, 1526.68],
    ["met5", 0.8, 1554.24],
    ["met5", 3335.2, 1554.24],
    ["met5", 0.8, 1581.8],
    ["met5", 3335.2, 1581.8],
    ["met5", 0.8, 1609.36],
    ["met5", 3335.2, 1609.36],
    ["met5", 0.8, 1636.92],
    ["met5", 3335.2, 1636.92],
    ["met5", 0.8, 1664.48],
    ["met5", 3335.2, 1664.48],
    ["met5", 0.8, 1692.04],
    ["met5", 3335.2, 1692.04],
    ["met5", 0.8, 1719.6],
    ["met5", 3335.2, 1719.6],
    ["met5", 0.8, 1747.16],
    ["met5", 3335.2, 1747.16],
    ["met5", 0.8, 1774.72],
    ["met5", 3335.2, 1774.72],
    ["met5", 0.8, 1802.28],
    ["met5", 3335.2, 1802.28],
    ["met5", 0.8, 1829.84],
    ["met5", 3335.2, 1829.84],
    ["met5", 0.8, 1857.4],
    ["met5", 3335.2, 1857.4],
    ["met5", 0.8, 1884.96],
    ["met5", 3335.2, 1884.96],
    ["met5", 0.8, 1912.52],
    ["met5", 3335.2, 1912.52],
    ["met5", 0.8, 1940.08],
    ["met5", 3335.2, 1940.08],
    ["met5", 0.8, 1967.64],
    ["met5", 3335.2, 1967.64],
    ["met5", 0.8, 1995.2],
    ["met5", 3335.2, 1995.2],
    ["met5", 0.8, 2022.76],
    ["met5", 3335.2, 2022.76],
    ["met5", 0.8, 2050.32],
    ["met5", 3335.2, 2050.32],
]
sources.VGND = [
    ["met5", 0.8, 24.66],
    ["met5", 3335.2, 24.66],
    ["met5", 0.8, 52.22],
    ["met5", 3335.2, 52.22],
    ["met5", 0.8, 79.78],
    ["met5", 3335.2, 79.78],
    ["met5", 0.8, 107.34],
    ["met5", 3335.2, 107.34],
    ["met5", 0.8, 134.9],
    ["met5", 3335.2, 134.9],
    ["met5", 0.8, 162.46],
    ["met5", 3335.2, 162.46],
    ["met5", 0.8, 190.02],
    ["met5", 3335.2, 190.02],
    ["met5", 0.8, 217.58],
    ["met5", 3335.2, 217.58],
    ["met5", 0.8, 245.14],
    ["met5", 3335.2, 245.14],
    ["met5", 0.8, 272.7],
    ["met5", 3335.2, 272.7],
    ["met5", 0.8, 300.26],
    ["met5", 3335.2, 300.26],
    ["met5", 0.8, 327.82],
    ["met5", 3335.2, 327.82],
    ["met5", 0.8, 355.38],
    ["met5", 3335.2, 355.38],
    ["met5", 0.8, 382.94],
    ["met5", 3335.2, 382.94],
    ["met5", 0.8, 410.5],
    ["met5", 3335.2, 410.5],
    ["met5", 0.8, 438.06],
    ["met5", 3335.2, 438.06],
    ["met5", 0.8, 465.62],
    ["met5", 3335.2, 465.62],
    ["met5", 0.8, 493.18],
    ["met5", 3335.2, 493.18],
    ["met5", 0.8, 520.74],
    ["met5", 3335.2, 520.74],
    ["met5", 0.8, 548.3],
    ["met5", 3335.2, 548.3],
    ["met5", 0.8, 575.86],
    ["met5", 3335.2, 575.86],
    ["met5", 0.8, 603.42],
    ["met5", 3335.2, 603.42],
    ["met5", 0.8, 630.98],
    ["met5", 3335.2, 630.98],
    ["met5", 0.8, 658.54],
    ["met5", 3335.2, 658.54],
    ["met5", 0.8, 686.1],
    ["met5", 3335.2, 686.1],
    ["met5", 0.8, 713.66],
    ["met5", 3335.2, 713.66],
    ["met5", 0.8, 741.22],
    ["met5", 3335.2, 741.22],
    ["met5", 0.8, 768.78],
    ["met5", 3335.2, 768.78],
    ["met5", 0.8, 796.34],
    ["met5", 3335.2, 796.34],
    ["met5", 0.8, 823.9],
    ["met5", 3335.2, 823.9],
    ["met5", 0.8, 851.46],
    ["met5", 3335.2, 851.46],
    ["met5", 0.8, 879.02],
    ["met5", 3335.2, 879.02],
    ["met5", 0.8, 906.58],
    ["met5", 3335.2, 906.58],
    ["met5", 0.8, 934.14],
    ["met5", 3335.2, 934.14],
    ["met5", 0.8, 961.7],
    ["met5", 3335.2, 961.7],
    ["met5", 0.8, 989.26],
    ["met5", 3335.2, 989.26],
    ["met5", 0.8, 1016.82],
    ["met5", 3335.2, 1016.82],
    ["met5", 0.8, 1044.38],
    ["met5", 3335.2, 1044.38],
    ["met5", 0.8, 1071.94],
    ["met5", 3335.2, 1071.94],
    ["met5", 0.8, 1099.5],
    ["met5", 3335.2, 1099.5],
    ["met5", 0.8, 1127.06],
    ["met5", 3335.2, 1127.06],
    ["met5", 0.8, 1154.62],
    ["met5", 3335.2, 1154.62],
    ["met5", 0.8, 1182.18],
    ["met5", 3335.2, 1182.18],
    ["met5", 0.8, 1209.74],
    ["met5", 3335.2, 1209.74],
    ["met5", 0.8, 1237.3],
    ["met5", 3335.2, 1237.3],
    ["met5", 0.8, 1264.86],
    ["met5", 3335.2, 1264.86],
    ["met5", 0.8, 1292.42],
    ["met5", 3335.2, 1292.42],
    ["met5", 0.8, 1319.98],
    ["met5", 3335.2, 1319.98],
    ["met5", 0.8, 1347.54],
    ["met5", 3335.2, 1347.54],
    ["met5", 0.8, 1375.1],
    ["met5", 3335.2, 1375.1],
    ["met5", 0.8, 1402.66],
    ["met5", 3335.2, 1402.66],
    ["met5", 0.8, 1430.22],
    ["met5", 3335.2, 1430.22],
    ["met5", 0.8, 1457.78],
    ["met5", 3335.2, 1457.78],
    ["met5", 0.8, 1485.34],
    ["met5", 3335.2, 1485.34],
    ["met5", 0.8, 1512.9],
    ["met5", 3335.2, 1512.9],
    ["met5", 0.8, 1540.46],
    ["met5", 3335.2, 1540.46],
    ["met5", 0.8, 1568.02],
    ["met5", 3335.2, 1568.02],
    ["met5", 0.8, 1595.58],
    ["met5", 3335.2, 1595.58],
    ["met5", 0.8, 1623.14],
    ["met5", 3335.2, 1623.14],
    ["met5", 0.8, 1650.7],
    ["met5", 3335.2, 1650.7],
    ["met5", 0.8, 1678.26],
    ["met5", 3335.2, 1678.26],
    ["met5", 0.8, 1705.82],
    ["met5", 3335.2, 1705.82],
    ["met5", 0.8, 1733.38],
    ["met5", 3335.2, 1733.38],
    ["met5", 0.8, 1760.94],
    ["met5", 3335.2, 1760.94],
    ["met5", 0.8, 1788.5],
    ["met5", 3335.2, 1788.5],
    ["met5", 0.8, 1816.06],
    ["met5", 3335.2, 1816.06],
    ["met5", 0.8, 1843.62],
    ["met5", 3335.2, 1843.62],
    ["met5", 0.8, 1871.18],
    ["met5", 3335.2, 1871.18],
    ["met5", 0.8, 1898.74],
    ["met5", 3335.2, 1898.74],
    ["met5", 0.8, 1926.3],
    ["met5", 3335.2, 1926.3],
    ["met5", 0.8, 1953.86],
    ["met5", 3335.2, 1953.86],
    ["met5", 0.8, 1981.42],
    ["met5", 3335.2, 1981.42],
    ["met5", 0.8, 2008.98],
    ["met5", 3335.2, 2008.98],
    ["met5", 0.8, 2036.54],
    ["met5", 3335.2, 2036.54],
    ["met5", 0.8, 2064.1],
    ["met5", 3335.2, 2064.1],
]
# power sources: end

# the released block's final database is the start; only the patch's cells and the cells that the ECO
# rounds add or resize may differ
[frozen]
start = "$released/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_130586_", "_130588_", "_130589_", "_130590_", "_130591_", "_130592_",
    "_193248_", "_193249_", "_193250_", "_193827_", "wire850",
]
reason = "a functional ECO on the routed database of release 1.2 (the accumulator write hold and the identity word): the patch sweeps the 11 gates of the old cones, wire850 among them, that no longer drive anything; every start cell stays where it was released (runs/eco1/changes.txt)"

# the revision's own targets, from the ECO's third run (runs/eco1/changes.txt): the patch's 15 gates, 5
# buffers in front of its loads on loaded released nets and 2 after its one-size gates, and 3 repair
# buffers of the ECO round; the 11 swept gates; no start cell resized or moved; the nets that sign-off
# finds rerouted on that run
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 340
