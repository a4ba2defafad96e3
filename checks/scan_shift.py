#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def expression(tokens, position):
    # a net, a bit of a bus, a constant or a concatenation, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        return [token], position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return [token], position + 1


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement_start = position
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = 1
                if tokens[position] == "[":
                    width = abs(int(tokens[position + 1]) - int(tokens[position + 3])) + 1
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != "," and word != "wire":
                        module.ports[tokens[position]] = (word, width)
                    position += 1
            elif word == "assign":
                target, position = expression(tokens, position + 1)
                source, position = expression(tokens, position + 1)
                module.assigns.extend(zip(target, source))
            else:
                master = word
                name = tokens[position + 1]
                position += 2
                if tokens[position] != "(":
                    raise Failure(f"{path}: unparsed statement at {' '.join(tokens[statement_start:statement_start + 6])}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise Failure(f"{path}: unparsed connection in {name}")
                    pin = tokens[position + 1]
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = expression(tokens, position)
                    pins[pin] = bits
                    position += 1
                module.instances.append((master, name, pins))
                position += 1
            while tokens[position] != ";" and tokens[position] != "endmodule":
                position += 1
            if tokens[position] == ";":
                position += 1
        position += 1
    return modules


def port_directions(path):
    # input and output pins of every cell model
    directions = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"module\s+(\S+?)\s*\((.*?)endmodule", text, re.S):
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", match.group(2), re.M):
            pins[declaration.group(2)] = declaration.group(1)
        directions[match.group(1)] = pins
    return directions


