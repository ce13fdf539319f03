#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONTROL_OUTPUTS = ("ret0_valid", "ret1_valid", "scrub_valid", "core_reset_done")
RING_OUTPUT = "ring_out[47]"
CLOCKS = {"core_clk": 1.0, "ring_clk": 10.0}
RESETS = ("core_rst_n", "ring_rst_n")
HELD_LOW = ("scan_en", "test_mode")
TRAFFIC_CYCLES = 800
TIME_LIMIT_S = 900

TESTBENCH = """`timescale 1ns/1ps
module xcheck_tb;
{declarations}
  integer samples = 0;
  integer unknown = 0;
  integer returned = 0;
  integer scrubbed = 0;
  reg [7:0] burst [0:3];
  integer cycle;
  integer seed = 1;
  reg checking = 0;

  peebles_ecc dut (
{connections}
  );

  always #{core_half} core_clk = ~core_clk;
  always #{ring_half} ring_clk = ~ring_clk;

  // control outputs are sampled away from the edges, once the first reset has ended
  always @(negedge core_clk) if (checking) begin
    samples = samples + 1;
    returned = returned + (ret0_valid === 1'b1) + (ret1_valid === 1'b1);
    scrubbed = scrubbed + (scrub_valid === 1'b1);
    if ((^{{{core_outputs}}}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("xcheck: unknown at %0t ps: ret0_valid=%b ret1_valid=%b scrub_valid=%b core_reset_done=%b",
                 $time, ret0_valid, ret1_valid, scrub_valid, core_reset_done);
    end
  end

  always @(negedge ring_clk) if (checking) begin
    samples = samples + 1;
    if (ring_out[47] === 1'bx || ring_out[47] === 1'bz) begin
      unknown = unknown + 1;
      if (unknown <= 10) $display("xcheck: unknown at %0t ps: ring_out[47]=%b", $time, ring_out[47]);
    end
  end

  // random but known values on every input
  task drive_core_inputs;
    begin
{core_stimulus}
    end
  endtask

  initial begin
{initial_values}
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    checking = 1;

    // the core accepts traffic once the enables have crossed from the ring
    cycle = 0;
    while (core_reset_done !== 1'b1 && cycle < 2000) begin
      @(negedge core_clk);
      cycle = cycle + 1;
    end
    if (core_reset_done !== 1'b1) begin
      $display("xcheck: FAILED, core_reset_done did not rise within 2000 core cycles");
      $finish;
    end
    $display("xcheck: core_reset_done high %0d cycles after reset", cycle);

    for (cycle = 0; cycle < {traffic}; cycle = cycle + 1) begin
      @(negedge core_clk);
      drive_core_inputs;
      if (cycle % 10 == 0) ring_in = {{$random(seed), $random(seed)}};
      // core reset alone, then ring reset alone, both in mid-traffic
      if (cycle == {core_reset_at}) core_rst_n = 0;
      if (cycle == {core_reset_at} + 12) core_rst_n = 1;
      if (cycle == {ring_reset_at}) ring_rst_n = 0;
      if (cycle == {ring_reset_at} + 40) ring_rst_n = 1;
    end

    $display("xcheck: %0d cycles with a return port valid, %0d with scrub_valid", returned, scrubbed);
    if (unknown == 0)
      $display("xcheck: passed, %0d samples of the control outputs, none unknown", samples);
    else
      $display("xcheck: FAILED, %0d of %0d samples unknown", unknown, samples);
    $finish;
  end
endmodule
"""


def ports(netlist):
    header = netlist.split("endmodule", 1)[0]
    found = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", header, flags=re.M):
        found.append((direction, width, name))
    return found


