include = "signoff/isabela_cpr_fast.limits.toml"
design = "designs/isabela_cpr_fast.json"

[vars]
tile_views = "build/cpr_tile_fast/views"
tile_lef = "build/cpr_tile_fast/abstract/cpr_tile.lef"

[files]
synth = "build/isabela_cpr_fast/synth/isabela_cpr.v"
def = "build/isabela_cpr_fast/final.def"
gds = "build/isabela_cpr_fast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isabela_cpr_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isabela_cpr.shift.sdc"]

[[macro]]
name = "cpr_tile"
lef = "$tile_lef"
gds = "build/cpr_tile_fast/final.gds"
report = "build/signoff/cpr_tile_fast/report.json"
lib = { slow = "$tile_views/cpr_tile_SS.lib", typical = "$tile_views/cpr_tile_TT.lib", fast = "$tile_views/cpr_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the control's flops are swapped for scan flops and stitched into chains 8 and 9 after the floorplan, and the tiles' chains come with their layout"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits 31:30, and writes ignore unused bits"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through cpr_reset_sync in their own clocks"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "presetn"]
modes = ["shift"]
reason = "while the chains shift, the scan muxes of the flops behind the reset synchronizers pass scan data, not the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_cdc.cfg_req*", "u_control.u_config_cdc.cfg_ack*", "u_control.u_config_cdc.need_cfg*",
  "u_control.u_status_cdc.sts_req*", "u_control.u_status_cdc.sts_ack*", "u_control.u_status_cdc.ready_held*"]
