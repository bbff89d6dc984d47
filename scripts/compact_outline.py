#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

BAND_A = ("u_well_seq", "u_active_map", "u_baseline", "u_fit", "u_emission", "u_mem_base0", "u_mem_base1",
          "u_mem_sig0", "u_mem_sig1", "u_mem_psum", "u_mem_norm")
REGION = dict.fromkeys(BAND_A, "band A")
REGION.update(dict.fromkeys(("u_hmm", "u_mem_metric0", "u_mem_metric1", "u_mem_metric2", "u_mem_metric3",
                             "u_mem_run"), "band B"))
REGION.update(dict.fromkeys(("u_pulse", "u_call_queue"), "junction"))
REGION.update(dict.fromkeys(("u_axi_slave", "u_regs", "u_mbist", "u_test_ctrl"), "register corner"))
REGION.update({"west pins": "band A", "east pins": "east edge", "south pins": "south edge"})
JUNCTION = ("u_pulse", "u_call_queue")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
SCAN_TWIN = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
             "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}

# outline, um
SITE, ROW = 0.48, 3.78
MARGIN_X, MARGIN_Y = 1.92, 3.78
ASPECT = 1.6
CHANNEL = 40.0
ROW_GAP = 2.0
TP_512X32 = (685.49, 219.77)
SP_512X64 = (784.48, 191.34)
SP_512X32 = (416.64, 191.34)
MEMORY = {"base0": TP_512X32, "base1": TP_512X32, "sig0": SP_512X64, "sig1": SP_512X64, "psum": SP_512X64,
          "norm": SP_512X32, "metric0": TP_512X32, "metric1": TP_512X32, "metric2": TP_512X32,
          "metric3": TP_512X32, "run": TP_512X32}
MACRO_AREA = sum(width * height for width, height in MEMORY.values())

# macro rows from north to south, each west to east
ALIGNMENT = {"N": "west", "M1": "west", "M2": "west", "S": "east"}
ASSIGNMENTS = {
    "pairs": {"N": "base0 base1 psum", "M1": "sig0 sig1 norm", "M2": "metric0 metric1",
              "S": "metric2 metric3 run"},
    "standard": {"N": "base0 sig0 psum", "M1": "base1 sig1 norm", "M2": "metric0 metric1",
                 "S": "metric2 metric3 run"},
}

# the compact layout keeps the standard rows: with the pairs, M2's channel lies under sig0 and M1's first
# channel over metric1, and global routing overflowed in the 2 um gap between the middle rows
LAYOUT = "standard"

# cell area of the placed netlist of release 2.3 with its ties, taken from its start utilization
# (52.57 % of the 2555.52 x 1598.94 um die) less the macros
CELL_AREA = 563482.0

# band cell areas of release 2.3, which set the split of the height between the bands
BAND_AREA = {"band A": 240143.0, "band B": 260307.0}

# routing through the M1 and M2 rows
TRACK_PITCH = 0.48
USABLE = {"Metal2": 0.35, "Metal4": 0.85}
STRAP_PITCH, STRAP_WIDTH, STRAP_CLEARANCE, STRAP_VIA_BLOCK = 37.8, 7.0, 1.0, 4.0
MACRO_CLEARANCE = 1.5
CROSSING_SHARE = 0.70
PLACE_DENSITY = 0.60
SOUTH_PINS, PIN_PITCH, PIN_MARGIN = 133, 0.96, 5.0
SCAN_CHAINS = 8
LIMITS = ("nets/tracks", "junction", "south stretch", "widest row", "strap offset")


def read_lef(path):
    text = open(path).read()
    sizes, outputs = {}, {}
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = float(size.group(1)) * float(size.group(2))
        outputs[name] = {pin for pin, way in re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body) if way == "OUTPUT"}
    if not sizes:
        sys.exit(f"FAIL {path}: no cells")
    return sizes, outputs


def unit_of(instance):
    for part in instance.split(".")[:-1]:
        if part in REGION:
            return part
    return None


