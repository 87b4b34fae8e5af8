#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            kind = re.search(r"CLASS (\w+)", body).group(1)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                layers = set(re.findall(r"LAYER (\S+) ;", pin_body))
                pins[pin] = ("POWER" in pin_body or "GROUND" in pin_body, layers)
            macros[name] = {"size": (width, height), "class": kind, "pins": pins}
    return macros


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    rows = [tuple(float(v) / scale for v in m) for m in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
    components = {}
    for body in statements(section("COMPONENTS")):
        parts = body.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
        components[parts[0]] = {
            "master": parts[1],
            "at": (float(placed.group(1)) / scale, float(placed.group(2)) / scale) if placed else None,
            "orient": placed.group(3) if placed else None,
        }
    pins = {}
    for body in statements(section("PINS")):
        name = body.split()[0]
        layer = re.search(r"LAYER (\S+)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\w+)", body)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(1)) / scale, float(placed.group(2)) / scale) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": re.search(r"\+ DIRECTION (\w+)", body).group(1),
        }
    nets = {}
    for body in statements(section("NETS")):
        name = body.split()[0]
        nets[name] = {
            "terms": re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", body)),
        }
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section("SPECIALNETS")))
    blockages = [tuple(float(v) / scale for v in m)
                 for m in re.findall(r"PLACEMENT \+ SOFT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     section("BLOCKAGES"), re.S)]
    return die, rows, components, pins, nets, special_layers, blockages


def unescape(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--lef", nargs="+", required=True)
# the routed layout: fill cells left out, spare cells checked, chains not balanced after the spares joined them
parser.add_argument("--final", action="store_true")
args = parser.parse_args()

failures = []
results = []


def check(item, passed, detail):
    results.append((item, passed, detail))
    if not passed:
        failures.append(item)


settings = read_settings(args.config)
lefs = read_lefs(args.lef)
die, rows, components, pins, nets, special_layers, soft_blockages = read_def(args.def_file)

halo = float(settings["MACRO_HALO"])
clearance = float(settings["CONTEXT_CLEARANCE"])
bank_master = settings["BANK_MASTER"]
context_master = settings["CONTEXT_MASTER"]


def box(component):
    x, y = component["at"]
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def area(b):
    return max(0.0, b[2] - b[0]) * max(0.0, b[3] - b[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# placement and core
unknown = sorted({c["master"] for c in components.values() if c["master"] not in lefs})
check("masters", not unknown, f"{len(unknown)} masters without a LEF {unknown[:3]}")
unplaced = [n for n, c in components.items() if c["at"] is None]
check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
if unknown or unplaced or not rows:
    for item, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    print("FLOORPLAN CHECK FAIL")
    sys.exit(1)

site_h = min(lefs[c["master"]]["size"][1] for c in components.values() if lefs[c["master"]]["class"] == "CORE")
core = (min(r[0] for r in rows), min(r[1] for r in rows), die[2] - min(r[0] for r in rows),
        die[3] - min(r[1] for r in rows))
macros = {n: c for n, c in components.items() if lefs[c["master"]]["class"] == "BLOCK"}
fill_masters = set(settings.get("FILL_CELLS", "").split())
cells = {n: c for n, c in components.items() if lefs[c["master"]]["class"] != "BLOCK" and c["master"] not in fill_masters}
cell_area = sum(area(box(c)) for c in cells.values())
macro_area = sum(area(box(c)) for c in macros.values())
utilization = 100.0 * (cell_area + macro_area) / area(core)
target = float(settings["CORE_UTILIZATION"])
if args.final:
    print(f"INFO utilization {utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
          f"in a {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um die")
else:
    check("utilization", abs(utilization - target) <= 3.0,
          f"{utilization:.1f}% of a {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um core, target {target:g}% +-3")
aspect = (core[2] - core[0]) / (core[3] - core[1])
check("aspect", abs(aspect - float(settings["CORE_ASPECT_RATIO"])) <= 0.05, f"core aspect {aspect:.3f}, long east-west")

# macros
banks = {n: c for n, c in macros.items() if c["master"] == bank_master}
contexts = {n: c for n, c in macros.items() if c["master"] == context_master}
check("macro count", len(banks) == 8 and len(contexts) == 1 and len(macros) == 9,
      f"{len(banks)} banks, {len(contexts)} context memories, {len(macros)} macros")
outside = [n for n, c in macros.items() if not (box(c)[0] >= core[0] - 1e-3 and box(c)[1] >= core[1] - 1e-3
                                                  and box(c)[2] <= core[2] + 1e-3 and box(c)[3] <= core[3] + 1e-3)]
check("macros inside core", not outside, f"outside: {outside}")
names = sorted(macros)
clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(box(macros[a]), box(macros[b]))]
check("macro overlap", not clashes, f"{len(clashes)} overlapping pairs {clashes[:2]}")

# Every signal pin of both memories is on the bottom edge of the LEF, so R0 and MY face south.
middle_x = (core[0] + core[2]) / 2.0
orientation_faults = []
for name, component in banks.items():
    b = box(component)
    match = re.search(settings["BANK_PATTERN"], unescape(name))
    if not match:
        orientation_faults.append(f"{name}: does not match {settings['BANK_PATTERN']}")
        continue
    copy, lane = "ab"[int(match.group(1)) // 4], int(match.group(1)) % 4
    north = lane in (0, 1)
    expected = {("a", True): "N", ("a", False): "FS", ("b", True): "FN", ("b", False): "S"}[(copy, north)]
    edge_ok = abs(b[3] - core[3]) < 0.01 if north else abs(b[1] - core[1]) < 0.01
    side_ok = b[2] <= middle_x if copy == "a" else b[0] >= middle_x
    if component["orient"] != expected or not edge_ok or not side_ok:
        orientation_faults.append(f"{name} {component['orient']} at {b[0]:.1f},{b[1]:.1f}")
check("bank orientation", not orientation_faults,
      "a north N, a south FS, b north FN, b south S: " + (", ".join(orientation_faults) or "all 8"))

north_low = min((box(c)[1] for n, c in banks.items() if abs(box(c)[3] - core[3]) < 0.01), default=core[3])
south_high = max((box(c)[3] for n, c in banks.items() if abs(box(c)[1] - core[1]) < 0.01), default=core[1])
for name, component in contexts.items():
    b = box(component)
    gap = north_low - b[3]
    centred = abs((b[0] + b[2]) / 2.0 - middle_x) < 1.0
    check("context placement", component["orient"] == "N" and gap >= clearance - 1e-3 and centred,
          f"{component['orient']}, {gap:.1f} um under the north banks (at least {clearance:g}), centred {centred}")

# keep-outs
halo_boxes = [(box(c)[0] - halo, box(c)[1] - halo, box(c)[2] + halo, box(c)[3] + halo) for c in macros.values()]
intruders = [n for n, c in cells.items() if any(overlaps(box(c), h) for h in halo_boxes)]
check("halos", not intruders, f"{len(intruders)} cells within {halo:g} um of a macro {intruders[:3]}")
check("channel blockages", len(soft_blockages) >= 4, f"{len(soft_blockages)} soft blockages")

# middle bands
band_low = south_high + halo
band_high = north_low - halo
band_width = (core[2] - core[0] - float(settings["CENTRE_COLUMN_NARROW"])) / 2.0
bands = {"west": (core[0], band_low, core[0] + band_width, band_high),
         "east": (core[2] - band_width, band_low, core[2], band_high)}
for side, band in bands.items():
    blocked = sum(area(intersection(band, h)) for h in halo_boxes)
    used = sum(area(intersection(band, box(c))) for c in cells.values())
    density = 100.0 * used / (area(band) - blocked)
    check(f"{side} band density", density <= 60.0, f"{density:.1f}% (bound 60%)")

# pin sides
centre_low = min(box(c)[2] for n, c in banks.items() if box(c)[2] <= middle_x and abs(box(c)[3] - core[3]) < 0.01)
centre_high = max(box(c)[0] for n, c in banks.items() if box(c)[0] >= middle_x and abs(box(c)[3] - core[3]) < 0.01)
sides = [("a_*", "west"), ("b_*", "east"), ("egress_*", "south"),
         ("reg_*", "north"), ("clk", "north"), ("rst_n", "north"), ("scan_*", "north"), ("test_mode", "north")]
signal_pins = {unescape(n): p for n, p in pins.items() if p["use"] == "SIGNAL" or p["use"] == "CLOCK"}
misplaced = []
unsided = []
for name, pin in signal_pins.items():
    side = next((s for pattern, s in sides if fnmatch.fnmatchcase(name, pattern)), None)
    if side is None:
        unsided.append(name)
        continue
    x, y = pin["at"]
    ok = {"west": abs(x - die[0]) < 1.0 and band_low <= y <= band_high,
          "east": abs(x - die[2]) < 1.0 and band_low <= y <= band_high,
          "south": abs(y - die[1]) < 1.0 and centre_low <= x <= centre_high,
          "north": abs(y - die[3]) < 1.0 and centre_low <= x <= centre_high}[side]
    if not ok:
        misplaced.append(f"{name} at {x:.1f},{y:.1f} not {side}")
check("pin sides", not misplaced and not unsided,
      f"{len(signal_pins)} pins, {len(misplaced)} misplaced {misplaced[:3]}, {len(unsided)} with no side {unsided[:3]}")

# routing layers
allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
check("routing layer setting", settings.get("MAX_ROUTING_LAYER") == "Metal5"
      and settings.get("MIN_ROUTING_LAYER") in allowed,
      f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
high_pins = [n for n, p in signal_pins.items() if p["layer"] not in allowed]
high_wires = [n for n, net in nets.items() if net["layers"] - set(allowed)]
check("signal layers", not high_pins and not high_wires,
      f"{len(high_pins)} pins and {len(high_wires)} nets above Metal5")
supply_pins = {n: p for n, p in pins.items() if p["use"] in ("POWER", "GROUND")}
check("grid layers", "TopMetal2" not in special_layers and supply_pins
      and all(p["layer"] == "TopMetal1" for p in supply_pins.values()),
      f"grid on {sorted(special_layers)}, supply pins on {sorted({p['layer'] for p in supply_pins.values()})}")

# scan
drivers = {}
loads = defaultdict(list)
pin_net = {}
for net_name, net in nets.items():
    for owner, term in net["terms"]:
        pin_net[(owner, term)] = net_name
        if owner == "PIN":
            if pins.get(owner) is None and pins.get(term, {}).get("direction") == "INPUT":
                drivers[net_name] = ("PIN", term)
            else:
                loads[net_name].append(("PIN", term))
            continue
        master = lefs[components[owner]["master"]]
        output = term in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT") or term.startswith("A_DOUT")
        if output:
            drivers[net_name] = (owner, term)
        else:
            loads[net_name].append((owner, term))


def is_buffer(instance):
    return re.match(r"sg13g2_buf_\d+$", components[instance]["master"]) is not None


def source(net_name, through):
    inverted = False
    for _ in range(64):
        owner, term = drivers.get(net_name, (None, None))
        if owner is None:
            return None
        if owner == "PIN":
            return "~" + unescape(term) if inverted else unescape(term)
        master = components[owner]["master"]
        step = next(((pin, inverts) for pattern, pin, inverts in through if re.match(pattern, master)), None)
        if step is None or (owner, step[0]) not in pin_net:
            return f"{owner}/{term}"
        net_name = pin_net[(owner, step[0])]
        inverted ^= step[1]
    return None


buffer_through = [(r"sg13g2_(buf|dlygate4sd\d)_\d+$", "A", False), (r"sg13g2_inv_\d+$", "A", True)]
clock_through = buffer_through + [(r"sg13g2_slgcp_1$", "CLK", False)]

scan_flops = {n for n, c in components.items() if "SCD" in lefs[c["master"]]["pins"]}
plain_flops = [n for n, c in components.items() if re.match(r"sg13g2_df", c["master"])]
check("scan flops", not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} plain {plain_flops[:3]}")

off_enable = [n for n, c in components.items() if ("SCE" in lefs[c["master"]]["pins"])
              and source(pin_net.get((n, "SCE"), ""), buffer_through) != settings["SCAN_ENABLE"]]
check("scan enable", not off_enable, f"{len(off_enable)} flops or clock gates off {settings['SCAN_ENABLE']} {off_enable[:3]}")

chain_count = int(settings["SCAN_CHAINS"])
reg_chains = int(settings["SCAN_REG_CLOCK_CHAINS"])
on_chain = set()
chain_faults = []
lengths = defaultdict(list)
first_stage = settings["SYNCHRONIZER_FIRST_STAGE"]
next_flop = {}
for n in scan_flops:
    net_name = pin_net.get((n, "SCD"))
    if net_name is None:
        continue
    owner, term = drivers.get(net_name, (None, None))
    inverted = False
    while owner not in (None, "PIN") and re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$", components[owner]["master"]):
        inverted ^= components[owner]["master"].startswith("sg13g2_inv")
        owner, term = drivers.get(pin_net.get((owner, "A"), ""), (None, None))
    next_flop[(owner, term)] = n if not inverted else None
for k in range(chain_count):
    flop = next_flop.get(("PIN", f"{settings['SCAN_IN']}\\[{k}\\]")) or next_flop.get(("PIN", f"{settings['SCAN_IN']}[{k}]"))
    chain = []
    while flop is not None and flop not in on_chain:
        chain.append(flop)
        on_chain.add(flop)
        flop = next_flop.get((flop, "Q"))
    if not chain:
        chain_faults.append(f"chain {k} empty")
        continue
    out = source(pin_net.get(("PIN", f"{settings['SCAN_OUT']}\\[{k}\\]"), pin_net.get(("PIN", f"{settings['SCAN_OUT']}[{k}]"), "")),
                 buffer_through)
    if out != f"{chain[-1]}/Q":
        chain_faults.append(f"chain {k} reaches {settings['SCAN_OUT']}[{k}] from {out}, not from {chain[-1]}")
    if fnmatch.fnmatchcase(unescape(chain[-1]), first_stage):
        chain_faults.append(f"chain {k} ends on a synchronizer's first stage {chain[-1]}")
    clocks = {source(pin_net.get((f, "CLK"), ""), clock_through) for f in chain}
    if len(clocks) != 1:
        chain_faults.append(f"chain {k} mixes clocks {sorted(map(str, clocks))}")
    lengths[clocks.pop()].append(len(chain))
missed = len(scan_flops - on_chain)
clk_lengths = lengths.get("clk", [])
reg_lengths = lengths.get("reg_clk", [])
balanced = args.final or (clk_lengths and max(clk_lengths) - min(clk_lengths) <= 1)
check("scan chains", not chain_faults and not missed and len(clk_lengths) == chain_count - reg_chains
      and len(reg_lengths) == reg_chains and clk_lengths and balanced,
      f"clk chains {sorted(clk_lengths)}, reg_clk chains {reg_lengths}, {missed} scan flops on no chain, "
      + ("; ".join(chain_faults[:4]) or "no faults"))

# spare cells
if args.final:
    spares = {n: c for n, c in cells.items() if unescape(n).startswith("spare_")}
    spare_area = sum(area(box(c)) for c in spares.values())
    share = 100.0 * spare_area / cell_area
    check("spare share", 0.0 < share <= 3.0, f"{len(spares)} cells, {spare_area:.0f} um2, {share:.2f}% of cell area (at most 3%)")
    spare_flops = [n for n in spares if n in scan_flops]
    ninths = defaultdict(int)
    for n in spare_flops:
        b = box(components[n])
        column = min(2, int(3 * (b[0] - core[0]) / (core[2] - core[0])))
        row = min(2, int(3 * (b[1] - core[1]) / (core[3] - core[1])))
        ninths[(row, column)] += 1
    empty = [(r, c) for r in range(3) for c in range(3) if ninths[(r, c)] == 0]
    check("spare spread", spare_flops and not empty,
          f"{len(spare_flops)} spare flops, per ninth south to north {[[ninths[(r, c)] for c in range(3)] for r in range(3)]}, "
          f"{len(empty)} ninths without one")
    off_chain = [n for n in spare_flops if n not in on_chain]
    off_clock = [n for n in spare_flops if source(pin_net.get((n, "CLK"), ""), clock_through) != "clk"]
    check("spare flops", spare_flops and not off_chain and not off_clock,
          f"{len(off_chain)} off the scan chains, {len(off_clock)} not on a clk leaf")

for item, passed, detail in results:
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
print(f"{len(results) - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
