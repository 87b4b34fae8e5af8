#!/usr/bin/env python3
"""Trace the scan chains of a netlist and check a shift simulation against them."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# cell kinds by master name
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+$")

# extra bits shifted beyond twice the longest chain, so every chain compares at least this many past its length
MARGIN = 64


class TraceError(Exception):
    def __init__(self, message, flops=()):
        super().__init__(message)
        self.flops = list(flops)


def read_directions(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", expression[1:-1])
        return [part.strip() for part in parts]
    return [expression] if expression else []


def read_netlist(path, outputs):
    text = Path(path).read_text()
    header = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not header:
        raise TraceError(f"{path}: no module found")
    top = header.group(1)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise TraceError(f"{path}: expected one flat module")

    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        ports[name] = (direction, int(high) - int(low) + 1 if high else 0)
    if re.search(r"^\s*assign\s", text, re.M):
        raise TraceError(f"{path}: assign statements are not traced")

    instances = {}
    drivers = {}
    loads = {}
    for name, (direction, width) in ports.items():
        bits = [f"{name}[{bit}]" for bit in range(width)] if width else [name]
        for bit in bits:
            if direction == "input":
                drivers[bit] = ("port", bit)
            else:
                loads.setdefault(bit, []).append(("port", bit))

    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|\{[^}]*\}|[^()\s]+)?)\s*\)")
    body = text[header.end():]
    for match in instance.finditer(body):
        master, name, pins_text = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        if master not in outputs:
            raise TraceError(f"{path}: no model for {master} ({name})")
        pins = {}
        for pin, expression in connection.findall(pins_text):
            nets = split_nets(expression)
            pins[pin] = nets
            for net in nets:
                if pin in outputs[master]:
                    if net in drivers:
                        raise TraceError(f"{path}: net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        instances[name] = (master, pins)
    return top, ports, instances, drivers, loads


def single(instance, pin, instances):
    nets = instances[instance][1].get(pin, [])
    return nets[0] if len(nets) == 1 else None


def clock_port(net, instances, drivers, cache):
    seen = []
    while net not in cache:
        seen.append(net)
        if len(seen) > 64:
            raise TraceError(f"clock of {seen[0]} not found within 64 cells")
        driver = drivers.get(net)
        if driver is None:
            cache[net] = None
            break
        name, pin = driver
        if name == "port":
            cache[net] = pin
            break
        master = instances[name][0]
        if BUFFER.match(master) or INVERTER.match(master):
            following = single(name, "A", instances)
        elif CLOCK_GATE.match(master):
            following = single(name, "CLK", instances)
        else:
            cache[net] = None
            break
        if following is None:
            cache[net] = None
            break
        net = following
    for visited in seen:
        cache[visited] = cache[net]
    return cache[net]


def is_scan_flop(master, pins):
    return "SCD" in pins and "CLK" in pins and "Q" in pins


def trace_chain(index, instances, drivers, clocks):
    """Walk back from scan_out[index] to scan_in[index]."""
    net = f"scan_out[{index}]"
    flops = []
    cells = []
    latches = []
    inverted = False
    visited = set()
    while True:
        driver = drivers.get(net)
        if driver is None:
            raise TraceError(f"net {net} has no driver", flops)
        name, pin = driver
        if name == "port":
            if pin != f"scan_in[{index}]":
                raise TraceError(f"reaches input port {pin}, not scan_in[{index}]", flops)
            break
        if name in visited:
            raise TraceError(f"loops back to {name}", flops)
        visited.add(name)
        master, pins = instances[name]
        if is_scan_flop(master, pins) and pin == "Q":
            flops.append(name)
            net = single(name, "SCD", instances)
            if net is None:
                raise TraceError(f"{name} has no scan input net", flops)
        elif BUFFER.match(master) or INVERTER.match(master):
            cells.append(name)
            inverted ^= bool(INVERTER.match(master))
            net = single(name, "A", instances)
        elif LATCH.match(master) and pin == "Q":
            latches.append(name)
            net = single(name, "D", instances)
        else:
            raise TraceError(f"net {net} is driven by {name} ({master} pin {pin})", flops)
        if net is None:
            raise TraceError(f"{name} has an open input", flops)

    flops.reverse()
    domains = []
    for flop in flops:
        clock_net = single(flop, "CLK", instances)
        port = clock_port(clock_net, instances, drivers, clocks) if clock_net else None
        if port is None:
            raise TraceError(f"clock of {flop} reaches no input port", flops[::-1])
        if port not in domains:
            domains.append(port)
    return {
        "chain": index,
        "length": len(flops),
        "clocks": domains,
        "inverted": inverted,
        "buffers": len(cells),
        "latches": latches,
        "first": flops[0] if flops else None,
        "last": flops[-1] if flops else None,
        "flops": flops,
    }


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_bench_include(path, top, ports, chains, cycles):
    driven = {"clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}
    missing = driven - set(ports)
    if missing:
        raise TraceError(f"{top} has no port {', '.join(sorted(missing))}")
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CYCLES = {cycles};",
        f"localparam int CHAIN_LENGTH [CHAINS] = {sv_list(chain['length'] for chain in chains)};",
        f"localparam bit CHAIN_INVERTED [CHAINS] = {sv_list(int(chain['inverted']) for chain in chains)};",
        "",
    ]
    for name, (direction, width) in ports.items():
        if name in driven:
            continue
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            lines.append(f"logic {vector}{name} = '0;")
        else:
            lines.append(f"wire {vector}{name};")
    lines += ["", f"`define SCAN_TOP {top}", ""]
    Path(path).write_text("\n".join(lines))


def trace(arguments):
    netlist = Path(arguments.netlist)
    for path in [netlist, *map(Path, arguments.model)]:
        if not path.is_file():
            sys.exit(f"scan: {path} not found")
    try:
        outputs = read_directions(arguments.model)
        top, ports, instances, drivers, loads = read_netlist(netlist, outputs)
    except TraceError as error:
        sys.exit(f"scan: {error}")

    for port in ("scan_in", "scan_out"):
        if port not in ports or ports[port][1] != arguments.chains:
            sys.exit(f"scan: {netlist} has no {port} bus of {arguments.chains} bits")
    count = arguments.chains

    chains = []
    faults = []
    clocks = {}
    for index in range(count):
        try:
            chain = trace_chain(index, instances, drivers, clocks)
        except TraceError as error:
            faults.append(f"chain {index} untraceable: {error}, {len(error.flops)} flops before scan_out")
            chains.append({"chain": index, "length": 0, "clocks": [], "inverted": False, "buffers": 0,
                           "latches": [], "first": None, "last": None, "flops": error.flops[::-1]})
            continue
        if chain["length"] == 0:
            faults.append(f"chain {index} holds no flop")
        if len(chain["clocks"]) > 1:
            faults.append(f"chain {index} mixes clocks {', '.join(chain['clocks'])}")
        for pattern in arguments.no_end:
            if chain["last"] and fnmatch.fnmatchcase(chain["last"], pattern):
                faults.append(f"chain {index} ends on {chain['last']}, which matches {pattern}")
        chains.append(chain)

    # every scan flop on exactly one chain
    owner = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in owner:
                faults.append(f"{flop} is on chains {owner[flop]} and {chain['chain']}")
            owner[flop] = chain["chain"]
    orphans = sorted(name for name, (master, pins) in instances.items()
                     if is_scan_flop(master, pins) and name not in owner)
    if orphans:
        shown = ", ".join(orphans[:5]) + (" and more" if len(orphans) > 5 else "")
        faults.append(f"{len(orphans)} scan flops on no chain: {shown}")

    # a chain net that also feeds another scan input would skip flops
    for chain in chains:
        for flop in chain["flops"]:
            q = single(flop, "Q", instances)
            fed = [load for load in loads.get(q, []) if load[1] == "SCD"]
            if len(fed) > 1:
                faults.append(f"{flop} feeds the scan inputs of {', '.join(name for name, _ in fed)}")

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + MARGIN
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = {"netlist": str(netlist), "top": top, "cycles": cycles, "faults": faults,
               "scan_flops": len(owner) + len(orphans), "chains": chains}
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    try:
        write_bench_include(out / "chains.svh", top, ports, chains, cycles)
    except TraceError as error:
        sys.exit(f"scan: {error}")

    print(f"scan: {netlist}, {len(owner)} of {len(owner) + len(orphans)} scan flops on {count} chains, "
          f"{cycles} shift cycles")
    for chain in chains:
        latch_note = f", {len(chain['latches'])} lockup latches" if chain["latches"] else ""
        print(f"scan: chain {chain['chain']:2d} on {'/'.join(chain['clocks']) or '?'}, {chain['length']} flops, "
              f"{chain['buffers']} buffers{' (inverting)' if chain['inverted'] else ''}{latch_note}")
    for fault in faults:
        print(f"scan: FAIL {fault}")
    if faults:
        sys.exit(1)


def seen_latency(bits_in, bits_out, inverted):
    flip = str.maketrans("01", "10")
    expected = bits_in.translate(flip) if inverted else bits_in
    cycles = len(bits_out)
    for delay in range(cycles - MARGIN + 1):
        if bits_out[delay:] == expected[:cycles - delay]:
            return delay
    return None


def check(arguments):
    out = Path(arguments.out)
    summary_path = out / "chains.json"
    log_path = Path(arguments.log)
    stream_path = Path(arguments.streams)
    status_path = Path(arguments.status)
    for path in (summary_path, log_path, status_path):
        if not path.is_file():
            sys.exit(f"scan: {path} not found")
    log = log_path.read_text().splitlines()
    status = status_path.read_text().strip()
    if not stream_path.is_file():
        print("\n".join(log[-20:]))
        sys.exit(f"scan: the simulation ended with status {status} and wrote no {stream_path}")
    summary = json.loads(summary_path.read_text())
    chains = summary["chains"]

    streams = {}
    for number, line in enumerate(stream_path.read_text().splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) (in|out) ([01xz]+)", line.strip())
        if not match:
            sys.exit(f"scan: {stream_path}:{number} not understood")
        streams[(int(match.group(1)), match.group(2))] = match.group(3)

    results = {}
    for line in log:
        match = re.search(r"SCAN chain (\d+) compared (\d+) mismatches (\d+) unknown (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    finished = any("SCAN DONE" in line for line in log)

    rows = []
    failed = []
    for chain in chains:
        index = chain["chain"]
        bits_in = streams.get((index, "in"))
        bits_out = streams.get((index, "out"))
        result = results.get(index)
        reasons = []
        seen = None
        if bits_in is None or bits_out is None or result is None:
            reasons.append("no simulation result")
        else:
            compared, mismatches, unknown = result
            seen = seen_latency(bits_in, bits_out, chain["inverted"])
            if compared < chain["length"] + MARGIN:
                reasons.append(f"only {compared} bits compared")
            if unknown:
                reasons.append(f"{unknown} unknown bits at scan_out")
            if mismatches:
                reasons.append(f"{mismatches} mismatches")
            if seen != chain["length"]:
                reasons.append(f"latency {'not found' if seen is None else seen} against {chain['length']} traced")
        if reasons:
            failed.append(f"chain {index}: {', '.join(reasons)}")
        rows.append((index, "/".join(chain["clocks"]) or "?", chain["length"], chain["buffers"],
                     "-" if seen is None else seen, result[0] if result else "-", "FAIL" if reasons else "pass"))
    if not finished:
        failed.append("the simulation did not finish")
    if status != "0":
        failed.append(f"the simulator exited with status {status}")
    for fault in summary["faults"]:
        failed.append(fault)

    header = ("chain", "clock", "length traced", "buffers", "latency seen", "bits compared", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    table = [" | ".join(str(value).rjust(width) for value, width in zip(row, widths)) for row in [header] + rows]
    table.insert(1, "-+-".join("-" * width for width in widths))
    report = "\n".join([f"scan shift of {summary['netlist']}, {summary['cycles']} cycles", *table,
                        *[f"FAIL {reason}" for reason in failed],
                        "scan shift PASS" if not failed else "scan shift FAIL", ""])
    (out / "report.txt").write_text(report)
    print(report, end="")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains and write the testbench include")
    tracing.add_argument("netlist")
    tracing.add_argument("--model", action="append", required=True, help="cell model file, for pin directions")
    tracing.add_argument("--chains", type=int, required=True, help="width of scan_in and scan_out")
    tracing.add_argument("--no-end", action="append", default=[], metavar="PATTERN",
                         help="instances that must not drive a scan output")
    tracing.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="compare the simulated streams with the traced chains")
    checking.add_argument("--out", required=True)
    checking.add_argument("--log", required=True)
    checking.add_argument("--streams", required=True)
    checking.add_argument("--status", required=True, help="file holding the simulator's exit status")
    arguments = parser.parse_args()
    trace(arguments) if arguments.command == "trace" else check(arguments)


if __name__ == "__main__":
    main()