def bit_names(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def scan_loads(net, loads, assign_loads, tile_chains, output, inverted=0, seen=None):
    # the scan inputs that a net reaches through buffers and inverters, with the inversions on the way
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for master, name, pin, pins in loads.get(net, []):
        if master.startswith("SDF") and pin == "SI":
            found.append(("flop", master, name, pins["QN"][0] if pins.get("QN") else None, inverted))
        elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and pins.get("Y"):
            found.extend(scan_loads(pins["Y"][0], loads, assign_loads, tile_chains, output,
                                    inverted + master.startswith("INV"), seen))
        elif master in tile_chains and (bit := re.fullmatch(r"scan_in\[(\d+)\]", pin)):
            outputs = pins.get("scan_out", [])
            index = int(bit.group(1))
            found.append(("tile", (master, index), name,
                          outputs[len(outputs) - 1 - index] if len(outputs) > index else None, inverted))
    for target in assign_loads.get(net, []):
        found.extend(scan_loads(target, loads, assign_loads, tile_chains, output, inverted, seen))
    if net == output:
        found.append(("port", None, output, None, inverted))
    return found


def trace_chains(module, directions, tile_chains):
    # each chain as the clock edges of its flops in shift order, with its inversions
    loads = {}
    for master, name, pins in module.instances:
        if master not in directions:
            raise Failure(f"{module.name}: no model for {master} ({name})")
        for pin, bits in pins.items():
            if directions[master].get(pin) == "input" and len(bits) == 1:
                loads.setdefault(bits[0], []).append((master, name, pin, pins))
            elif directions[master].get(pin) == "input":
                for index, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((master, name, f"{pin}[{len(bits) - 1 - index}]", pins))
    assign_loads = {}
    for target, source in module.assigns:
        assign_loads.setdefault(source, []).append(target)

    direction, width = module.ports.get("scan_in", (None, 0))
    if direction != "input" or module.ports.get("scan_out") != ("output", width):
        raise Failure(f"{module.name}: no scan_in and scan_out ports of one width")
    chains = []
    chained = set()
    for chain in range(width):
        net = f"scan_in[{chain}]" if width > 1 else "scan_in"
        output = f"scan_out[{chain}]" if width > 1 else "scan_out"
        edges = []
        inversions = 0
        flops = 0
        tiles = []
        while True:
            steps = scan_loads(net, loads, assign_loads, tile_chains, output)
            if len(steps) != 1:
                where = f"after {flops} flops" + (f" and {len(tiles)} tiles" if tiles else "")
                raise Failure(f"{module.name} chain {chain}: {len(steps)} scan loads on net {net} {where}"
                              + ("".join(f", {step[2]}" for step in steps[:4])))
            kind, master, name, next_net, inverted = steps[0]
            inversions += inverted
            if kind == "port":
                break
            if next_net is None:
                raise Failure(f"{module.name} chain {chain}: {name} has no output net")
            if kind == "flop":
                if name in chained:
                    raise Failure(f"{module.name} chain {chain}: {name} is met twice")
                chained.add(name)
                edges.append("fall" if master.startswith("SDFL") else "rise")
                inversions += 1
                flops += 1
            elif kind == "tile":
                tile_master, tile_chain = master
                tile_edges, tile_inversions, tile_flops = tile_chains[tile_master][tile_chain]
                edges.extend(tile_edges)
                inversions += tile_inversions
                flops += tile_flops
                tiles.append(name)
            net = next_net
        chains.append({"edges": edges, "inversions": inversions, "flops": flops, "tiles": tiles})

    scan_flops = {name for master, name, pins in module.instances if master.startswith("SDF")}
    plain_flops = [name for master, name, pins in module.instances if re.match(r"DFF|DHL|DLL", master)]
    if scan_flops - chained or plain_flops:
        raise Failure(f"{module.name}: {len(scan_flops - chained)} scan flops in no chain, "
                      f"{len(plain_flops)} flops without scan {sorted(scan_flops - chained)[:3] + plain_flops[:3]}")
    return chains


def latency(edges):
    # Cycles from a bit driven after a falling edge to the sample taken just before a rising edge. A flop takes the
    # value that is ready before its own edge, so a falling-edge flop behind a rising-edge one adds half a cycle.
    ready = -1
    for edge in edges:
        parity = 0 if edge == "rise" else 1
        capture = ready + 1
        if capture % 2 != parity:
            capture += 1
        ready = capture
    return ready // 2 + 1


def tile_model(path, module, chains):
    # The tile's chains as shift registers, one stage a flop on its own clock edge, each inverting like QN. The
    # stages come from the trace, which the tile's own run checks against its netlist.
    lines = [f"module {module.name} ("]
    ports = list(module.ports.items())
    for index, (name, (direction, width)) in enumerate(ports):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} logic {vector}{name}{',' if index < len(ports) - 1 else ''}")
    lines.append(");")
    for name, (direction, width) in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    for index, (edges, inversions, flops) in enumerate(chains):
        if flops < 2:
            raise Failure(f"tile chain {index} holds {flops} flops")
        rising = "".join("1" if edge == "rise" else "0" for edge in reversed(edges))
        lines.append(f"  localparam logic [{flops - 1}:0] rising_{index} = {flops}'b{rising};")
        lines.append(f"  logic [{flops - 1}:0] chain_{index};")
        lines.append(f"  wire [{flops - 1}:0] shifted_{index} = ~{{chain_{index}[{flops - 2}:0], scan_in[{index}]}};")
        lines.append(f"  always @(posedge core_clk) if (scan_en)")
        lines.append(f"    chain_{index} <= (chain_{index} & ~rising_{index}) | (shifted_{index} & rising_{index});")
        lines.append(f"  always @(negedge core_clk) if (scan_en)")
        lines.append(f"    chain_{index} <= (chain_{index} & rising_{index}) | (shifted_{index} & ~rising_{index});")
        lines.append(f"  assign scan_out[{index}] = chain_{index}[{flops - 1}] ^ 1'b{(inversions - flops) % 2};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["force_tile", "srf_engine"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = f"{flow_home}/platforms/asap7"
    for tool in ("yosys", "verilator", "make"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    netlists = [arguments.netlist] + ([arguments.tile_netlist] if arguments.level == "srf_engine" else [])
    if arguments.level == "srf_engine" and not arguments.tile_netlist:
        raise Failure("the top's chains run through the tiles, so the tile's netlist is needed")
    for path in netlists:
        if not os.path.isfile(path):
            raise Failure(f"no netlist {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # cell models from the slow corner's Liberty, which carries every cell's function
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib.gz")
        libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    for path in libraries + [f"{platform}/verilog/fakeram_256x128.v", "tb/models/ICGx1_ASAP7_75t_L.sv"]:
        if not os.path.isfile(path):
            raise Failure(f"no {path}")
    cells = f"{arguments.out}/cells.v"
    script = " ".join(f"read_liberty -ignore_redef -ignore_miss_func {path};" for path in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], check=True,
                   env=dict(os.environ, TMPDIR="/tmp"), timeout=600)

    # Yosys leaves out the clock gate, which has no function in Liberty, so every flavour gets the private model.
    with open("tb/models/ICGx1_ASAP7_75t_L.sv") as handle:
        gate_model = handle.read()
    gates = f"{arguments.out}/clock_gates.sv"
    directions = port_directions(cells)
    directions.update(port_directions(f"{platform}/verilog/fakeram_256x128.v"))
    modules = {}
    for path in netlists:
        modules.update(parse_netlist(path))
    masters = {master for module in modules.values() for master, name, pins in module.instances}
    with open(gates, "w") as handle:
        for master in sorted(master for master in masters if master.startswith("ICG")):
            handle.write(gate_model.replace("ICGx1_ASAP7_75t_L", master) + "\n")
            directions[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}

    # chains by the netlists' connections
    tile_chains = {}
    if arguments.level == "srf_engine":
        if "force_tile" not in modules:
            raise Failure(f"{arguments.tile_netlist} holds no force_tile")
        tile = modules["force_tile"]
        directions["force_tile"] = {name: direction for name, (direction, width) in tile.ports.items()}
        for name, (direction, width) in tile.ports.items():
            for index in range(width):
                directions["force_tile"][f"{name}[{index}]"] = direction
        tile_chains["force_tile"] = [(chain["edges"], chain["inversions"], chain["flops"])
                                     for chain in trace_chains(tile, directions, {})]
        tile_model(f"{arguments.out}/force_tile_chains.sv", tile, tile_chains["force_tile"])
        netlists = [arguments.netlist, f"{arguments.out}/force_tile_chains.sv"]
    if arguments.level not in modules:
        raise Failure(f"{arguments.netlist} holds no {arguments.level}")
    chains = trace_chains(modules[arguments.level], directions, tile_chains)

    expected = f"{arguments.out}/expected.txt"
    with open(expected, "w") as handle:
        for chain in chains:
            handle.write(f"{latency(chain['edges'])} {chain['inversions'] % 2}\n")
    cycles = max(latency(chain["edges"]) for chain in chains) + 256

    # shift simulation
    binary = f"{arguments.out}/obj/Vscan_shift_tb"
    build = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
             f"-GCHAINS={len(chains)}", f"-D{arguments.level.upper()}", "-Mdir", f"{arguments.out}/obj",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
             cells, gates, f"{platform}/verilog/fakeram_256x128.v"] + netlists + ["checks/scan_shift_tb.sv"]
    with open(f"{arguments.out}/verilator.log", "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise Failure(f"verilator failed, see {arguments.out}/verilator.log")
    result = subprocess.run([binary, f"+expected={expected}", f"+cycles={cycles}"], capture_output=True, text=True,
                            timeout=arguments.timeout)
    with open(f"{arguments.out}/run.log", "w") as log:
        log.write(result.stdout + result.stderr)
    shifted = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"scan_shift: chain (\d+) latency (\d+) inversion (\d) compared (\d+) mismatched (\d+)", line)
        if match:
            shifted[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line not in ("scan_shift: done",) and not line.startswith("- "):
            raise Failure(f"unparsed line from the simulation: {line}")
    if result.returncode != 0 or "scan_shift: done" not in result.stdout.splitlines():
        raise Failure(f"the simulation stopped with status {result.returncode}")

    failures = 0
    print(f"scan_shift {arguments.level}: {len(chains)} chains from {arguments.netlist}"
          + (f", tiles as the chains traced in {arguments.tile_netlist}" if tile_chains else ""))
    print(f"{'chain':>5} {'flops':>6} {'tiles':>5} {'cycles':>6} {'inverted':>8} {'compared':>8} {'mismatched':>10}")
    for index, chain in enumerate(chains):
        if index not in shifted:
            raise Failure(f"the simulation reported nothing for chain {index}")
        cycles_seen, inversion, compared, mismatched = shifted[index]
        ok = compared >= 256 and mismatched == 0 and cycles_seen == latency(chain["edges"])
        failures += not ok
        print(f"{index:>5} {chain['flops']:>6} {len(chain['tiles']):>5} {cycles_seen:>6} {'yes' if inversion else 'no':>8} "
              f"{compared:>8} {mismatched:>10}{'' if ok else '  FAIL'}")
    print(f"scan_shift {arguments.level}: {sum(chain['flops'] for chain in chains)} flops in {len(chains)} chains, "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, subprocess.SubprocessError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)
