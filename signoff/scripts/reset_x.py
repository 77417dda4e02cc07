#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys


def fail(message):
    print(f"reset_x: FAIL: {message}")
    sys.exit(1)


# KIT CELLS
# The RTL instantiates two kit cells, which get behavioural stand-ins here: the clock gate's latch opens while the
# clock is low, and the reset synchronizer stage clears Q (sets QN) while RESETN is low.
STAND_INS = {
    "ICG": """`timescale 1ns/1ps
module {name} (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;
  always_latch begin
    if (!CLK) enable <= ENA | SE;
  end
  assign GCLK = CLK & enable;
endmodule
""",
    "DFFASRHQN": """`timescale 1ns/1ps
module {name} (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= !D;
  end
endmodule
""",
}

# BENCH
# Both resets are held for 100 ns with the clocks running and then released. From the release on, the control's
# outputs are sampled on every falling edge of their clock, and the tiles' ring outputs from the cycle in which
# the tiles leave reset (the reset chain from the release). Three registers are written, every register is read, and
# frames arrive at random.
BENCH = """`timescale 1ns/1ps
module reset_x_tb;
  logic          clk_dsp = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_dsp_n;
  logic          presetn;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  logic          eq_valid = 1'b0;
  logic [4095:0] eq_data = '0;
  wire           dr_valid;
  wire  [383:0]  dr_phase;
  wire  [9:0]    scan_out;
  logic          released = 1'b0;
  logic          running = 1'b0;
  int            unknown [string];
  realtime       first [string];

  isabela_cpr dut (
    .clk_dsp, .rst_dsp_n, .pclk, .presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr, .eq_valid, .eq_data, .dr_valid, .dr_phase,
    .scan_en(1'b0), .scan_in(10'd0), .scan_out
  );

  always #0.4705 clk_dsp = !clk_dsp;
  always #5 pclk = !pclk;

  task automatic note(string name, logic known);
    if (!known) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first[name] = $realtime;
      end
      unknown[name]++;
    end
  endtask

  always @(negedge pclk) begin
    if (released) begin
      note("apb_prdata", !$isunknown(apb_prdata));
      note("apb_pready", !$isunknown(apb_pready));
      note("apb_pslverr", !$isunknown(apb_pslverr));
    end
  end

  always @(negedge clk_dsp) begin
    if (released) begin
      note("dr_valid", !$isunknown(dr_valid));
      note("scan_out", !$isunknown(scan_out));
{reset_chain}
    end
    if (running) begin
{ring}
    end
  end

  always @(posedge clk_dsp) begin
    eq_valid <= $urandom_range(1, 0);
    for (int word = 0; word < 128; word++) begin
      eq_data[32*word +: 32] <= $urandom;
    end
  end

  task automatic access(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  initial begin
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    #100;
    @(negedge pclk);
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    fork
      begin
        // Bounded, so that tiles held in reset end the run with the verdict instead of hanging it.
        for (int cycle = 0; cycle < 2000 && dut.u_control.tiles_running !== 1'b1; cycle++) begin
          @(posedge clk_dsp);
        end
        @(negedge clk_dsp);
        running = dut.u_control.tiles_running === 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        access(1'b1, 12'h000, 32'h0000_0c13);
        access(1'b1, 12'h090, 32'h0208_30c3);
        access(1'b1, 12'h094, 32'h0000_0002);
      end
    join
    repeat (40) @(posedge pclk);
{reads}
    repeat (200) @(posedge clk_dsp);
    foreach (unknown[name]) begin
      $display("UNKNOWN %s %0d samples from %0.3f ns", name, unknown[name], first[name]);
    end
    $display("RESET_X DONE %0d signals unknown, tiles running %0d", unknown.num(), running);
    $finish;
  end
endmodule
"""

# Every register, a stray address and a misaligned one.
ADDRESSES = ([0x000, 0x004] + list(range(0x008, 0x028, 4)) + list(range(0x040, 0x05c, 4)) +
             list(range(0x080, 0x0c0, 4)) + [0x3fc, 0x002])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, metavar="COMMAND")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--timeout", type=int, default=600, metavar="SECONDS")
    args = parser.parse_args()
    if not args.simulate.strip():
        fail("no simulator command")

    try:
        design = json.loads(pathlib.Path(args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    replace = dict(item.split("=", 1) for item in args.replace)
    unused = set(replace) - set(design["files"])
    if unused:
        fail(f"no RTL file {' '.join(sorted(unused))} to replace")
    files = [replace.get(path, path) for path in design["files"]]
    missing = [path for path in files if not pathlib.Path(path).is_file()]
    if missing:
        fail(f"missing RTL {' '.join(missing)}")
    for original, copy in replace.items():
        print(f"reset_x: {original} replaced by {copy}")
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    # STAND-INS
    text = "\n".join(pathlib.Path(path).read_text() for path in files)
    cells = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", text)))
    stand_ins = []
    for cell in cells:
        kind = next((kind for kind in STAND_INS if cell.startswith(kind)), None)
        if kind is None:
            fail(f"no stand-in for the kit cell {cell}")
        stand_ins.append(STAND_INS[kind].format(name=cell))
    models = folder / "kit_cells.sv"
    models.write_text("\n".join(stand_ins))

    # BENCH
    tiles = sorted(set(re.findall(r"\bcpr_tile\s+(u_tile_\d+)\s*\(", text)))
    if not tiles:
        fail("no tile instances in the top RTL")
    reset_chain = "\n".join(f'      note("{tile}.rst_out_n", !$isunknown(dut.{tile}.rst_out_n));' for tile in tiles)
    ring = "\n".join(f'      note("{tile}.{port}", !$isunknown(dut.{tile}.{port}));'
                     for tile in tiles for port in ("vb_out", "bc_out", "st_out"))
    reads = "\n".join(f"    access(1'b0, 12'h{address:03x}, '0);" for address in ADDRESSES)
    bench = folder / "reset_x_tb.sv"
    bench.write_text(BENCH.replace("{reset_chain}", reset_chain).replace("{ring}", ring)
                     .replace("{reads}", reads))

    # SIMULATION
    # The command runs files.f with the bench as its top and writes sim.log, both in the output folder.
    file_list = folder / "files.f"
    file_list.write_text("\n".join(str(pathlib.Path(path).resolve()) for path in
                                   [models, *files, bench]) + "\n")
    log = folder / "sim.log"
    log.unlink(missing_ok=True)
    run = subprocess.Popen(args.simulate, shell=True, start_new_session=True)
    try:
        status = run.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        fail(f"the simulation did not finish within {args.timeout} s, see {log}")
    if not log.is_file():
        fail(f"the simulation wrote no {log}")
    output = log.read_text()
    done = re.search(r"RESET_X DONE (\d+) signals unknown, tiles running (\d)", output)
    if status or not done:
        fail(f"the simulation did not finish (exit {status}), see {log}")

    # VERDICT
    unknown = re.findall(r"UNKNOWN (\S+) (\d+) samples from ([\d.]+) ns", output)
    print(f"reset_x: {len(tiles)} tiles, {len(reset_chain.splitlines()) + len(ring.splitlines()) + 5} outputs "
          f"sampled, {len(ADDRESSES)} reads")
    for name, count, time in unknown:
        print(f"  {name} unknown in {count} samples from {time} ns")
    if done.group(2) != "1":
        fail("the tiles never left reset")
    if unknown:
        fail(f"{len(unknown)} outputs unknown after reset")
    print("reset_x: PASS: every control output of the top and ring output of the tiles is known after reset")


if __name__ == "__main__":
    main()
