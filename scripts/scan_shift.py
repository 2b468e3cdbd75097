#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys


LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("RVT", "LVT", "SLVT")


def log(message):
    print(f"scan_shift: {message}", flush=True)


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            chains.append({"index": int(words[1]), "clock": fields["clock"], "scan_in": fields["scan_in"],
                           "scan_out": fields["scan_out"], "length": int(fields["length"]), "flops": []})
        else:
            chains[-1]["flops"].append(words[0])
    if not chains:
        raise ValueError(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


def read_lef_pins(path):
    """Signal pins of each macro in a LEF file, as name -> (direction, highest bit or None)."""
    macros = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = {}
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION":
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            direction = words[1]
            previous = macros[macro].get(name)
            if bit is not None and previous:
                bit = max(bit, previous[1])
            macros[macro][name] = (direction, bit)
        elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            name = re.sub(r"\[\d+\]$", "", pin)
            macros[macro].pop(name, None)
        elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return macros


def cell_types(netlist):
    types = set()
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", open(netlist).read(), re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            types.add(match.group(1))
    return types


def write_models(work, platform):
    """Cell models from the kit's typical Liberty, written by the open synthesis tool at run time."""
    library_dir = os.path.join(platform, "lib", "NLDM")
    libraries = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise FileNotFoundError(f"no typical {group} {threshold} Liberty in {library_dir}")
            libraries.append(sorted(found)[-1])
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    models = os.path.join(work, "cells.v")
    log(f"writing cell models from {len(libraries)} Liberty files")
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], check=True)
    return models


def clock_gate_model(cell, ports):
    """Latch and AND of the kit's clock gate, whose Liberty describes it only as a clock-gating cell."""
    if set(ports) != {"CLK", "ENA", "SE", "GCLK"}:
        raise ValueError(f"clock gate {cell} has pins {sorted(ports)}, not CLK, ENA, SE and GCLK")
    return [
        f"module {cell} (CLK, ENA, SE, GCLK);",
        "  input CLK;",
        "  input ENA;",
        "  input SE;",
        "  output GCLK;",
        "  reg enable_latched;",
        "  always @(CLK or ENA or SE)",
        "    if (!CLK)",
        "      enable_latched = ENA | SE;",
        "  assign GCLK = CLK & enable_latched;",
        "endmodule",
        "",
    ]


def write_stubs(work, needed, models, lef_files):
    """Models for cells with no Liberty function: clock gates, physical cells and the register-file macro."""
    have = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))
    pins = {}
    for path in lef_files:
        pins.update(read_lef_pins(path))
    missing = sorted(needed - have)
    lines = ["// Models written by scripts/scan_shift.py for cells whose Liberty gives no function", ""]
    for cell in missing:
        if cell not in pins:
            raise ValueError(f"no model and no LEF for cell {cell}")
        ports = pins[cell]
        if re.match(r"^ICGx\w+_ASAP7_75t_\w+$", cell):
            lines.extend(clock_gate_model(cell, ports))
            continue
        lines.append(f"module {cell} ({', '.join(ports)});")
        for name, (direction, bit) in sorted(ports.items()):
            width = f"[{bit}:0] " if bit is not None else ""
            lines.append(f"  {'output' if direction == 'OUTPUT' else 'input'} {width}{name};")
            if direction == "OUTPUT":
                lines.append(f"  assign {name} = '0;")
        lines.append("endmodule")
        lines.append("")
    path = os.path.join(work, "stubs.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    gates = [cell for cell in missing if cell.startswith("ICG")]
    log(f"clock gate models for {len(gates)} cells, stubs for {len(missing) - len(gates)}: {' '.join(missing)}")
    return path


def write_bench(work, chains, extra_cycles, bad_chain):
    lengths = [chain["length"] + (1 if chain["index"] == bad_chain else 0) for chain in chains]
    cycles = max(lengths) + extra_cycles
    count = len(chains)
    port_bits = [int(re.match(r"^scan_in\[(\d+)\]$", chain["scan_in"]).group(1)) for chain in chains]
    out_bits = [int(re.match(r"^scan_out\[(\d+)\]$", chain["scan_out"]).group(1)) for chain in chains]
    text = f"""// Scan shift bench written by scripts/scan_shift.py from the chain order
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  int lengths [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};
  int in_bits [CHAINS] = '{{{', '.join(str(bit) for bit in port_bits)}}};
  int out_bits [CHAINS] = '{{{', '.join(str(bit) for bit in out_bits)}}};
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] lfsr = 32'h1234_5678;

  always #5 clk = ~clk;
  always #5 rp_clk = ~rp_clk;

  ibaneta_lq dut (
    .clk(clk),
    .rp_clk(rp_clk),
    .rst_n(1'b1),
    .rp_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Every scan flop inverts from SI to QN, so a chain of odd length inverts its data.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[out_bits[chain]] !== (sent[chain][cycle - lengths[chain]] ^ lengths[chain][0]))
            mismatches[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        sent[chain][cycle] = lfsr[0];
        scan_in[in_bits[chain]] = lfsr[0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, lengths[chain], compared[chain], mismatches[chain]);
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as stream:
        stream.write(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist and checks what comes out.")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch step")
    parser.add_argument("--work", required=True, help="folder for the generated bench and the simulator's build")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--extra-cycles", type=int, default=256, help="cycles compared past the longest chain")
    parser.add_argument("--bad-chain", type=int, default=None, help="expect chain N to be one flop longer than listed, to see the check fail")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if some chain fails")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    failures = 0
    passes = 0
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise FileNotFoundError(f"{tool} is not on PATH")
        chains = read_chains(arguments.chains)
        log(f"read {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, from {arguments.chains}")
        os.makedirs(arguments.work, exist_ok=True)
        models = write_models(arguments.work, platform)
        lef_files = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lef_files.append(os.path.join(platform, "lef", "fakeregfile_32x46.lef"))
        stubs = write_stubs(arguments.work, cell_types(arguments.netlist), models, lef_files)
        bench = write_bench(arguments.work, chains, arguments.extra_cycles, arguments.bad_chain)
        log("building the simulation")
        build = os.path.join(arguments.work, "obj")
        build_log = os.path.join(arguments.work, "build.log")
        with open(build_log, "w") as stream:
            built = subprocess.run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--x-initial", "unique",
                                    "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                    "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
                                    models, stubs, arguments.netlist, bench],
                                   stdout=stream, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            raise ValueError(f"the simulation did not build, see {build_log}")
        log("running")
        result = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+1"],
                                capture_output=True, text=True, timeout=1800)
        seen = set()
        for line in result.stdout.splitlines():
            match = re.match(r"^scan_shift: chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) mismatches$", line)
            if not match:
                continue
            print(line, flush=True)
            index, flops, compared, mismatches = (int(value) for value in match.groups())
            seen.add(index)
            if compared > 0 and mismatches == 0:
                passes += 1
            else:
                failures += 1
        missing = {chain["index"] for chain in chains} - seen
        if result.returncode != 0 or missing:
            log(f"the simulation ended with code {result.returncode} and no result for chains {sorted(missing)}")
            failures += len(missing) or 1
    except (OSError, ValueError, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        log(f"could not run: {error}")
        failures += 1

    print(f"{passes} passed, {failures} failed")
    if arguments.expect_fail:
        if failures:
            log("the bad chain failed as it must")
            return 0
        log("the bad chain passed")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
