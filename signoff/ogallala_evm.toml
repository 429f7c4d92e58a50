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

# kit macros; the simulation models stay quiet on every access
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# the SRAM Liberty asks 0.04 ns on address, mask and data inputs, which no kit cell can drive
[[timing.macro_pin]]
name = ["*/u_sram/addr0*", "*/u_sram/addr1*", "*/u_sram/wmask0*", "*/u_sram/din0*", "*/u_sram/csb0", "*/u_sram/csb1", "*/u_sram/web0"]
reason = "the typical-only SRAM view sets a 0.04 ns transition limit that no sky130hd driver meets; the SDC holds these pins to its own limit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds both test inputs low"
