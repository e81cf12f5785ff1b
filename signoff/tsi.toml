include = "signoff/tsi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/tsi/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/tsi/base/6_final.odb"
gds = "build/flow/results/sky130hd/tsi/base/6_final.gds"

# run-time copies made by flow/sram_views.tcl: antenna gate area on the
# inputs, and no 0.04 ns slew limit on the address and mask pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsi_shift.sdc"]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns slew limit on address and mask pins is met by no cell; the SDC's 0.75 ns limit holds them"

# scan ports in functional operation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# every port in shift, 40% of the 40 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the flow after synthesis"