reason = "request and acknowledge toggles, the configuration request and ready, each through its own cpr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_cdc.cfg_held*", "u_control.u_status_cdc.sts_held*"]
reason = "held words, copied by a clock gate that follows the synchronized request toggle"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
mode = "func"
# BUMPS: written by flow/isabela_cpr/bumps.py from the M9 straps of the layout (make bumps)
# A bump of 16 um stands over every M9 strap of each rail in two rows, at a quarter and three quarters
# of the height, and feeds its strap at 5 points 4 um apart under the pad.
sources.VDD = [
  ["M9", 10.8, 28.72], ["M9", 10.8, 32.72], ["M9", 10.8, 36.72], ["M9", 10.8, 40.72], ["M9", 10.8, 44.72], ["M9", 10.8, 102.16],
  ["M9", 10.8, 106.16], ["M9", 10.8, 110.16], ["M9", 10.8, 114.16], ["M9", 10.8, 118.16], ["M9", 54, 28.72], ["M9", 54, 32.72],
  ["M9", 54, 36.72], ["M9", 54, 40.72], ["M9", 54, 44.72], ["M9", 54, 102.16], ["M9", 54, 106.16], ["M9", 54, 110.16],
  ["M9", 54, 114.16], ["M9", 54, 118.16], ["M9", 97.2, 28.72], ["M9", 97.2, 32.72], ["M9", 97.2, 36.72], ["M9", 97.2, 40.72],
  ["M9", 97.2, 44.72], ["M9", 97.2, 102.16], ["M9", 97.2, 106.16], ["M9", 97.2, 110.16], ["M9", 97.2, 114.16], ["M9", 97.2, 118.16],
  ["M9", 140.4, 28.72], ["M9", 140.4, 32.72], ["M9", 140.4, 36.72], ["M9", 140.4, 40.72], ["M9", 140.4, 44.72], ["M9", 140.4, 102.16],
  ["M9", 140.4, 106.16], ["M9", 140.4, 110.16], ["M9", 140.4, 114.16], ["M9", 140.4, 118.16], ["M9", 183.6, 28.72], ["M9", 183.6, 32.72],
  ["M9", 183.6, 36.72], ["M9", 183.6, 40.72], ["M9", 183.6, 44.72], ["M9", 183.6, 102.16], ["M9", 183.6, 106.16], ["M9", 183.6, 110.16],
  ["M9", 183.6, 114.16], ["M9", 183.6, 118.16], ["M9", 226.8, 28.72], ["M9", 226.8, 32.72], ["M9", 226.8, 36.72], ["M9", 226.8, 40.72],
  ["M9", 226.8, 44.72], ["M9", 226.8, 102.16], ["M9", 226.8, 106.16], ["M9", 226.8, 110.16], ["M9", 226.8, 114.16], ["M9", 226.8, 118.16],
  ["M9", 270, 28.72], ["M9", 270, 32.72], ["M9", 270, 36.72], ["M9", 270, 40.72], ["M9", 270, 44.72], ["M9", 270, 102.16],
  ["M9", 270, 106.16], ["M9", 270, 110.16], ["M9", 270, 114.16], ["M9", 270, 118.16], ["M9", 313.2, 28.72], ["M9", 313.2, 32.72],
  ["M9", 313.2, 36.72], ["M9", 313.2, 40.72], ["M9", 313.2, 44.72], ["M9", 313.2, 102.16], ["M9", 313.2, 106.16], ["M9", 313.2, 110.16],
  ["M9", 313.2, 114.16], ["M9", 313.2, 118.16], ["M9", 356.4, 28.72], ["M9", 356.4, 32.72], ["M9", 356.4, 36.72], ["M9", 356.4, 40.72],
  ["M9", 356.4, 44.72], ["M9", 356.4, 102.16], ["M9", 356.4, 106.16], ["M9", 356.4, 110.16], ["M9", 356.4, 114.16], ["M9", 356.4, 118.16],
  ["M9", 399.6, 28.72], ["M9", 399.6, 32.72], ["M9", 399.6, 36.72], ["M9", 399.6, 40.72], ["M9", 399.6, 44.72], ["M9", 399.6, 102.16],
  ["M9", 399.6, 106.16], ["M9", 399.6, 110.16], ["M9", 399.6, 114.16], ["M9", 399.6, 118.16], ["M9", 442.8, 28.72], ["M9", 442.8, 32.72],
  ["M9", 442.8, 36.72], ["M9", 442.8, 40.72], ["M9", 442.8, 44.72], ["M9", 442.8, 102.16], ["M9", 442.8, 106.16], ["M9", 442.8, 110.16],
  ["M9", 442.8, 114.16], ["M9", 442.8, 118.16], ["M9", 486, 28.72], ["M9", 486, 32.72], ["M9", 486, 36.72], ["M9", 486, 40.72],
  ["M9", 486, 44.72], ["M9", 486, 102.16], ["M9", 486, 106.16], ["M9", 486, 110.16], ["M9", 486, 114.16], ["M9", 486, 118.16],
  ["M9", 529.2, 28.72], ["M9", 529.2, 32.72], ["M9", 529.2, 36.72], ["M9", 529.2, 40.72], ["M9", 529.2, 44.72], ["M9", 529.2, 102.16],
  ["M9", 529.2, 106.16], ["M9", 529.2, 110.16], ["M9", 529.2, 114.16], ["M9", 529.2, 118.16], ["M9", 572.4, 28.72], ["M9", 572.4, 32.72],
  ["M9", 572.4, 36.72], ["M9", 572.4, 40.72], ["M9", 572.4, 44.72], ["M9", 572.4, 102.16], ["M9", 572.4, 106.16], ["M9", 572.4, 110.16],
  ["M9", 572.4, 114.16], ["M9", 572.4, 118.16], ["M9", 615.6, 28.72], ["M9", 615.6, 32.72], ["M9", 615.6, 36.72], ["M9", 615.6, 40.72],
  ["M9", 615.6, 44.72], ["M9", 615.6, 102.16], ["M9", 615.6, 106.16], ["M9", 615.6, 110.16], ["M9", 615.6, 114.16], ["M9", 615.6, 118.16],
  ["M9", 658.8, 28.72], ["M9", 658.8, 32.72], ["M9", 658.8, 36.72], ["M9", 658.8, 40.72], ["M9", 658.8, 44.72], ["M9", 658.8, 102.16],
  ["M9", 658.8, 106.16], ["M9", 658.8, 110.16], ["M9", 658.8, 114.16], ["M9", 658.8, 118.16], ["M9", 702, 28.72], ["M9", 702, 32.72],
  ["M9", 702, 36.72], ["M9", 702, 40.72], ["M9", 702, 44.72], ["M9", 702, 102.16], ["M9", 702, 106.16], ["M9", 702, 110.16],
  ["M9", 702, 114.16], ["M9", 702, 118.16], ["M9", 745.2, 28.72], ["M9", 745.2, 32.72], ["M9", 745.2, 36.72], ["M9", 745.2, 40.72],
  ["M9", 745.2, 44.72], ["M9", 745.2, 102.16], ["M9", 745.2, 106.16], ["M9", 745.2, 110.16], ["M9", 745.2, 114.16], ["M9", 745.2, 118.16],
  ["M9", 788.4, 28.72], ["M9", 788.4, 32.72], ["M9", 788.4, 36.72], ["M9", 788.4, 40.72], ["M9", 788.4, 44.72], ["M9", 788.4, 102.16],
  ["M9", 788.4, 106.16], ["M9", 788.4, 110.16], ["M9", 788.4, 114.16], ["M9", 788.4, 118.16], ["M9", 831.6, 28.72], ["M9", 831.6, 32.72],
  ["M9", 831.6, 36.72], ["M9", 831.6, 40.72], ["M9", 831.6, 44.72], ["M9", 831.6, 102.16], ["M9", 831.6, 106.16], ["M9", 831.6, 110.16],
  ["M9", 831.6, 114.16], ["M9", 831.6, 118.16], ["M9", 874.8, 28.72], ["M9", 874.8, 32.72], ["M9", 874.8, 36.72], ["M9", 874.8, 40.72],
  ["M9", 874.8, 44.72], ["M9", 874.8, 102.16], ["M9", 874.8, 106.16], ["M9", 874.8, 110.16], ["M9", 874.8, 114.16], ["M9", 874.8, 118.16],
  ["M9", 918, 28.72], ["M9", 918, 32.72], ["M9", 918, 36.72], ["M9", 918, 40.72], ["M9", 918, 44.72], ["M9", 918, 102.16],
  ["M9", 918, 106.16], ["M9", 918, 110.16], ["M9", 918, 114.16], ["M9", 918, 118.16], ["M9", 961.2, 28.72], ["M9", 961.2, 32.72],
  ["M9", 961.2, 36.72], ["M9", 961.2, 40.72], ["M9", 961.2, 44.72], ["M9", 961.2, 102.16], ["M9", 961.2, 106.16], ["M9", 961.2, 110.16],
  ["M9", 961.2, 114.16], ["M9", 961.2, 118.16],
]
sources.VSS = [
  ["M9", 13.8, 28.72], ["M9", 13.8, 32.72], ["M9", 13.8, 36.72], ["M9", 13.8, 40.72], ["M9", 13.8, 44.72], ["M9", 13.8, 102.16],
  ["M9", 13.8, 106.16], ["M9", 13.8, 110.16], ["M9", 13.8, 114.16], ["M9", 13.8, 118.16], ["M9", 57, 28.72], ["M9", 57, 32.72],
  ["M9", 57, 36.72], ["M9", 57, 40.72], ["M9", 57, 44.72], ["M9", 57, 102.16], ["M9", 57, 106.16], ["M9", 57, 110.16],
  ["M9", 57, 114.16], ["M9", 57, 118.16], ["M9", 100.2, 28.72], ["M9", 100.2, 32.72], ["M9", 100.2, 36.72], ["M9", 100.2, 40.72],
  ["M9", 100.2, 44.72], ["M9", 100.2, 102.16], ["M9", 100.2, 106.16], ["M9", 100.2, 110.16], ["M9", 100.2, 114.16], ["M9", 100.2, 118.16],
  ["M9", 143.4, 28.72], ["M9", 143.4, 32.72], ["M9", 143.4, 36.72], ["M9", 143.4, 40.72], ["M9", 143.4, 44.72], ["M9", 143.4, 102.16],
  ["M9", 143.4, 106.16], ["M9", 143.4, 110.16], ["M9", 143.4, 114.16], ["M9", 143.4, 118.16], ["M9", 186.6, 28.72], ["M9", 186.6, 32.72],
  ["M9", 186.6, 36.72], ["M9", 186.6, 40.72], ["M9", 186.6, 44.72], ["M9", 186.6, 102.16], ["M9", 186.6, 106.16], ["M9", 186.6, 110.16],
  ["M9", 186.6, 114.16], ["M9", 186.6, 118.16], ["M9", 229.8, 28.72], ["M9", 229.8, 32.72], ["M9", 229.8, 36.72], ["M9", 229.8, 40.72],
  ["M9", 229.8, 44.72], ["M9", 229.8, 102.16], ["M9", 229.8, 106.16], ["M9", 229.8, 110.16], ["M9", 229.8, 114.16], ["M9", 229.8, 118.16],
  ["M9", 273, 28.72], ["M9", 273, 32.72], ["M9", 273, 36.72], ["M9", 273, 40.72], ["M9", 273, 44.72], ["M9", 273, 102.16],
  ["M9", 273, 106.16], ["M9", 273, 110.16], ["M9", 273, 114.16], ["M9", 273, 118.16], ["M9", 316.2, 28.72], ["M9", 316.2, 32.72],
  ["M9", 316.2, 36.72], ["M9", 316.2, 40.72], ["M9", 316.2, 44.72], ["M9", 316.2, 102.16], ["M9", 316.2, 106.16], ["M9", 316.2, 110.16],
  ["M9", 316.2, 114.16], ["M9", 316.2, 118.16], ["M9", 359.4, 28.72], ["M9", 359.4, 32.72], ["M9", 359.4, 36.72], ["M9", 359.4, 40.72],
  ["M9", 359.4, 44.72], ["M9", 359.4, 102.16], ["M9", 359.4, 106.16], ["M9", 359.4, 110.16], ["M9", 359.4, 114.16], ["M9", 359.4, 118.16],
  ["M9", 402.6, 28.72], ["M9", 402.6, 32.72], ["M9", 402.6, 36.72], ["M9", 402.6, 40.72], ["M9", 402.6, 44.72], ["M9", 402.6, 102.16],
  ["M9", 402.6, 106.16], ["M9", 402.6, 110.16], ["M9", 402.6, 114.16], ["M9", 402.6, 118.16], ["M9", 445.8, 28.72], ["M9", 445.8, 32.72],
  ["M9", 445.8, 36.72], ["M9", 445.8, 40.72], ["M9", 445.8, 44.72], ["M9", 445.8, 102.16], ["M9", 445.8, 106.16], ["M9", 445.8, 110.16],
  ["M9", 445.8, 114.16], ["M9", 445.8, 118.16], ["M9", 489, 28.72], ["M9", 489, 32.72], ["M9", 489, 36.72], ["M9", 489, 40.72],
  ["M9", 489, 44.72], ["M9", 489, 102.16], ["M9", 489, 106.16], ["M9", 489, 110.16], ["M9", 489, 114.16], ["M9", 489, 118.16],
  ["M9", 532.2, 28.72], ["M9", 532.2, 32.72], ["M9", 532.2, 36.72], ["M9", 532.2, 40.72], ["M9", 532.2, 44.72], ["M9", 532.2, 102.16],
  ["M9", 532.2, 106.16], ["M9", 532.2, 110.16], ["M9", 532.2, 114.16], ["M9", 532.2, 118.16], ["M9", 575.4, 28.72], ["M9", 575.4, 32.72],
  ["M9", 575.4, 36.72], ["M9", 575.4, 40.72], ["M9", 575.4, 44.72], ["M9", 575.4, 102.16], ["M9", 575.4, 106.16], ["M9", 575.4, 110.16],
  ["M9", 575.4, 114.16], ["M9", 575.4, 118.16], ["M9", 618.6, 28.72], ["M9", 618.6, 32.72], ["M9", 618.6, 36.72], ["M9", 618.6, 40.72],
  ["M9", 618.6, 44.72], ["M9", 618.6, 102.16], ["M9", 618.6, 106.16], ["M9", 618.6, 110.16], ["M9", 618.6, 114.16], ["M9", 618.6, 118.16],
  ["M9", 661.8, 28.72], ["M9", 661.8, 32.72], ["M9", 661.8, 36.72], ["M9", 661.8, 40.72], ["M9", 661.8, 44.72], ["M9", 661.8, 102.16],
  ["M9", 661.8, 106.16], ["M9", 661.8, 110.16], ["M9", 661.8, 114.16], ["M9", 661.8, 118.16], ["M9", 705, 28.72], ["M9", 705, 32.72],
  ["M9", 705, 36.72], ["M9", 705, 40.72], ["M9", 705, 44.72], ["M9", 705, 102.16], ["M9", 705, 106.16], ["M9", 705, 110.16],
  ["M9", 705, 114.16], ["M9", 705, 118.16], ["M9", 748.2, 28.72], ["M9", 748.2, 32.72], ["M9", 748.2, 36.72], ["M9", 748.2, 40.72],
  ["M9", 748.2, 44.72], ["M9", 748.2, 102.16], ["M9", 748.2, 106.16], ["M9", 748.2, 110.16], ["M9", 748.2, 114.16], ["M9", 748.2, 118.16],
  ["M9", 791.4, 28.72], ["M9", 791.4, 32.72], ["M9", 791.4, 36.72], ["M9", 791.4, 40.72], ["M9", 791.4, 44.72], ["M9", 791.4, 102.16],
  ["M9", 791.4, 106.16], ["M9", 791.4, 110.16], ["M9", 791.4, 114.16], ["M9", 791.4, 118.16], ["M9", 834.6, 28.72], ["M9", 834.6, 32.72],
  ["M9", 834.6, 36.72], ["M9", 834.6, 40.72], ["M9", 834.6, 44.72], ["M9", 834.6, 102.16], ["M9", 834.6, 106.16], ["M9", 834.6, 110.16],
  ["M9", 834.6, 114.16], ["M9", 834.6, 118.16], ["M9", 877.8, 28.72], ["M9", 877.8, 32.72], ["M9", 877.8, 36.72], ["M9", 877.8, 40.72],
  ["M9", 877.8, 44.72], ["M9", 877.8, 102.16], ["M9", 877.8, 106.16], ["M9", 877.8, 110.16], ["M9", 877.8, 114.16], ["M9", 877.8, 118.16],
  ["M9", 921, 28.72], ["M9", 921, 32.72], ["M9", 921, 36.72], ["M9", 921, 40.72], ["M9", 921, 44.72], ["M9", 921, 102.16],
  ["M9", 921, 106.16], ["M9", 921, 110.16], ["M9", 921, 114.16], ["M9", 921, 118.16],
]
# END OF BUMPS

# MUTANTS
# Release 1.2 changes the tile alone, whose own run draws mutants in the changed modules. The top's run draws its
# mutants over the control as release 1.0's did.