def port_unit(port):
    if port.startswith("frame_"):
        return "west pins"
    return "east pins" if port.startswith("call_") else "south pins"


def read_netlist(path, outputs):
    text = open(path).read()
    if not re.search(r"^endmodule\s*$", text, re.M):
        sys.exit(f"FAIL {path}: no endmodule, so the netlist is cut short")
    ports = {}
    for way, bus, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.M):
        for bit in range(int(bus) + 1) if bus else [None]:
            ports[name if bit is None else f"{name}[{bit}]"] = way
    masters = {}
    pins = defaultdict(list)
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
    body = text[text.index(");") + 2:]
    for master, name, connections in re.findall(r"^  (\w+) +(\\\S+|\w+) +\((.*?)^  \);", body, re.M | re.S):
        name = name.lstrip("\\")
        if master not in outputs and not master.startswith("RM_"):
            sys.exit(f"FAIL {name}: master {master} is in no LEF")
        masters[name] = master
        found = re.findall(r"^\s*\.(\w+)\((.*)\),?$", connections, re.M)
        if len(found) != connections.count("\n    ."):
            sys.exit(f"FAIL {name}: unparsed pin line")
        for pin, expression in found:
            driven = pin.endswith("DOUT") if master.startswith("RM_") else pin in outputs[master]
            for net in token.findall(expression):
                pins[net.lstrip("\\")].append((name, pin, driven))
    declared = len(re.findall(r"^  \w+ +(?:\\\S+|\w+) +\($", body, re.M))
    if not masters or declared != len(masters):
        sys.exit(f"FAIL {path}: {declared} instances declared, {len(masters)} parsed")
    for port, way in ports.items():
        pins[port].append((f"port:{port}", "", way == "input"))
    return masters, pins


def min_cut(nets, fixed):
    # the fewest nets that must cross when every unnamed gate may stand on either side: a minimum cut with each
    # net a unit edge, and the named cells and pins held in band A (source) or outside it (sink)
    index = {"source": 0, "sink": 1}
    graph = [[], []]

    def node(key):
        if key not in index:
            index[key] = len(graph)
            graph.append([])
        return index[key]

    def edge(tail, head, capacity):
        graph[tail].append([head, capacity, len(graph[head])])
        graph[head].append([tail, 0, len(graph[tail]) - 1])

    big = 1 << 30
    for net, ends in nets.items():
        into, out = node(("in", net)), node(("out", net))
        edge(into, out, 1)
        for end in set(ends):
            cell = index[fixed[end]] if end in fixed else node(end)
            edge(cell, into, big)
            edge(out, cell, big)

    flow = 0
    while True:
        level = [-1] * len(graph)
        level[0] = 0
        queue = deque([0])
        while queue:
            tail = queue.popleft()
            for head, capacity, _ in graph[tail]:
                if capacity and level[head] < 0:
                    level[head] = level[tail] + 1
                    queue.append(head)
        if level[1] < 0:
            break
        pointer = [0] * len(graph)
        while True:
            path, tail = [], 0
            while tail != 1:
                edges = graph[tail]
                while pointer[tail] < len(edges):
                    head, capacity, _ = edges[pointer[tail]]
                    if capacity and level[head] == level[tail] + 1:
                        break
                    pointer[tail] += 1
                if pointer[tail] == len(edges):
                    if not path:
                        break
                    level[tail] = -1
                    tail = path.pop()[0]
                    pointer[tail] += 1
                    continue
                path.append((tail, pointer[tail]))
                tail = edges[pointer[tail]][0]
            if tail != 1:
                break
            for tail, slot in path:
                forward = graph[tail][slot]
                forward[1] -= 1
                graph[forward[0]][forward[2]][1] += 1
            flow += 1
    reached = {0}
    queue = deque([0])
    while queue:
        for head, capacity, _ in graph[queue.popleft()]:
            if capacity and head not in reached:
                reached.add(head)
                queue.append(head)
    side = {key: value in reached for key, value in index.items()}
    return flow, side


