include = "signoff/sbr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sbr/synth/sbr.v"
def = "build/sbr/final/sbr.def"
gds = "build/sbr/final/sbr.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sbr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_row_buffer.u_*.u_macro/addr0*", "u_row_buffer.u_*.u_macro/addr1*"]
reason = "the SRAM's typical view limits address slew to 0.04 ns, which no cell of the kit drives; these pins are held to the SDC's 1.5 ns instead"

[[mode]]
name = "func"
sdc = ["constraints/sbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"
