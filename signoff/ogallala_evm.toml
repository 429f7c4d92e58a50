# Sign-off configuration of the ogallala_evm block
include = "signoff/ogallala_evm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
name = ["*/u_sram/addr0*", "*/u_sram/addr1*", "*/u_sram/wmask0*"]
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
