include = "signoff/cpr_tile_fast.limits.toml"
design = "designs/cpr_tile_fast.json"

[files]
synth = "build/cpr_tile_fast/synth/cpr_tile.v"
def = "build/cpr_tile_fast/final.def"
gds = "build/cpr_tile_fast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_fast.func.sdc"]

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
output_ns = [0.045, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "eb_t0_in*"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "eb_t1_in*"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "wb_t0_in*"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "wb_t1_in*"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "bc_in*"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "st_in*"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "pos_in*"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "rst_in_n"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "scan_en_in"
modes = ["func"]
input_ns = [-0.037, 0.600]

[[timing.port]]
name = "dq_eb_in*"
modes = ["func"]
input_ns = [-0.037, 0.645]

[[timing.port]]
name = "dq_wb_in*"
modes = ["func"]
input_ns = [-0.037, 0.645]

[[timing.port]]
name = "vb_in*"
modes = ["func"]
input_ns = [-0.037, 0.645]

[[timing.port]]
name = "eb_t1_out*"
modes = ["func"]
output_ns = [-0.032, 0.710]

[[timing.port]]
name = "wb_t1_out*"
modes = ["func"]
output_ns = [-0.032, 0.710]

[[timing.port]]
name = "bc_out*"
modes = ["func"]
output_ns = [-0.032, 0.710]

[[timing.port]]
name = "st_out*"
modes = ["func"]
output_ns = [-0.032, 0.710]

[[timing.port]]
name = "pos_out*"
modes = ["func"]
output_ns = [-0.032, 0.710]

[[timing.port]]
name = "rst_out_n"
modes = ["func"]
output_ns = [-0.032, 0.710]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.032, 0.710]

[[timing.port]]
name = "scan_en_out"
modes = ["func"]
output_ns = [-0.032, 0.710]

[[timing.port]]
name = "dq_eb_out*"
modes = ["func"]
output_ns = [-0.032, 0.740]

[[timing.port]]
name = "dq_wb_out*"
modes = ["func"]
output_ns = [-0.032, 0.740]

[[timing.port]]
name = "vb_out*"
modes = ["func"]
output_ns = [-0.032, 0.740]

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

[[coverage.exclude]]
module = "cpr_unit_vector"
text = ["6'd2 : quarter_wave", "6'd4 : quarter_wave", "6'd7 : quarter_wave", "6'd9 : quarter_wave",
  "6'd12: quarter_wave", "6'd17: quarter_wave", "6'd22: quarter_wave", "6'd27: quarter_wave", "6'd32: quarter_wave",
  "6'd35: quarter_wave", "6'd37: quarter_wave", "6'd40: quarter_wave", "6'd42: quarter_wave", "6'd45: quarter_wave",
  "6'd47: quarter_wave", "6'd50: quarter_wave", "6'd56: quarter_wave", "6'd58: quarter_wave", "6'd61: quarter_wave",
  "6'd63: quarter_wave"]
reason = "the seven-step sample CORDIC gives only 44 of the 64 table indices for any of the 65,536 samples (enumerated from the specification's algorithm), so these 20 entries of the quarter-wave table are never addressed"

# MUTANTS
# The mutants of release 1.3 are drawn in the modules that the power patch of release 1.2 and the fixes change: the
# sample CORDIC, the unit vector, the block sum, the acceptance pipe, the unwrap, the sample power, the tile
# statistics and the tile that joins them. Every other module is as released, and release 1.0's own run drew its
# mutants over all of them.
[[mutants.keep]]
module = "cpr_clock_gate"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "cpr_window"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "cpr_block_cordic"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "cpr_slot_bus"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "cpr_tile_timebase"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "cpr_exchange"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "cpr_announce_rx"
reason = "unchanged since release 1.0"