def crossings(masters, pins):
    unit = {name: unit_of(name) for name in masters if not name.startswith("_")}
    unit.update({end: port_unit(end[5:]) for ends in pins.values() for end, _, _ in ends if end.startswith("port:")})
    missing = [name for name, owner in unit.items() if owner is None]
    if missing:
        sys.exit(f"FAIL {len(missing)} named cells in no unit, such as {missing[0]}")

    # clock, reset, scan and tie nets stand apart
    special = {}
    for net, ends in pins.items():
        drivers = [masters.get(end) for end, _, driven in ends if driven]
        if any(master in TIES for master in drivers):
            special[net] = "tie"
        elif any(pin.endswith("CLK") and not driven for _, pin, driven in ends) or \
                any(pin == "GCLK" for _, pin, _ in ends):
            special[net] = "clocks"
        elif any(pin == "RESET_B" for _, pin, _ in ends):
            special[net] = "resets"
        elif net in ("scan_en", "test_mode"):
            special[net] = "scan"
    lines = Counter()
    for net, kind in special.items():
        regions = {REGION[unit[end]] for end, _, _ in pins[net] if end in unit}
        if kind != "tie" and "band A" in regions and len(regions) > 1:
            lines[kind] += 1

    nets = {net: [end for end, _, _ in ends] for net, ends in pins.items() if net not in special}
    fixed = {name: "source" if REGION[owner] == "band A" else "sink" for name, owner in unit.items()}
    flow, side = min_cut(nets, fixed)

    # each crossing named by the nearest units on either side
    neighbours = defaultdict(list)
    for net, ends in nets.items():
        for end in ends:
            neighbours[end].append(net)

    def nearest(net, in_band_a):
        seen, queue, found = {net}, deque([net]), Counter()
        while queue and len(seen) < 400:
            for end in nets[queue.popleft()]:
                if end in unit:
                    if (REGION[unit[end]] == "band A") == in_band_a:
                        found[unit[end]] += 1
                elif side.get(end) == in_band_a:
                    for following in neighbours[end]:
                        if following not in seen:
                            seen.add(following)
                            queue.append(following)
            if found:
                break
        return found.most_common(1)[0][0] if found else "unnamed gates"

    pairs = Counter()
    for net in nets:
        if side[("in", net)] and not side[("out", net)]:
            pairs[(nearest(net, True), nearest(net, False))] += 1
    if sum(pairs.values()) != flow:
        sys.exit(f"FAIL the cut has {sum(pairs.values())} nets, the flow {flow}")
    return pairs, lines, unit


def scan_links(masters, unit):
    # layout stitches the chains over 40 um stripes from north to south, core_clk flops first, and cuts them
    # into equal shares, so the flops of band A, the northern band, lead the order
    flops = [name for name, master in masters.items() if master in SCAN_TWIN]
    in_band_a = sum(REGION[unit[name]] == "band A" for name in flops)
    links = 0
    start = 0
    for chain in range(SCAN_CHAINS):
        length = len(flops) // SCAN_CHAINS + (chain < len(flops) % SCAN_CHAINS)
        first, last = start, start + length - 1
        links += (first < in_band_a) + (last < in_band_a) + (first < in_band_a <= last)
        start += length
    return links, in_band_a, len(flops)


def cell_areas(masters, sizes, owner):
    total = junction = 0.0
    junction_flops = Counter()
    regions = Counter()
    for name, master in masters.items():
        if master.startswith("RM_"):
            continue
        area = sizes[SCAN_TWIN.get(master, master)]
        total += area
        regions[REGION.get(owner.get(name))] += area
        if owner.get(name) in JUNCTION:
            junction += area
            if master in SCAN_TWIN:
                junction_flops[owner[name]] += 1
    return total, junction, junction_flops, regions


