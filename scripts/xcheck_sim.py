#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CONTROL = re.compile(r"_(valid|ready)$")


def fail(message):
    print(f"FAIL run: {message}")
    sys.exit(2)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            fail(f"{command[0]}: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def correct_sram(work):
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    source = kit.read_text()
    declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", source, re.M)
    if not declaration or "parameter VERBOSE = 1" not in source:
        fail(f"{kit} no longer matches the correction")
    # icarus rejects the memory read before its declaration
    source = source.replace(declaration.group(0), "")
    source = re.sub(r"(\n  parameter T_HOLD[^\n]*\n)", lambda match: match.group(1) + declaration.group(0), source)
    source = source.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    model = work / "sram.v"
    model.write_text(source)
    return model


def top_ports(files, top):
    for path in files:
        header = re.search(rf"^module\s+{top}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", Path(path).read_text(), re.S | re.M)
        if header:
            found = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header.group(2))
            return [(direction, width, name) for direction, width, name in found]
    fail(f"no module {top} in the RTL")


def write_bench(work, design, ports, reset_ns, cycles):
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]] + design.get("more_resets", [])
    controls = [name for direction, width, name in ports if direction == "output" and CONTROL.search(name)]
    if not controls or "clk" not in periods or "mclk" not in periods:
        fail("no control outputs or clocks to check")
    lines = ["`timescale 1ns / 1ps", "module xcheck_tb;"]
    for direction, width, name in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {design['top']} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("  integer errors = 0;")
    lines.append("  integer checked = 0;")

    for clock, period in periods.items():
        lines.append(f"  initial {clock} = 0;")
        lines.append(f"  always #{period / 2} {clock} = ~{clock};")

    lines.append("  task check;")
    lines.append("    reg unknown;")
    lines.append("    begin")
    lines.append("      unknown = 0;")
    for name in controls:
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append(f'        if (errors < 4) $display("XCHECK {name} is %b at %0t ps", {name}, $time);')
        lines.append("        unknown = 1;")
        lines.append("      end")
    lines.append("      errors = errors + unknown;")
    lines.append("      checked = checked + 1;")
    lines.append("    end")
    lines.append("  endtask")

    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input" and name not in periods and name not in [reset["port"] for reset in resets]:
            lines.append(f"    {name} = 0;")
    for reset in resets:
        active = 0 if reset["active"] == "low" else 1
        lines.append(f"    {reset['port']} = {active if reset_ns > 0 else 1 - active};")
    lines.append(f"    #{reset_ns};")
    for reset in resets:
        lines.append(f"    {reset['port']} = {1 if reset['active'] == 'low' else 0};")
    lines.append(f"    repeat ({cycles}) @(negedge clk) check;")
    lines.append('    $display("XCHECK DONE %0d %0d", checked, errors);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("  always @(negedge mclk) if (checked > 0) check;")
    lines.append("endmodule")
    bench = work / "xcheck_tb.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench, controls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--reset-ns", type=float, default=340.0)
    parser.add_argument("--cycles", type=int, default=4000)
    arguments = parser.parse_intermixed_args()
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    design = json.loads(Path("design.json").read_text())
    files = arguments.files or design["files"]
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    ports = top_ports(files, design["top"])
    bench, controls = write_bench(work, design, ports, arguments.reset_ns, arguments.cycles)
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "xcheck_tb",
         "-o", str(work / "xcheck.vvp"), str(bench), *files, str(correct_sram(work)),
         str(kit / "primitives.v"), str(kit / "sky130_fd_sc_hd.v")], work / "compile.log", 600)
    run(["vvp", "-n", str(work / "xcheck.vvp")], work / "xcheck.log", 1800)

    log = (work / "xcheck.log").read_text()
    done = re.search(r"^XCHECK DONE (\d+) (\d+)$", log, re.M)
    if not done:
        fail(f"the simulation did not finish, see {work / 'xcheck.log'}")
    checked, errors = int(done.group(1)), int(done.group(2))
    for line in re.findall(r"^XCHECK (\w+ is .*)$", log, re.M):
        print(f"FAIL xcheck: {line}")
    verdict = "FAIL" if errors else "PASS"
    print(f"{verdict} xcheck: {errors} unknown of {checked} samples of {', '.join(controls)}, "
          f"{arguments.cycles} clk cycles after a {arguments.reset_ns:g} ns reset")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
