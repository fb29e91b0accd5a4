# ============================================================================
# gate_netlist.py  Netlists and cell models for gate-level simulation
# ============================================================================

import glob
import os
import re
import subprocess

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM  = os.path.join(FLOW_HOME, "platforms", "asap7")
RESULTS   = os.path.join(ROOT, "build", "flow", "results", "asap7", "saumur_vbr", "base")
SCRATCH   = os.path.join(ROOT, "build", "own")

PLACED_ODB = os.path.join(RESULTS, "3_3_place_gp.odb")
FINAL_ODB  = os.path.join(RESULTS, "6_final.odb")

MACROS       = ["fakeram7_64x256", "fakeram_256x64"]
MACRO_MODELS = ["tb/vbr_macro_count_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv"]
CLOCK_GATE   = "tb/models/ICGx1_ASAP7_75t_R.sv"

# Physical-only masters, left out of written netlists
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")


class Failure(Exception):
    pass


def default_database():
    """The routed database once it exists, else the placed one."""
    return FINAL_ODB if os.path.exists(FINAL_ODB) else PLACED_ODB


def stage_of(odb_path):
    return "routed" if os.path.basename(odb_path).startswith("6_") else "unrouted"


def tag_of(odb_path):
    """Scratch name of a database, such as 3_3_place_gp."""
    return os.path.basename(odb_path).rsplit(".", 1)[0]


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                              env=dict(os.environ, TMPDIR="/tmp", **(env or {})))
    if done.returncode:
        with open(log) as text:
            tail = text.read()[-3000:]
        raise Failure(f"{command[0]} failed (see {log}):\n{tail}")


def fresh(target, *sources):
    """True when target exists and is newer than every source."""
    if not os.path.exists(target):
        return False
    stamp = os.path.getmtime(target)
    return all(os.path.getmtime(source) < stamp for source in sources)


# ----------------------------------------------------------------------------
# Netlist from a database
# ----------------------------------------------------------------------------
def write_netlist(odb_path, out_path):
    if not os.path.exists(odb_path):
        raise Failure(f"{odb_path} not found")
    if fresh(out_path, odb_path):
        return out_path
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    script = out_path + ".tcl"
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{odb_path}}}\n")
        tcl.write(f"write_verilog -remove_cells {{{' '.join(PHYSICAL)}}} {{{out_path}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], out_path + ".log")
    return out_path


# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------
def liberty_files(corner="TT"):
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    found = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("RVT", "LVT", "SLVT"):
            found += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")))[-1:]
    if len(found) != 15:
        raise Failure(f"expected 15 {corner} Liberty files in {folder}, found {len(found)}")
    return found


def cell_models(out_path):
    """Verilog of every kit cell from its Liberty function.

    read_liberty skips integrated clock gates, so the ICG has a model of
    its own in tb/models.
    """
    libraries = liberty_files()
    if fresh(out_path, *libraries):
        return out_path
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    commands = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    commands.append(f"write_verilog -noattr {out_path}")
    run(["yosys", "-q", "-p", "; ".join(commands)], out_path + ".log")
    return out_path


def missing_modules(netlist, models):
    """Masters used in the netlist that no model defines."""
    defined = set()
    for path in models:
        with open(path) as text:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
    used = set()
    with open(netlist) as text:
        for line in text:
            found = re.match(r"^ (\w+) (\\\S+ |\w+) ?\(", line)
            if found:
                used.add(found.group(1))
    return sorted(used - defined - {"saumur_vbr"})


def macro_liberty():
    return [os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in MACROS]


def macro_lef():
    return [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
