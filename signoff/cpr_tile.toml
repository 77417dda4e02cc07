include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[files]
synth = "build/cpr_tile/synth/cpr_tile.v"
def = "build/cpr_tile/final.def"
gds = "build/cpr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the eight chains stitched after the floorplan"

[[allow]]
what = "constant_output"
names = ["vb_out[0]"]
reason = "each tile drives slot 0 of the valid bus low; only the control launches acceptance bits"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.037, 0.475]
output_ns = [0.045, 0.09]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "eb_t0_in*"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "eb_t1_in*"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "wb_t0_in*"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "wb_t1_in*"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "bc_in*"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "st_in*"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "pos_in*"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "rst_in_n"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "scan_en_in"
modes = ["func"]
input_ns = [-0.037, 0.763]

[[timing.port]]
name = "dq_eb_in*"
modes = ["func"]
input_ns = [-0.037, 0.793]

[[timing.port]]
name = "dq_wb_in*"
modes = ["func"]
input_ns = [-0.037, 0.793]

[[timing.port]]
name = "vb_in*"
modes = ["func"]
input_ns = [-0.037, 0.793]

[[timing.port]]
name = "eb_t1_out*"
modes = ["func"]
output_ns = [-0.032, 0.763]

[[timing.port]]
name = "wb_t1_out*"
modes = ["func"]
output_ns = [-0.032, 0.763]

[[timing.port]]
name = "bc_out*"
modes = ["func"]
output_ns = [-0.032, 0.763]

[[timing.port]]
name = "st_out*"
modes = ["func"]
output_ns = [-0.032, 0.763]

[[timing.port]]
name = "pos_out*"
modes = ["func"]
output_ns = [-0.032, 0.763]

[[timing.port]]
name = "rst_out_n"
modes = ["func"]
output_ns = [-0.032, 0.763]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.032, 0.763]

[[timing.port]]
name = "scan_en_out"
modes = ["func"]
output_ns = [-0.032, 0.763]

[[timing.port]]
name = "dq_eb_out*"
modes = ["func"]
output_ns = [-0.032, 0.793]

[[timing.port]]
name = "dq_wb_out*"
modes = ["func"]
output_ns = [-0.032, 0.793]

[[timing.port]]
name = "vb_out*"
modes = ["func"]
output_ns = [-0.032, 0.793]

[[timing.port]]
name = "phase_data*"
modes = ["func"]
output_ns = [-0.062, 0.45]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "phase_data*"
modes = ["shift"]
load_ff = 10
