#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 7 + ["mclk"]
EXTRA_CYCLES = 64
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)")
CLOCK_PASS = re.compile(r"__(buf|clkbuf|clkdlybuf|s?dlclkp)")
CLOCK_INVERT = re.compile(r"__(inv|clkinv)")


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


# netlist
def write_netlist(source, work):
    if source.suffix == ".v":
        return source
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{source}}}\nwrite_verilog {{{netlist}}}\n")
    netlist.unlink(missing_ok=True)
    run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], work / "write_netlist.log", 600)
    if not netlist.is_file():
        fail(f"openroad wrote no netlist, see {work / 'write_netlist.log'}")
    return netlist


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = path.read_text()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module in {path}")
    top, body = module.group(1), module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    parent = {}

    def canon(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        a, b = canon(net_name(left)), canon(net_name(right))
        if a != b:
            parent[a] = b

    cells = {}
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for master, name, pins in re.findall(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        connections = {pin: canon(net_name(net)) for pin, net in pin_pattern.findall(pins)
                       if net.strip() and not net.startswith("{")}
        declared = len(re.findall(r"\.\w+\(", pins))
        if declared != len(pin_pattern.findall(pins)):
            fail(f"cannot read the pins of {name}")
        cells[net_name(name)] = (master, connections)
    return top, ports, cells, canon


# chains
def trace(ports, cells, canon):
    loads = {}
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("sky130_sram") and pin.startswith("dout"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    port_of = {}
    for port, (direction, width) in ports.items():
        if direction != "output":
            continue
        bits = [port]
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            bits = [f"{port}[{bit}]" for bit in range(low, high + 1)]
        for bit in bits:
            port_of.setdefault(canon(bit), []).append(bit)

    def clock_root(net):
        inverted = False
        for _ in range(100):
            if net not in drivers:
                return f"{'~' if inverted else ''}{net}"
            name, _pin = drivers[net]
            master, pins = cells[name]
            if CLOCK_INVERT.search(master):
                inverted = not inverted
                net = pins["A"]
            elif CLOCK_PASS.search(master):
                net = pins.get("A", pins.get("CLK"))
            else:
                return f"{name} ({master})"
        return "a loop"

    def sinks(net):
        flops, outputs, seen, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            outputs += [port for port in port_of.get(current, []) if port.startswith("scan_out")]
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if pin == "SCD":
                    flops.append(name)
                elif BUFFER.search(master) and pin == "A":
                    queue.append(pins["X"])
        return flops, outputs

    flops = {name for name, (master, pins) in cells.items() if "CLK" in pins and "dlclkp" not in master}
    chains, problems, on_chain = [], [], set()
    for index, expected_clock in enumerate(CHAIN_CLOCKS):
        net = canon(f"scan_in[{index}]")
        order = []
        while True:
            following, outputs = sinks(net)
            if not following and outputs == [f"scan_out[{index}]"]:
                break
            where = f"after flop {len(order)} ({order[-1]})" if order else f"at scan_in[{index}]"
            if len(following) != 1 or outputs:
                reached = ", ".join(following + outputs) or "nothing"
                problems.append((index, f"broken {where}, which reaches {reached}"))
                order = None
                break
            name = following[0]
            if name in on_chain or name in order:
                problems.append((index, f"{name} is reached twice"))
                order = None
                break
            order.append(name)
            net = cells[name][1].get("Q")
            if net is None:
                problems.append((index, f"broken at {name}, whose Q is open"))
                order = None
                break
        if order is None:
            chains.append(None)
            continue
        on_chain.update(order)
        roots = sorted({clock_root(cells[name][1]["CLK"]) for name in order})
        if roots != [expected_clock]:
            problems.append((index, f"clocked by {', '.join(roots)}, not {expected_clock} alone"))
            chains.append(None)
            continue
        chains.append(order)
    return chains, problems, sorted(flops - on_chain)


# shift simulation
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


def write_bench(work, top, ports, cycles):
    held = {"rst_n": 1, "mrst_n": 1, "scan_en": 1, "scan_mode": 1}
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    connections = []
    for port, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width or ''} {port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append("  integer seed = 7;")
    lines.append("  initial begin")
    for port, (direction, width) in ports.items():
        if direction == "input" and port not in ("clk", "mclk", "scan_in"):
            lines.append(f"    {port} = {held.get(port, 0)};")
    lines += [
        "    clk = 0;",
        "    mclk = 0;",
        "    scan_in = $random(seed);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #20 clk = 1;",
        "      mclk = 1;",
        "      #20 clk = 0;",
        "      mclk = 0;",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);',
        "      scan_in = $random(seed);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = work / "scan_shift_tb.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def simulate(work, netlist, top, ports, cycles):
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    bench = write_bench(work, top, ports, cycles)
    model = correct_sram(work)
    # Flops get one unit of clock-to-Q delay. With none, a flop behind a
    # clock gate can see its neighbour's new Q in the same edge and skip.
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", str(work / "shift.vvp"),
         str(bench), str(netlist), str(model), str(kit / "primitives.v"), str(kit / "sky130_fd_sc_hd.v")],
        work / "compile.log", 900)
    run(["vvp", "-n", str(work / "shift.vvp")], work / "shift.log", 3600)
    samples = []
    for line in (work / "shift.log").read_text().splitlines():
        if line.startswith("SHIFT "):
            _, cycle, applied, observed = line.split()
            samples.append((applied, observed))
    if len(samples) != cycles:
        fail(f"the simulation printed {len(samples)} of {cycles} cycles, see {work / 'shift.log'}")
    return samples


def compare(samples, index, length):
    applied = [entry[0][7 - index] for entry in samples]
    observed = [entry[1][7 - index] for entry in samples]
    mismatches = [cycle for cycle in range(length - 1, len(samples)) if observed[cycle] != applied[cycle - length + 1]]
    if not mismatches:
        return None
    found = [lag for lag in range(1, len(samples) - EXTRA_CYCLES // 2)
             if all(observed[cycle] == applied[cycle - lag + 1] for cycle in range(lag - 1, len(samples)))]
    seen = f", the pattern comes out after {found[0]}" if found else ", the pattern never comes out"
    return f"{len(mismatches)} of {len(samples) - length + 1} bits differ, first in cycle {mismatches[0]}{seen}"


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_shift_sim.py DATABASE_OR_NETLIST WORK_FOLDER")
    source, work = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve()
    if not source.is_file():
        fail(f"no file {source}")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    work.mkdir(parents=True, exist_ok=True)

    netlist = write_netlist(source, work)
    top, ports, cells, canon = read_netlist(netlist)
    chains, problems, unchained = trace(ports, cells, canon)
    for index, problem in problems:
        print(f"FAIL chain {index}: {problem}")
    if unchained:
        print(f"FAIL flops on no chain: {len(unchained)}, first {unchained[0]}")
    if problems or unchained:
        return 1

    cycles = max(len(chain) for chain in chains) + EXTRA_CYCLES
    samples = simulate(work, netlist, top, ports, cycles)
    failed = 0
    for index, chain in enumerate(chains):
        problem = compare(samples, index, len(chain))
        if problem:
            failed += 1
            print(f"FAIL chain {index}: {CHAIN_CLOCKS[index]}, {len(chain)} flops, {problem}")
        else:
            print(f"PASS chain {index}: {CHAIN_CLOCKS[index]}, {len(chain)} flops, "
                  f"{cycles} cycles shifted, pattern out after exactly {len(chain)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
