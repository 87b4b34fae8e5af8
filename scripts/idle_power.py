#!/usr/bin/env python3
"""Idle and full-load standard-cell power of the routed netlist from two windows of testbench activity."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT = 0.15
SCOPE = ("path_selector_tb", "dut")
MACRO = re.compile(r"RM_IHPSG13_1P_\w+$")
STDCELL_LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBERTY = "sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
CORNER = "typical, 1.20 V, 25 C"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")

# least share of the netlist's nets that must find their activity in the window's file, and the reverse
NET_COVERAGE = 0.999
# least share of the standard cells' pins that take their activity from the file or its equivalent. The timer
# gives the ungated clock tree its clock's rate, as the simulation does, and case analysis holds the scan pins.
PIN_COVERAGE = 0.99
KNOWN_ORIGINS = ("saif", "clock", "constant")
# most cells whose outputs may lack parasitics, since the spare cells' open outputs have none (1.5% of the cells)
PARASITIC_MISSING = 0.02
# most nets that may be unknown (X) in the window. Registers that nothing loads while the ports are idle and the
# outputs of memories not yet read stay X without toggling (about 0.6% of the nets).
UNKNOWN_SHARE = 0.02

NUMBER = r"(-?\d+\.\d+e[-+]\d+)"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
SAIF_TOKEN = re.compile(r'[()]|"[^"]*"|(?:\\.|[^\s()\\"])+')


class PowerError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise PowerError(message)


# netlist

def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    """Cells of the top module as (master, instance, {pin: net or constant}), its nets and its ports."""
    tokens = TOKEN.findall(Path(path).read_text())
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(value):
        token = take()
        require(token == value, f"{path}: expected '{value}' at token {position}, found '{token}'")

    def expression(widths):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression(widths))
                if take() == "}":
                    return bits
        if re.fullmatch(r"\d+'[sS]?[bB][01]+", token):
            digits = token.split("'")[1].lstrip("sS")[1:]
            return [f"1'b{digit}" for digit in digits]
        require(not token[0].isdigit(), f"{path}: constant {token} is not binary")
        name = name_of(token)
        if tokens[position] == "[":
            take()
            high = int(take())
            low = high
            if tokens[position] == ":":
                take()
                low = int(take())
            expect("]")
            step = 1 if low >= high else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = 1 if low >= high else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    cells = []
    nets = set()
    ports = set()
    widths = {}
    while position < len(tokens):
        if take() != "module":
            continue
        if name_of(take()) != top:
            continue
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                return cells, nets, ports
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    span = (high, low)
                while True:
                    name = name_of(take())
                    bits = [name]
                    if span:
                        widths[name] = span
                        step = 1 if span[1] >= span[0] else -1
                        bits = [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]
                    nets.update(bits)
                    if keyword != "wire":
                        ports.update(bits)
                    if take() == ";":
                        break
                continue
            require(keyword != "assign", f"{path}: assign statements are not handled")
            master = keyword
            instance = name_of(take())
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                bits = [] if tokens[position] == ")" else expression(widths)
                expect(")")
                # bus pins are taken as [N-1:0], as the memories declare them
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
            cells.append((master, instance, pins))
    raise PowerError(f"{path}: module {top} not found")


# activity file

def parse_saif(path):
    tokens = SAIF_TOKEN.findall(Path(path).read_text())
    require(tokens and tokens[0] == "(", f"{path}: not a SAIF file")
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            require(len(stack) > 1, f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    require(len(stack) == 1 and len(stack[0]) == 1, f"{path}: unbalanced parentheses")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def saif_nets(path):
    """Duration in ps and {net: (T0, T1, TX, TC)} of the nets directly inside the scope instance."""
    tree = parse_saif(path)
    require(tree[0] == "SAIFILE", f"{path}: not a SAIF file")
    fields = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item}
    require(fields.get("TIMESCALE") == ["1", "ps"], f"{path}: timescale {fields.get('TIMESCALE')}, not 1 ps")
    require(fields.get("DURATION"), f"{path}: no duration")
    duration = int(fields["DURATION"][0])
    node = tree
    for level in SCOPE:
        found = [item for item in node if isinstance(item, list) and item[:2] == ["INSTANCE", level]]
        require(found, f"{path}: no instance {'/'.join(SCOPE)}")
        node = found[0]
    nets = {}
    for block in node:
        if isinstance(block, list) and block and block[0] == "NET":
            for entry in block[1:]:
                values = {item[0]: int(item[1]) for item in entry[1:]}
                nets[unescape(entry[0])] = tuple(values.get(key, 0) for key in ("T0", "T1", "TX", "TC"))
    return duration, nets


def write_pin_saif(path, duration, cells, ports, nets_in_file):
    """The timer takes activity at cell pins only, so each pin gets the activity of its net."""
    constant = {"1'b0": (duration, 0, 0, 0), "1'b1": (0, duration, 0, 0)}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {level}" for level in SCOPE]

    def entry(name, values):
        return f"({escape(name)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))"

    lines.append("(NET")
    lines += [entry(port, nets_in_file[port]) for port in sorted(ports & nets_in_file.keys())]
    lines.append(")")
    for _, instance, pins in cells:
        # the timer looks instance names up as written, escapes included, and takes '/' for the divider
        require(not re.search(r'[\s()/\\"]', instance), f"instance name {instance} cannot be written to SAIF")
        known = [(pin, constant.get(net) or nets_in_file.get(net)) for pin, net in pins.items()]
        known = [(pin, values) for pin, values in known if values]
        if not known:
            continue
        lines.append(f"(INSTANCE {instance}")
        lines.append("(NET")
        lines += [entry(pin, values) for pin, values in known]
        lines.append(")")
        lines.append(")")
    lines += [")"] * len(SCOPE)
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


# window record from the simulation

def read_window(log, test):
    require(Path(log).is_file(), f"{log}: missing")
    text = Path(log).read_text()
    found = re.search(r"^POWER WINDOW (\w+) from (\d+) to (\d+) ps, (\d+) cycles, frame (-?\d+), "
                      r"words in (\d+) out (\d+), errors before (\d+) inside (\d+)$", text, re.M)
    require(found, f"{log}: no window record")
    require(re.search(r"^POWER WINDOW PASS$", text, re.M), f"{log}: the window's checks failed")
    window = dict(zip(("test", "from", "to", "cycles", "frame", "ingress", "egress", "errors_before", "errors_inside"),
                      [found.group(1)] + [int(value) for value in found.groups()[1:]]))
    require(window["test"] == test, f"{log}: a window of test {window['test']}, where {test} is expected")
    return window


# timer

def run_timer(command, script, environment, log):
    with open(log, "w") as output:
        status = subprocess.run([command, "-no_init", "-no_splash", "-exit", script], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    return status, Path(log).read_text()


def parse_timer(text, log):
    require(re.search(r"^POWER END$", text, re.M), f"{log}: the timer stopped early")
    messages = re.findall(r"^(?:Error|Warning).*$", text, re.M)
    require(not messages, f"{log}: {messages[0] if messages else ''}")
    parasitics = re.search(r"^Found (\d+) unannotated drivers\.\s+^Found (\d+) partially unannotated drivers\.$",
                           text, re.M)
    require(parasitics, f"{log}: no parasitic annotation summary")
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    require(annotated and unannotated, f"{log}: no annotation summary")
    origins = {origin: int(count) for origin, count in re.findall(r"^POWER pin origin (\w+) (\d+)$", text, re.M)}
    require(origins, f"{log}: no pin count")
    macro_count = re.search(r"^POWER macros (\d+)$", text, re.M)
    require(macro_count, f"{log}: no macro count")
    sections = re.search(r"^POWER GROUPS$(.*)^POWER MACROS$(.*)^POWER END$", text, re.M | re.S)
    require(sections, f"{log}: no power report")
    groups = {}
    for group in GROUPS + ("Total",):
        row = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", sections.group(1), re.M)
        require(row, f"{log}: no {group} row in the power report")
        groups[group] = [float(value) for value in row.groups()]
    macros = re.findall(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$", sections.group(2), re.M)
    require(len(macros) == int(macro_count.group(1)), f"{log}: {len(macros)} rows for {macro_count.group(1)} macros")
    return {
        "groups": groups,
        "macros": sum(float(row[3]) for row in macros),
        "macro_count": len(macros),
        "cell_pins": sum(origins.values()),
        "cell_pins_annotated": sum(origins.get(origin, 0) for origin in KNOWN_ORIGINS),
        "origins": origins,
        "parasitics_missing": int(parasitics.group(1)) + int(parasitics.group(2)),
        "annotated": int(annotated.group(1)),
        "unannotated": int(unannotated.group(1)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top", default="path_selector")
    parser.add_argument("--idle-saif", required=True)
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--workload-saif", required=True)
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="sta")
    arguments = parser.parse_args()

    try:
        for path in (arguments.netlist, arguments.spef, arguments.sdc, arguments.idle_saif, arguments.workload_saif):
            require(Path(path).is_file(), f"{path}: missing")
        kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)

        # windows
        windows = {test: read_window(getattr(arguments, f"{test}_log"), test) for test in ("idle", "workload")}
        require(windows["idle"]["cycles"] == windows["workload"]["cycles"],
                f"windows of {windows['idle']['cycles']} and {windows['workload']['cycles']} cycles differ in length")

        # activity onto cell pins
        cells, nets, ports = read_netlist(arguments.netlist, arguments.top)
        cells = [cell for cell in cells if cell[2]]
        connected = {net for _, _, pins in cells for net in pins.values() if not net.startswith("1'b")}
        masters = sorted({master for master, _, _ in cells if MACRO.match(master)})
        coverage = {}
        for test in windows:
            duration, nets_in_file = saif_nets(getattr(arguments, f"{test}_saif"))
            window = windows[test]
            require(abs(duration - (window["to"] - window["from"])) <= 1,
                    f"{test}: the activity file lasts {duration} ps, the window {window['to'] - window['from']} ps")
            # the ingress valid ports tie the file to the run that wrote the window record
            require({"a_valid", "b_valid"} <= nets_in_file.keys(), f"{test}: no ingress valid ports in the file")
            valid_cycles = sum(nets_in_file[port][1] for port in ("a_valid", "b_valid")) * window["cycles"] / duration
            require(abs(valid_cycles - window["ingress"]) <= 2 + 0.01 * window["ingress"],
                    f"{test}: the activity file shows {valid_cycles:.0f} ingress words, the window "
                    f"{window['ingress']}, so the file comes from another run")
            found = connected & nets_in_file.keys()
            foreign = nets_in_file.keys() - nets
            unknown = [net for net in found if nets_in_file[net][2] > 0]
            coverage[test] = (len(found) / len(connected), 1 - len(foreign) / len(nets_in_file), len(unknown))
            require(coverage[test][0] >= NET_COVERAGE,
                    f"{test}: {len(found)} of {len(connected)} nets of the netlist have activity, "
                    f"fewer than {NET_COVERAGE:.1%}; first missing: {sorted(connected - found)[:3]}")
            require(coverage[test][1] >= NET_COVERAGE,
                    f"{test}: {len(foreign)} of {len(nets_in_file)} nets of the activity file are not in the netlist, "
                    f"so it comes from another netlist; first: {sorted(foreign)[:3]}")
            require(len(unknown) <= UNKNOWN_SHARE * len(found),
                    f"{test}: {len(unknown)} nets are unknown (X) during the window; first: {sorted(unknown)[:3]}")
            write_pin_saif(out / f"{test}_pins.saif", duration, cells, ports, nets_in_file)

        # timer runs
        liberty = [kit / STDCELL_LIBERTY] + [kit / MACRO_LIBERTY.format(master) for master in masters]
        for path in liberty:
            require(path.is_file(), f"{path}: missing")
        script = Path(__file__).with_name("idle_power.tcl")
        jobs = {}
        with ThreadPoolExecutor(max_workers=2) as pool:
            for test in windows:
                environment = dict(os.environ, POWER_LIBERTY=" ".join(map(str, liberty)),
                                   POWER_NETLIST=arguments.netlist, POWER_TOP=arguments.top,
                                   POWER_SPEF=arguments.spef, POWER_SDC=arguments.sdc,
                                   POWER_SAIF=str(out / f"{test}_pins.saif"), POWER_SCOPE="/".join(SCOPE))
                jobs[test] = pool.submit(run_timer, arguments.timer, str(script), environment,
                                         out / f"{test}_power.log")
        results = {}
        for test, job in jobs.items():
            status, text = job.result()
            log = out / f"{test}_power.log"
            require(status == 0, f"{log}: the timer exited with {status}")
            results[test] = parse_timer(text, log)
            result = results[test]
            require(result["macro_count"] == 9, f"{log}: {result['macro_count']} SRAM macros, where 9 are expected")
            require(abs(result["macros"] - result["groups"]["Macro"][3]) <= 1e-3 * result["groups"]["Total"][3],
                    f"{log}: the Macro group differs from the sum of the SRAM macros")
            require(result["parasitics_missing"] <= PARASITIC_MISSING * len(cells),
                    f"{log}: {result['parasitics_missing']} drivers without parasitics, so the SPEF does not fit "
                    f"the netlist")
            share = result["cell_pins_annotated"] / result["cell_pins"]
            require(share >= PIN_COVERAGE,
                    f"{log}: {result['cell_pins_annotated']} of {result['cell_pins']} standard-cell pins annotated, "
                    f"fewer than {PIN_COVERAGE:.0%}")
    except (PowerError, OSError, ValueError, IndexError) as error:
        print(f"idle power: FAIL: {error}")
        return 1

    # standard cells are every group but the macros
    power = {test: {group: values[3] for group, values in results[test]["groups"].items()} for test in results}
    for test in power:
        power[test]["Standard"] = power[test]["Total"] - power[test]["Macro"]
    ratio = power["idle"]["Standard"] / power["workload"]["Standard"]
    verdict = "PASS" if ratio <= LIMIT else "FAIL"

    idle_window = windows["idle"]
    full_window = windows["workload"]
    print(f"\nidle power of {arguments.netlist}, {CORNER}\n")
    print(f"window            {idle_window['cycles']} cycles of clk, "
          f"{(idle_window['to'] - idle_window['from']) / 1e6:.2f} us")
    print(f"  idle            {idle_window['from'] / 1e6:.2f} to {idle_window['to'] / 1e6:.2f} us, "
          f"before the line defects")
    print(f"  full load       {full_window['from'] / 1e6:.2f} to {full_window['to'] / 1e6:.2f} us, "
          f"frame {full_window['frame']} of copy A")
    print()
    print(f"{'power (mW)':<28}{'idle':>8}{'full load':>12}{'idle/full':>12}")
    for label, group in (("sequential", "Sequential"), ("combinational", "Combinational"), ("clock", "Clock"),
                         ("standard cells", "Standard"), ("SRAM macros, not counted", "Macro")):
        low = power["idle"][group]
        high = power["workload"][group]
        print(f"{label:<28}{low * 1e3:>8.3f}{high * 1e3:>12.3f}{low / high:>12.1%}")
    print()
    print(f"limit {LIMIT:.0%} of full load: {verdict}")
    print()
    for test, window in windows.items():
        result = results[test]
        print(f"{test}: {coverage[test][0]:.2%} of nets and {result['cell_pins_annotated'] / result['cell_pins']:.2%} "
              f"of standard-cell pins annotated, {coverage[test][2]} nets unknown, {window['ingress']} ingress "
              f"and {window['egress']} egress words, testbench errors {window['errors_before']} before the window "
              f"and {window['errors_inside']} inside")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
