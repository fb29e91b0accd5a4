# ============================================================================
# bist_pin_timing.py  Timing of the BIST start pin
# ============================================================================
# Run as:
#   python3 scripts/bist_pin_timing.py timing --odb DB [--sdc constraints/bist.sdc]
#   python3 scripts/bist_pin_timing.py arcs LIBERTY...

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn

PIN = "test_bist_en"
CLOCK = "clk"
ARCS = ("setup_rising", "hold_rising")


# ----------------------------------------------------------------------------
# Paths from the pin in one mode
# ----------------------------------------------------------------------------
def timing_script(odb_path, sdc, report):
    lines = [f"read_liberty {{{path}}}" for path in gn.liberty_files("SS") + gn.macro_liberty()]
    lines += [
        f"read_db {{{odb_path}}}",
        f"cd {{{gn.ROOT}}}",
        f"read_sdc {{{sdc}}}",
        f"set report {{{report}}}",
        "close [open $report w]",
        "foreach delay {max min} {",
        "    set out [open $report a]",
        "    puts $out \"== $delay\"",
        "    close $out",
        f"    report_checks -from [get_ports {PIN}] -path_delay $delay -group_path_count 100"
        " -endpoint_path_count 1 -fields {input_pin} -digits 2 -no_line_splits >> $report",
        "}",
    ]
    return "\n".join(lines) + "\n"


def parse_paths(text):
    """Paths of each delay type: (start, end, end kind, slack)."""
    sections = re.split(r"^== (max|min)$", text, flags=re.M)
    found = {}
    for delay, body in zip(sections[1::2], sections[2::2]):
        paths = []
        for block in re.split(r"^Startpoint: ", body, flags=re.M)[1:]:
            start = block.split()[0]
            end = re.search(r"^Endpoint: (\S+) \((.*)\)$", block, re.M)
            slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
            if not end or not slack:
                raise gn.Failure(f"unparsed path in the {delay} report:\n{block[:800]}")
            paths.append((start, end.group(1), end.group(2), float(slack.group(1))))
        found[delay] = paths
    return found


def check_timing(odb_path, sdc):
    if not os.path.exists(odb_path):
        raise gn.Failure(f"{odb_path} not found")
    scratch = os.path.join(gn.SCRATCH, "bist_pin")
    os.makedirs(scratch, exist_ok=True)
    tag = f"{gn.tag_of(odb_path)}_{os.path.splitext(os.path.basename(sdc))[0]}"
    report = os.path.join(scratch, f"{tag}.rpt")
    if os.path.exists(report):
        os.remove(report)
    script = os.path.join(scratch, f"{tag}.tcl")
    with open(script, "w") as tcl:
        tcl.write(timing_script(os.path.abspath(odb_path), sdc, report))
    gn.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script], script + ".log")
    if not os.path.exists(report):
        raise gn.Failure(f"no report written (see {script}.log)")
    with open(report) as text:
        paths = parse_paths(text.read())
    failures = []
    for delay, check in (("max", "setup"), ("min", "hold")):
        if delay not in paths:
            raise gn.Failure(f"the report has no {delay} section")
        if not paths[delay]:
            failures.append(f"no {check} path from {PIN} in {sdc}")
        for start, end, kind, slack in paths[delay]:
            print(f"{check:5s}  {start} -> {end} ({kind})  slack {slack:+.2f} ps")
            if start != PIN:
                failures.append(f"{check} path starts at {start}, not at {PIN}")
            if f"clocked by {CLOCK}" not in kind:
                failures.append(f"{check} path to {end} does not end at a register clocked by {CLOCK}")
    return failures


# ----------------------------------------------------------------------------
# Arcs of the pin in a Liberty model
# ----------------------------------------------------------------------------
def group_body(text, start):
    """Text between the brace at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise gn.Failure("unbalanced braces")


def check_arcs(path):
    if not os.path.exists(path):
        raise gn.Failure(f"{path} not found")
    with open(path) as text:
        library = text.read()
    pin = re.search(rf'^\s*pin\s*\(\s*"?{PIN}"?\s*\)', library, re.M)
    if not pin:
        return [f"{path}: no pin {PIN}"]
    body = group_body(library, pin.end())
    arcs = set()
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        group = group_body(body, timing.end())
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not related or not kind:
            raise gn.Failure(f"{path}: a timing group of {PIN} without related_pin or timing_type")
        arcs.add((related.group(1), kind.group(1)))
    failures = []
    for arc in ARCS:
        present = (CLOCK, arc) in arcs
        print(f"{os.path.basename(path)}  {PIN} {arc} to {CLOCK}: {'present' if present else 'missing'}")
        if not present:
            failures.append(f"{path}: no {arc} arc of {PIN} to {CLOCK}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the BIST start pin")
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--odb", default=gn.default_database())
    timing.add_argument("--sdc", default="constraints/bist.sdc")
    arcs = commands.add_parser("arcs")
    arcs.add_argument("libraries", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "timing":
            failures = check_timing(args.odb, args.sdc)
        else:
            failures = [failure for path in args.libraries for failure in check_arcs(path)]
    except gn.Failure as error:
        print(f"FAIL  {error}")
        return 1
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  {PIN}: " + ("setup and hold paths timed" if args.command == "timing" else "setup and hold arcs present"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
