#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = re.compile(r"(^|\.)u_macro/")
SOUTH_PORTS = re.compile(r"^(s_axi_|scan_|test_mode|bist_|core_rst_n|axi_rst_n)")


MACRO_CAPTURE = [
    (re.compile(r"u_mem_(base[01]|sig[01]|run)\.u_macro/A_(ADDR|MEN|REN|WEN)"), "E1"),
    (re.compile(r"u_mem_(psum|norm)\.u_macro/A_(ADDR|MEN|REN|WEN|DIN)"), "E5"),
    (re.compile(r"u_mem_metric\d\.u_macro/A_(ADDR|MEN|REN)"), "E5"),
    (re.compile(r"u_mem_base[01]\.u_macro/B_(ADDR|MEN|WEN|DIN)"), "E5"),
    (re.compile(r"u_mem_(metric\d|run)\.u_macro/B_(ADDR|MEN|WEN|DIN)"), "E11"),
]


def stage_of(register):
    """pipeline edge at which a register of the pipeline units or a macro input loads, or None"""
    for pattern, stage in MACRO_CAPTURE:
        if pattern.search(register):
            return stage
    name = re.sub(r"\$.*", "", register.split("/")[0])
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    base, index = match.group(1), int(match.group(2) or 0)
    if base == "u_well_seq.expected_active":
        return "E-1"
    if base.startswith("u_well_seq."):
        return "E0"
    memory = re.match(r"(?:g_metric3\.)?u_mem_(\w+?)\.(\w+)$", base)
    if memory:
        macro, field = memory.groups()
        if macro in ("base0", "base1", "run") and field.startswith("a_"):
            return "E0"
        if macro in ("sig0", "sig1") and field in ("address", "read_enable", "memory_enable"):
            return "E0"
        if macro in ("base0", "base1") and field.startswith("b_"):
            return "E4"
        if macro == "psum" or (macro == "norm" and field in ("address", "read_enable", "memory_enable")):
            return "E4"
        if macro.startswith("metric") and field.startswith("a_"):
            return "E4"
        if (macro.startswith("metric") or macro == "run") and field.startswith("b_"):
            return "E10"
        return None
    table = {
        "u_baseline": {"E1": "well1 data1 phase1 init1 valid1", "E2": "base0_data base1_data well2 data2 hold2 phase2 init2 valid2",
                       "E3": "stage_well stage_phase stage_init stage_valid difference write_data"},
        "u_fit": {"E1": "valid1 phase1", "E2": "sig0_data sig1_data valid2 phase2", "E3": "coefficient valid3 phase3",
                  "E4": "partial4 valid4", "E5": "partial5 valid5", "E6": "first_partial second_partial valid6", "E7": "amplitude"},
        "u_emission": {"E4": "valid4 init4 well4", "E5": "valid5 init5 well5", "E6": "valid6 init6 well6 gain",
                       "E7": "score step_valid step_init step_well"},
        "u_hmm": {"E6": "distance read_data_valid", "E8": "cost cost_valid cost_init cost_well",
                  "E9": "best_valid best_init best_well best_state best_cost metric_cost"},
        "u_call_queue": {"E10": "entry call_data call_valid call_dropped count write_pointer read_pointer queue_peak"},
    }
    unit, _, field = base.partition(".")
    if unit == "u_hmm" and field.startswith("state_path"):
        return "E7"
    if unit == "u_emission" and field.startswith("dye_score"):
        return "E7"
    if unit == "u_pulse":
        if field == "valid":
            return f"E{index}"
        if field in ("run", "quotient", "remainder"):
            width = {"run": 32, "quotient": 16, "remainder": 8}[field]
            return f"E{(2 if field == 'run' else 3) + index // width}"
        return {"amplitude8": "E8", "amplitude9": "E9", "call_made": "E10"}.get(field)
    for stage, fields in table.get(unit, {}).items():
        if field in fields.split():
            return stage
    return None