def owners(masters, pins, unit):
    # an unnamed gate belongs to the unit that most of its loads belong to
    loads = defaultdict(list)
    for ends in pins.values():
        sinks = [end for end, _, driven in ends if not driven]
        for end, _, driven in ends:
            if driven:
                loads[end].extend(sinks)
    owner = dict(unit)
    for name in masters:
        stack = [name]
        while stack:
            cell = stack[-1]
            if cell in owner:
                stack.pop()
                continue
            waiting = [load for load in loads[cell] if load not in owner and load not in stack]
            if waiting:
                stack.extend(waiting)
                continue
            votes = Counter(owner[load] for load in loads[cell] if owner.get(load))
            owner[cell] = votes.most_common(1)[0][0] if votes else None
            stack.pop()
    return owner


def net_class(inside, outside):
    if "u_mbist" in (inside, outside):
        return "BIST commands and fails"
    if outside == "u_hmm":
        return "scores and steps to the HMM"
    if outside in JUNCTION:
        return "results to the junction"
    if outside.startswith("u_mem_"):
        return "metric and run memory controls"
    if outside == "u_regs" and inside == "u_active_map":
        return "active map bus"
    if outside == "u_regs" and inside.startswith("u_mem_"):
        return "access engine"
    if outside == "u_regs":
        return "configuration and status"
    return "pins and others"


def row_macros(name, assignment):
    placed = sorted(memory for row in assignment.values() for memory in row.split())
    if list(assignment) != list(ALIGNMENT) or placed != sorted(MEMORY):
        sys.exit(f"FAIL rows {name}: need rows {', '.join(ALIGNMENT)} holding each of {', '.join(MEMORY)} once")
    return {row: [MEMORY[memory] for memory in assignment[row].split()] for row in ALIGNMENT}


def row_width(macros):
    return sum(width for width, _ in macros) + CHANNEL * (len(macros) - 1)


def macro_spans(rows, core_width):
    spans = {}
    for row, macros in rows.items():
        x = core_width - row_width(macros) if ALIGNMENT[row] == "east" else 0.0
        spans[row] = []
        for width, _ in macros:
            spans[row].append((x, x + width))
            x += width + CHANNEL
    return spans


def free_stretches(spans, core_width):
    stretches, x = [], 0.0
    for start, end in spans:
        if start > x:
            stretches.append((x, start))
        x = max(x, end)
    if core_width > x:
        stretches.append((x, core_width))
    return stretches


def openings(spans, core_width):
    # where both middle rows leave x free, nets pass from band A to band B
    found = []
    for upper in free_stretches(spans["M1"], core_width):
        for lower in free_stretches(spans["M2"], core_width):
            start, end = max(upper[0], lower[0]), min(upper[1], lower[1])
            if end > start:
                found.append((start, end))
    return found


def macro_sides(spans, core_width):
    sides = {round(x, 2) for row in spans.values() for span in row for x in span}
    return sorted(side for side in sides if 0 < side < round(core_width, 2))


def strap_offset(spans, core_width):
    # the straps repeat every pitch, so a side only sees the nearest one
    sides = macro_sides(spans, core_width)
    best = (-1.0, 0.0)
    for step in range(round(STRAP_PITCH * 100)):
        offset = step / 100
        clearance = STRAP_PITCH
        for side in sides:
            phase = (side - offset) % STRAP_PITCH
            distance = min(phase, STRAP_PITCH - phase)
            clearance = min(clearance, round(max(distance - STRAP_WIDTH / 2, 0.0), 2))
        if clearance > best[0]:
            best = (clearance, offset)
    return best[1], best[0]


def straps_within(start, end, offset):
    return sum(start <= offset + k * STRAP_PITCH <= end for k in range(int(end / STRAP_PITCH) + 2))


def tracks(width, straps):
    clear = max(width - straps * STRAP_VIA_BLOCK, 0.0)
    return sum(int(round(clear / TRACK_PITCH, 6)) * share for share in USABLE.values())


def candidates(total_area):
    for rows in range(500, 300, -1):
        height = rows * ROW
        width = round(ASPECT * height / SITE) * SITE
        utilization = total_area / (width * height)
        if 0.55 <= utilization <= 0.70:
            yield rows, width, height, utilization


