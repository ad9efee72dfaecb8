#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_flush.py - shift test of every scan chain
# ------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

PERIOD_NS = 10
TRAILER = 96
SEED = 7
VT_TAGS = ("R", "L", "SL")
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def fail(message):
    print(f"scan_flush: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

def write_models(kit, folder):
    """Kit models for every Vt, with a small output delay on the storage cells.

    The kit ships RVT models only, and the other Vts differ in name alone. Clock buffers have
    no delay in this simulation, so a flop output that changed in the same time step as its
    clock would race the next flop's capture.
    """
    files = []
    for tag in VT_TAGS:
        for name in KIT_FILES:
            text = (kit / name).read_text()
            if "SEQ" in name:
                text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.02) (\2, ", text, flags=re.M)
            if tag != "R":
                text = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.M | re.S)
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{tag}")
            target = folder / f"{tag}_{name}"
            target.write_text(text)
            files.append(target)
    stubs = folder / "physical_cells.v"
    stubs.write_text("".join(f"module {cell}_ASAP7_75t_{tag};\nendmodule\n"
                             for tag in VT_TAGS for cell in PHYSICAL))
    files.append(stubs)
    return files


# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

def top_ports(netlist, top):
    text = netlist.read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, flags=re.M)
    if not start:
        fail(f"{netlist} has no module {top}")
    end = text.index("endmodule", start.end())
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                             text[start.end():end], flags=re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def write_bench(folder, top, ports, chains, patterns, cycles):
    clocks = {"clk_main", "clk_reg"}
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:15];")
    lines.append("  integer cycle, out;")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")

    # Both clocks run in phase from the tester, as in shift.
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input" or name in clocks:
            continue
        value = "1'b1" if name in ("scan_en", "rst_main_n", "rst_reg_n") else "'0"
        lines.append(f"    {name} = {value};")
    for chain in chains:
        index = chain["chain"]
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"    pattern[{index}] = {cycles}'b{bits};")
    lines += [
        "    clk_main = 1'b0;",
        "    clk_reg = 1'b0;",
        '    out = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for chain in chains:
        index = chain["chain"]
        lines.append(f"      scan_in[{index}] = pattern[{index}][cycle];")
    lines += [
        f"      #({PERIOD_NS / 2}) clk_main = 1'b1; clk_reg = 1'b1;",
        f"      #({PERIOD_NS / 2}) clk_main = 1'b0; clk_reg = 1'b0;",
        '      $fwrite(out, "%b\\n", scan_out);',
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = folder / "scan_flush_tb.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def observed_bits(samples, index):
    return [line[15 - index] for line in samples]


def matches(pattern, observed, length, inverted):
    """Sample k (after edge k) must be the bit shifted in at edge k - length + 1."""
    for k in range(length - 1, len(observed)):
        expected = pattern[k - length + 1] ^ inverted
        if observed[k] != str(expected):
            return k
    return None


def diagnose(pattern, observed):
    for length in range(1, len(observed) - 8):
        for inverted in (0, 1):
            if matches(pattern, observed, length, inverted) is None:
                return f"it behaves as {length} stages{' inverting' if inverted else ''}"
    return "no shift of the input pattern matches"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.json")
    parser.add_argument("--macro-model", default="tb/fakeram_256x128.sv")
    parser.add_argument("--top", default="albion_ota")
    parser.add_argument("--work", default="build/flow/scan_flush")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    for path in [Path(args.netlist), Path(args.chains), Path(args.macro_model)] + [kit / name for name in KIT_FILES]:
        if not path.is_file():
            fail(f"{path} is missing")

    chains = json.loads(Path(args.chains).read_text())["chains"]
    if len(chains) != 16:
        fail(f"{args.chains} describes {len(chains)} chains, not 16")
    longest = max(chain["flops"] for chain in chains)
    cycles = longest + TRAILER
    generator = random.Random(SEED)
    patterns = {chain["chain"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models = write_models(kit, work)
    bench = write_bench(work, args.top, top_ports(Path(args.netlist), args.top), chains, patterns, cycles)

    # Simulation
    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_flush.vvp"), "-s", "scan_flush_tb",
                       str(bench), str(Path(args.netlist).resolve()), str(Path(args.macro_model).resolve())]
    compile_command += [str(path) for path in models]
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
        if result.returncode:
            fail(f"iverilog failed:\n{result.stderr[-3000:]}")
        result = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=work, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    if result.returncode:
        fail(f"vvp failed:\n{result.stderr[-3000:]}")
    samples = (work / "scan_out.txt").read_text().split()
    if len(samples) != cycles or any(len(line) != 16 for line in samples):
        fail(f"expected {cycles} samples of 16 bits in {work / 'scan_out.txt'}")

    # Every chain against its description
    failures = 0
    print(f"{'chain':>5}  {'flops':>5}  {'lockups':>7}  {'polarity':>9}  result")
    for chain in sorted(chains, key=lambda item: item["chain"]):
        index = chain["chain"]
        length = chain["flops"]
        inverted = 1 if chain["inverting"] else 0
        lockups = sum(1 for element in chain["elements"] if element["kind"] == "lockup")
        observed = observed_bits(samples, index)
        first = matches(patterns[index], observed, length, inverted)
        polarity = "inverting" if inverted else "true"
        if first is None:
            result_text = "flushes"
        else:
            failures += 1
            result_text = (f"FAILS at cycle {first} (saw {observed[first]}), "
                           f"{diagnose(patterns[index], observed)}")
        print(f"{index:>5}  {length:>5}  {lockups:>7}  {polarity:>9}  {result_text}")

    if failures:
        fail(f"{failures} of {len(chains)} chains do not flush")
    print(f"scan_flush: PASS: {len(chains)} chains flush over {cycles} shift cycles")


if __name__ == "__main__":
    main()