def path_class(start, end, start_clock, end_clock):
    if end.endswith("/RESET_B") or end.endswith("/SET_B"):
        return "reset recovery"
    if end.endswith("/GATE"):
        return "clock gate enables"
    if MACRO.search(start):
        if end.startswith("u_regs.ack_rdata"):
            return "register window read"
        if ".u_collar" in end or end.startswith("u_mbist"):
            return "BIST compare"
        return "pipeline macro reads"
    if MACRO.search(end):
        return "macro writes and addresses"
    if ".u_collar" in end or end.startswith("u_mbist") or ".u_collar" in start or start.startswith("u_mbist"):
        return "BIST control"
    if start == "call_ready":
        return "queue with call_ready"
    if "/" not in start:
        if start.startswith("frame_"):
            return "frame inputs (west)"
        if SOUTH_PORTS.match(start):
            return "south inputs"
        return "other inputs"
    if "/" not in end:
        if end.startswith("call_"):
            return "call outputs (east)"
        if SOUTH_PORTS.match(end):
            return "south outputs"
        return "other outputs"
    if start.startswith("u_regs.") and end.startswith("u_call_queue."):
        return "register file into the queue (run_start)"
    if start.startswith("u_call_queue.queue_peak") and end.startswith("u_regs."):
        return "queue peak into the register file"
    if start_clock != end_clock:
        return "core-AXI crossings"
    if end.startswith("u_regs.") or end.startswith("u_axi_slave.") or end.startswith("u_active_map."):
        return "register file and AXI slave"
    if stage_of(end) is not None:
        return "pipeline stages"
    return "other registers"


def read(path):
    rows = []
    with open(path) as file:
        lines = file.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("#") or lines[1] != "slack\tstart\tend\tstart_clock\tend_clock":
        sys.exit(f"{path}: not a path table")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        rows.append((float(fields[0]), *fields[1:]))
    return lines[0], rows


def worst(rows, key):
    found = {}
    for row in rows:
        name = key(row)
        if name is not None and (name not in found or row[0] < found[name][0]):
            found[name] = row
    return found


def main():
    parser = argparse.ArgumentParser(description="worst setup slack by pipeline stage and by path class")
    parser.add_argument("tables", nargs="+", help="LABEL=path table of flow/report_paths.tcl")
    parser.add_argument("--limit", type=float, help="fail when a row lies below this slack")
    arguments = parser.parse_args()

    stage_order = ["E-1"] + [f"E{edge}" for edge in range(12)]
    results = {}
    for item in arguments.tables:
        label, _, path = item.partition("=")
        head, rows = read(path)
        print(f"{label}: {head[2:]}, {len(rows)} ends")
        stages = worst([row for row in rows if row[2].endswith("/D") or MACRO.search(row[2])], lambda row: stage_of(row[2]))
        classes = worst(rows, lambda row: path_class(*row[1:]))
        results[label] = (stages, classes)

    failed = []
    labels = list(results)
    for title, index, order in (("stage", 0, stage_order), ("class", 1, None)):
        names = order or sorted({name for label in labels for name in results[label][index]})
        print()
        print("\t".join([title] + labels + ["worst path of the last column"]))
        for name in names:
            cells = []
            for label in labels:
                row = results[label][index].get(name)
                cells.append("-" if row is None else f"{row[0]:+.3f}")
                if row is not None and arguments.limit is not None and row[0] < arguments.limit:
                    failed.append(f"{label} {title} {name} {row[0]:+.3f} ns")
            last = results[labels[-1]][index].get(name)
            print("\t".join([name] + cells + ["" if last is None else f"{last[1]} -> {last[2]}"]))
        missing = [name for name in names if all(results[label][index].get(name) is None for label in labels)]
        if order and missing:
            failed.append(f"no register found for {', '.join(missing)}")
    for line in failed:
        print(f"FAIL {line}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