def derive(rows, crossing, junction_cells):
    widest = max(row_width(macros) for macros in rows.values())
    print(f"{'rows':>4} {'die W x H um':>17} {'util':>6} {'east/chan um':>16} {'straps':>7} {'tracks':>6} "
          f"{'nets/tracks':>12} {'junction um2':>19} {'south um':>15} {'widest':>6} {'offset':>6} {'clear':>12}")
    results = []
    for count, width, height, utilization in candidates(CELL_AREA + MACRO_AREA):
        core = width - 2 * MARGIN_X
        spans = macro_spans(rows, core)
        offset, clearance = strap_offset(spans, core)

        # openings through the middle rows, the east end last
        found = openings(spans, core)
        straps = [straps_within(start, end, offset) for start, end in found]
        capacity = sum(tracks(end - start, number) for (start, end), number in zip(found, straps))
        east = [end - start for start, end in found if end >= core]
        channels = [end - start for start, end in found if end < core]
        east_straps = sum(number for (_, end), number in zip(found, straps) if end >= core)
        channel_straps = [number for (_, end), number in zip(found, straps) if end < core]

        # junction east of M1 and M2 over their heights
        junction = sum(max(core - spans[row][-1][1], 0.0) * max(size[1] for size in rows[row])
                       for row in ("M1", "M2"))

        # south stretch west of S
        stretch = spans["S"][0][0]
        south_straps = straps_within(0.0, stretch, offset)
        needed = SOUTH_PINS * PIN_PITCH + 2 * PIN_MARGIN + south_straps * (STRAP_WIDTH + 2 * STRAP_CLEARANCE)

        limits = (crossing <= CROSSING_SHARE * capacity, junction_cells <= PLACE_DENSITY * junction,
                  stretch >= needed, core >= widest, clearance >= MACRO_CLEARANCE)
        results.append((count, width, height, utilization, limits))
        verdict = ["ok" if ok else "FAIL" for ok in limits]
        opening = f"{sum(east):6.2f}/{'+'.join(f'{channel:.0f}' for channel in channels) or '-':<9}"
        strap_count = f"{east_straps:3d}+{'+'.join(str(number) for number in channel_straps) or '-':<3}"
        print(f"{count:4d} {width:8.2f} x{height:8.2f} {utilization:6.4f} {opening} {strap_count} {capacity:6.0f} "
              f"{crossing / max(capacity, 1e-9):7.2f} {verdict[0]:>4} {junction:7.0f} "
              f"{junction_cells / max(junction, 1e-9):6.2f} {verdict[1]:>4} {stretch:5.1f}/{needed:5.1f} "
              f"{verdict[2]:>4} {verdict[3]:>6} {offset:6.2f} {clearance:6.2f} {verdict[4]:>5}")
    print(f"limits: nets/tracks <= {CROSSING_SHARE}, junction cells/area <= {PLACE_DENSITY}, south stretch >= "
          f"needed, core W >= widest row {widest:.2f} um, strap clearance >= {MACRO_CLEARANCE} um")

    passing = [index for index, result in enumerate(results) if all(result[4])]
    if not passing:
        return None
    best = passing[-1]
    count, width, height, utilization, _ = results[best]
    return utilization, count, width, height, binding(results, best)