def testbench(port_list):
    declarations = []
    connections = []
    stimulus = []
    counting = []
    initial = []
    for direction, width, name in port_list:
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {width + ' ' if width else ''}{name};")
        connections.append(f"    .{name}({name})")
        if direction != "input" or name in CLOCKS or name in RESETS:
            continue
        if name in HELD_LOW:
            initial.append(f"    {name} = 0;")
            continue
        initial.append(f"    {name} = 0;")
        if name == "ring_in":
            continue
        lane = re.match(r"rd(\d)_(valid|slot|half)$", name)
        if lane:
            # bursts arrive in slot order, both halves of a line back to back
            pc, field = lane.groups()
            value = {"valid": f"$random(seed) & 1",
                     "slot": f"(burst[{pc}] >> 1) % 96",
                     "half": f"burst[{pc}][0]"}[field]
            stimulus.append(f"      {name} = {value};")
            if field == "valid":
                initial.append(f"    burst[{pc}] = 0;")
                counting.append(f"      if (core_reset_done !== 1'b1) burst[{pc}] = 0;")
                counting.append(f"      else if ({name}) burst[{pc}] = (burst[{pc}] + 1) % 192;")
            continue
        bits = int(width[1:].split(":")[0]) + 1 if width else 1
        words = ", ".join(["$random(seed)"] * ((bits + 31) // 32))
        stimulus.append(f"      {name} = {{{words}}};")
    initial += ["    core_clk = 0;", "    ring_clk = 0;"]
    return TESTBENCH.format(
        declarations="\n".join(declarations),
        connections=",\n".join(connections),
        core_half=CLOCKS["core_clk"] / 2,
        ring_half=CLOCKS["ring_clk"] / 2,
        core_outputs=", ".join(CONTROL_OUTPUTS),
        core_stimulus="\n".join(counting + stimulus),
        initial_values="\n".join(initial),
        traffic=TRAFFIC_CYCLES,
        core_reset_at=TRAFFIC_CYCLES // 3,
        ring_reset_at=2 * TRAFFIC_CYCLES // 3,
    )


def run(command, log, cwd=ROOT):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL: no control output unknown after reset")
    parser.add_argument("--out", default="build/xcheck", help="work folder")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("xcheck: FAILED, FLOW_HOME is not set, so the kit's cell models cannot be found")
        return 1
    kit = Path(flow_home) / "platforms" / "asap7"
    models = kit / "verilog" / "stdcell"
    # the clock gate model lives with the flops and uses the primitives of the buffer file
    cell_models = [models / "asap7sc7p5t_SEQ_RVT_TT_220101.v", models / "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    sram_model = ROOT / "rtl" / "models" / "fakeram7_64x256.sv"
    for path in cell_models + sources + [sram_model]:
        if not path.exists():
            print(f"xcheck: FAILED, {path} is missing")
            return 1

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    # Icarus can't read the RTL's multi-dimensional packed arrays, so yosys elaborates the RTL
    # into plain Verilog first, with no optimization beyond process mapping
    elaborated = out / "peebles_ecc_rtl.v"
    script = out / "elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {kit / 'lib' / 'NLDM' / 'fakeram7_64x256.lib'}",
        f"read_liberty -lib {kit / 'lib' / 'NLDM' / 'asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib'}",
        f"read_slang --top {design['top']} " + " ".join(str(path) for path in sources),
        f"hierarchy -top {design['top']}",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {elaborated}",
    ]) + "\n")
    try:
        if run(["yosys", "-q", "-s", str(script)], out / "elaborate.log") != 0 or not elaborated.exists():
            print(f"xcheck: FAILED, yosys could not elaborate the RTL (see {out / 'elaborate.log'})")
            return 1

        bench = out / "xcheck_tb.v"
        bench.write_text(testbench(ports(elaborated.read_text())))
        simulation = out / "xcheck.vvp"
        compile_command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "xcheck_tb", str(bench),
                           str(elaborated), str(sram_model)] + [str(path) for path in cell_models]
        if run(compile_command, out / "compile.log") != 0:
            print(f"xcheck: FAILED, Icarus could not compile the bench (see {out / 'compile.log'})")
            return 1
        run(["vvp", "-n", str(simulation)], out / "xcheck.log")
    except subprocess.TimeoutExpired as error:
        print(f"xcheck: FAILED, {error.cmd[0]} ran past {TIME_LIMIT_S} s")
        return 1

    lines = [line for line in (out / "xcheck.log").read_text().splitlines() if line.startswith("xcheck:")]
    for line in lines:
        print(line)
    if not lines or not lines[-1].startswith("xcheck: passed"):
        if not lines:
            print(f"xcheck: FAILED, the simulation printed no verdict (see {out / 'xcheck.log'})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
