#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_NS = 10.0
EXTRA_BITS = 64
# the kit's flop models have no delay, which races a zero-delay clock tree; each scan flop is
# wrapped with a small output delay, far under the shift period
FLOP_DELAY_NS = 0.01
TIME_LIMIT_S = 3600
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
# every cell of the netlist is modelled by the kit's regular-threshold view
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unreadable chain line")
            chains.append({"index": int(fields[1]), "clock": fields[2], "input": fields[3],
                           "output": fields[4], "length": int(fields[5]), "flops": []})
        elif chains and len(fields) == 1:
            chains[-1]["flops"].append(fields[0])
        else:
            raise ValueError(f"{path}:{number}: unreadable line")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


def top_ports(netlist, top):
    match = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", netlist, flags=re.S | re.M)
    if not match:
        raise ValueError(f"the netlist has no module {top}")
    body = match.group(1)
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, flags=re.M)
    found = []
    for direction, width, names in ports:
        for name in names.split(","):
            found.append((direction, width, name.strip()))
    return found


# cells of every threshold map to the regular-threshold model; scan flops get the delayed wrapper
def map_cells(netlist, models):
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", netlist, flags=re.M))
    wrappers = []
    mapping = {}
    missing = []
    for cell in sorted(used):
        base = CELL.match(cell).group(1)
        model = f"{base}_ASAP7_75t_R"
        if model not in models:
            missing.append(cell)
            continue
        if base.startswith("SDFH"):
            wrapper = f"{base}_shift_model"
            if wrapper not in [name for name, _ in wrappers]:
                wrappers.append((wrapper, model))
            mapping[cell] = wrapper
        else:
            mapping[cell] = model
    if missing:
        raise ValueError(f"no kit model for {', '.join(missing[:10])}")
    pattern = re.compile(r"^(\s*)(\w+_ASAP7_75t_(?:L|R|SL))(\s)", flags=re.M)
    mapped = pattern.sub(lambda match: match.group(1) + mapping[match.group(2)] + match.group(3), netlist)
    text = ["`timescale 1ns/1ps"]
    for wrapper, model in wrappers:
        text.append(f"module {wrapper} (QN, D, SE, SI, CLK);\n  output QN;\n  input D, SE, SI, CLK;\n"
                    f"  wire settled;\n  {model} flop (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                    f"  assign #{FLOP_DELAY_NS} QN = settled;\nendmodule")
    return mapped, "\n".join(text) + "\n"


def testbench(top, ports, chains, cycles, patterns):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width + ' ' if width else ''}{name};")
    lines += [f"  reg [{cycles - 1}:0] pattern [0:{len(chains) - 1}];",
              f"  integer errors [0:{len(chains) - 1}];",
              f"  integer unknown [0:{len(chains) - 1}];",
              f"  integer first [0:{len(chains) - 1}];",
              "  integer cycle;",
              "  integer failed;",
              "  reg expected;",
              "  reg seen;"]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")

    held = [f"    {name} = 0;" for direction, _, name in ports
            if direction == "input" and name not in ("core_clk", "ring_clk", "scan_in")]
    lines += ["  initial begin", *held,
              "    core_clk = 0;", "    ring_clk = 0;",
              "    scan_in = 0;",
              "    scan_en = 1;", "    test_mode = 1;",
              "    core_rst_n = 1;", "    ring_rst_n = 1;"]
    for chain in chains:
        index = chain["index"]
        lines.append(f"    pattern[{index}] = {cycles}'h{patterns[index]:0{(cycles + 3) // 4}x};")
        lines.append(f"    errors[{index}] = 0; unknown[{index}] = 0; first[{index}] = -1;")
    half = SHIFT_PERIOD_NS / 2
    lines += ["    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles]
    # outputs are sampled and new inputs set at the falling edge, half a period from any capture
    for chain in chains:
        index, length = chain["index"], chain["length"]
        inverted = length % 2
        lines += [f"      if (cycle >= {length}) begin",
                  f"        expected = pattern[{index}][cycle - {length}] ^ 1'b{inverted};",
                  f"        seen = scan_out[{index}];",
                  f"        if (seen !== 1'b0 && seen !== 1'b1) unknown[{index}] = unknown[{index}] + 1;",
                  f"        if (seen !== expected) begin",
                  f"          errors[{index}] = errors[{index}] + 1;",
                  f"          if (first[{index}] < 0) first[{index}] = cycle;",
                  "        end",
                  "      end",
                  f"      scan_in[{index}] = pattern[{index}][cycle];"]
    lines += [f"      #{half} core_clk = 1; ring_clk = 1;",
              f"      #{half} core_clk = 0; ring_clk = 0;",
              "    end",
              "    failed = 0;"]
    for chain in chains:
        index, length = chain["index"], chain["length"]
        lines += [f"    if (errors[{index}] == 0)",
                  f"      $display(\"scan_shift: chain {index} ({chain['clock']}, {length} flops) passed, "
                  f"{cycles - length} bits compared\");",
                  "    else begin",
                  f"      $display(\"scan_shift: chain {index} ({chain['clock']}, {length} flops) FAILED, "
                  f"%0d of {cycles - length} bits wrong, %0d unknown, first at shift %0d\", "
                  f"errors[{index}], unknown[{index}], first[{index}]);",
                  "      failed = failed + 1;",
                  "    end"]
    lines += [f"    if (failed == 0) $display(\"scan_shift: passed, {len(chains)} chains\");",
              "    else $display(\"scan_shift: FAILED, %0d chains\", failed);",
              "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    build = os.environ.get("BUILD_DIR", "build/peebles_ecc")
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the final netlist")
    parser.add_argument("--netlist", default=f"{build}/final.v")
    parser.add_argument("--chains", default=f"{build}/chains.txt")
    parser.add_argument("--top", default="peebles_ecc")
    parser.add_argument("--out", default=f"{build}/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("scan_shift: FAILED, FLOW_HOME is not set, so the kit's cell models cannot be found")
        return 1
    model_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    model_files = [model_dir / name for name in MODEL_FILES]
    sram_model = ROOT / "rtl" / "models" / "fakeram7_64x256.sv"
    for path in model_files + [sram_model, Path(args.netlist), Path(args.chains)]:
        if not path.exists():
            print(f"scan_shift: FAILED, {path} is missing")
            return 1

    try:
        chains = read_chains(args.chains)
        netlist = Path(args.netlist).read_text()
        ports = top_ports(netlist, args.top)
        models = set()
        for path in model_files:
            models.update(re.findall(r"^module\s+(\w+)", path.read_text(), flags=re.M))
        mapped, wrappers = map_cells(netlist, models)
    except ValueError as error:
        print(f"scan_shift: FAILED, {error}")
        return 1
    names = {name for _, _, name in ports}
    for needed in ("scan_en", "test_mode", "scan_in", "scan_out", "core_clk", "ring_clk", "core_rst_n", "ring_rst_n"):
        if needed not in names:
            print(f"scan_shift: FAILED, the netlist has no port {needed}")
            return 1
    for chain in chains:
        if chain["input"] != f"scan_in[{chain['index']}]" or chain["output"] != f"scan_out[{chain['index']}]":
            print(f"scan_shift: FAILED, chain {chain['index']} is not on scan_in/scan_out[{chain['index']}]")
            return 1

    # each chain gets its own random pattern, long enough to fill it and show EXTRA_BITS at its end
    cycles = max(chain["length"] for chain in chains) + EXTRA_BITS
    generator = random.Random(args.seed)
    patterns = {chain["index"]: generator.getrandbits(cycles) for chain in chains}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text("`timescale 1ns/1ps\n" + mapped)
    (out / "scan_models.v").write_text(wrappers)
    (out / "scan_shift_tb.v").write_text(testbench(args.top, ports, chains, cycles, patterns))
    simulation = out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb",
               str(out / "scan_shift_tb.v"), str(out / "netlist.v"), str(out / "scan_models.v"),
               str(sram_model)] + [str(path) for path in model_files]
    try:
        with open(out / "compile.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode:
                print(f"scan_shift: FAILED, Icarus could not compile the netlist (see {out / 'compile.log'})")
                return 1
        with open(out / "scan_shift.log", "w") as log:
            subprocess.run(["vvp", "-n", str(simulation)], stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired as error:
        print(f"scan_shift: FAILED, {Path(error.cmd[0]).name} ran past {TIME_LIMIT_S} s")
        return 1

    lines = [line for line in (out / "scan_shift.log").read_text().splitlines() if line.startswith("scan_shift:")]
    for line in lines:
        print(line)
    if len(lines) != len(chains) + 1 or not lines[-1].startswith("scan_shift: passed"):
        if len(lines) != len(chains) + 1:
            print(f"scan_shift: FAILED, the simulation reported {len(lines) - 1} of {len(chains)} chains "
                  f"(see {out / 'scan_shift.log'})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