def binding(results, best):
    # the limits that fail with fewer rows, up to the count from which one fails at every count left
    steps = []
    for index in range(best + 1, len(results)):
        failing = [limit for limit, ok in zip(LIMITS, results[index][4]) if not ok]
        steps.append(f"{results[index][0]} rows fail on {' and '.join(failing)}")
        lasting = [limit for position, limit in enumerate(LIMITS)
                   if not any(result[4][position] for result in results[index:])]
        if lasting:
            steps.append(f"{' and '.join(lasting)} fails at every count from {results[index][0]} rows down")
            break
    return ", ".join(steps) or "no smaller outline in the range"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    arguments = parser.parse_args()
    try:
        sizes, outputs = read_lef(arguments.lef)
        masters, pins = read_netlist(arguments.netlist, outputs)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}")

    pairs, lines, unit = crossings(masters, pins)
    links, band_a_flops, flops = scan_links(masters, unit)
    lines["scan"] += links
    owner = owners(masters, pins, unit)
    cell_area, junction_cells, junction_flops, region_cells = cell_areas(masters, sizes, owner)

    print("crossing nets of band A")
    print(f"{'band A':<16} {'other side':<16} {'class':<34} {'nets':>5}")
    for (inside, outside), count in sorted(pairs.items(), key=lambda item: (-item[1], item[0])):
        print(f"{inside:<16} {outside:<16} {net_class(inside, outside):<34} {count:5d}")
    signals = sum(pairs.values())
    print(f"{'signals':<68} {signals:5d}")
    print(f"{'scan':<68} {lines['scan']:5d}")
    print(f"{'clocks':<68} {lines['clocks']:5d}")
    print(f"{'resets':<68} {lines['resets']:5d}")
    crossing = signals + lines["scan"] + lines["clocks"] + lines["resets"]
    print(f"{'total':<68} {crossing:5d}")
    for name, count in sorted(Counter(net_class(*pair) for pair in pairs.elements()).items()):
        print(f"FIGURE crossing {name} {count}")
    print(f"scan: {flops} flops, {band_a_flops} in band A, {links} chain links and "
          f"{lines['scan'] - links} enable nets cross")
    print(f"cells after scan {cell_area:.0f} um2 synthesized, {CELL_AREA:.0f} um2 placed (used), "
          f"macros {MACRO_AREA:.0f} um2, junction cells {junction_cells:.0f} um2 "
          f"({', '.join(f'{unit} {count} flops' for unit, count in sorted(junction_flops.items()))})")
    print()

    answers = {}
    for name, assignment in ASSIGNMENTS.items():
        rows = row_macros(name, assignment)
        print(f"rows {name}: " + ", ".join(f"{row} {assignment[row]}" for row in rows))
        answers[name] = derive(rows, crossing, junction_cells)
        print()
    for name, answer in answers.items():
        if answer is None:
            print(f"FAIL rows {name}: no outline from 0.55 to 0.70 meets all five limits")
            continue
        utilization, count, width, height, bound = answer
        print(f"rows {name}: highest utilization meeting all five limits {utilization:.4f} ({count} rows, die "
              f"{width:.2f} x {height:.2f} um), {'at least' if utilization >= 0.60 else 'below'} 0.60")
        print(f"  binding: {bound}")
    if None in answers.values():
        sys.exit(1)

    rows = row_macros(LAYOUT, ASSIGNMENTS[LAYOUT])
    utilization, count, width, height, _ = answers[LAYOUT]
    core_width, core_height = width - 2 * MARGIN_X, height - 2 * MARGIN_Y
    taken = sum(max(size[1] for size in macros) for macros in rows.values()) + ROW_GAP
    rest = core_height - taken
    band_a = rest * BAND_AREA["band A"] / sum(BAND_AREA.values())
    print()
    print(f"bands of the {LAYOUT} rows at {count} rows: core {core_width:.2f} x {core_height:.2f} um, macro rows "
          f"and gap {taken:.2f} um, {rest:.2f} um left for the bands")
    print(f"{'band':<8} {'height um':>10} {'release 2.3 um2':>16} {'unit cells um2':>15} {'density':>8}")

    # placement fills band B with more than its named units (the HMM's cells are about half of release 2.3's
    # band B area), so only band A's density comes from the netlist
    cells = region_cells["band A"]
    print(f"{'band A':<8} {band_a:10.2f} {BAND_AREA['band A']:16.0f} {cells:15.0f} "
          f"{cells / (band_a * core_width):8.4f}")
    print(f"{'band B':<8} {rest - band_a:10.2f} {BAND_AREA['band B']:16.0f} {'-':>15} {'-':>8}")
    print(f"unit cells are the synthesized cells after scan of the units named for band A, density over the core "
          f"width, and release 2.3's areas give both bands {sum(BAND_AREA.values()) / (rest * core_width):.4f}")


if __name__ == "__main__":
    main()
