# Flat OpenSTA sessions of a top with its partitions
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PARTITION_MODULE = "lta_quad"
LIBRARY_PARTS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib",
                 "SIMPLE": "211120.lib.gz"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
MACRO_LIBS = [os.path.join(PLATFORM, "lib", "NLDM", name + ".lib") for name in ("fakeram_256x64", "fakeram_256x128")]
SESSION_SECONDS = 3600
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}


class SessionError(Exception):
    pass


def flavours(netlists):
    found = set()
    for path in netlists:
        with open(path, errors="replace") as handle:
            found |= set(re.findall(r"_ASAP7_75t_(R|L|SL|SRAM)\b", handle.read()))
    return sorted(found)


def liberty(corner, used, work):
    """The kit's Liberty files for a corner and the flavours in use, the clock gates' view mended."""
    paths = []
    for flavour in used:
        for part, ending in LIBRARY_PARTS.items():
            path = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_%s_%s_%s_nldm_%s" % (part, FLAVOURS[flavour], corner, ending))
            if not os.path.isfile(path):
                raise SessionError("no Liberty file %s" % path)
            if part == "SEQ":
                path = mend_clock_gates(path, work)
            paths.append(path)
    return paths + MACRO_LIBS


def mend_clock_gates(path, work):
    # Drop the condition on the ICG cells' falling arc. With ENA or SE held at 1, OpenSTA takes that conditional arc
    # for the only one and passes no rising edge, which would leave every register behind the gate unclocked.
    with open(path, errors="replace") as handle:
        text = handle.read()
    text, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        raise SessionError("no clock-gate arc to mend in %s" % path)
    os.makedirs(os.path.join(work, "liberty"), exist_ok=True)
    copy = os.path.abspath(os.path.join(work, "liberty", os.path.basename(path)))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def need(path, what):
    if not os.path.isfile(path):
        raise SessionError("no %s at %s" % (what, path))
    return os.path.abspath(path)


def partitions(top_netlist, top):
    """Instances of the partition in the top module, in netlist order."""
    with open(need(top_netlist, "%s netlist" % top), errors="replace") as handle:
        text = handle.read()
    body = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule\b" % re.escape(top), text, re.M | re.S)
    if body is None:
        raise SessionError("%s holds no module %s" % (top_netlist, top))
    found = re.findall(r"^\s*%s\s+([A-Za-z_]\w*)\s*\(" % PARTITION_MODULE, body.group(1), re.M)
    if not found:
        raise SessionError("%s places no %s instance in %s" % (top_netlist, PARTITION_MODULE, top))
    return found


def preamble(corner, sdc, quad_netlist, top_netlist, quad_spef, top_spef, work, top="lta_top"):
    """Tcl that loads both levels, their parasitics and the top's SDC at one corner.

    The SPEF paths may hold {corner} (SS, FF) or {role} (slow, fast).
    """
    instances = partitions(top_netlist, top)
    netlists = [need(quad_netlist, "lta_quad netlist"), need(top_netlist, "%s netlist" % top)]
    names = {"corner": corner, "role": ROLES.get(corner, corner)}
    values = {
        "top": top,
        "partitions": " ".join(instances),
        "libs": " ".join(liberty(corner, flavours(netlists), work)),
        "quad_netlist": netlists[0],
        "top_netlist": netlists[1],
        "quad_spef": need(quad_spef.format(**names), "lta_quad SPEF"),
        "top_spef": need(top_spef.format(**names), "lta_top SPEF"),
        "sdc": need(sdc, "SDC"),
        "root": ROOT,
    }
    lines = ["set %s {%s}" % item for item in values.items()]
    lines.append("source %s" % os.path.join(ROOT, "scripts", "flat_load.tcl"))
    return "\n".join(lines) + "\n"


def run(name, script, work, threads=1):
    """Run one sta session; returns its log. A crash, time-out, error or partial annotation raises."""
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    script_path = os.path.join(work, name + ".tcl")
    log_path = os.path.join(work, name + ".log")
    with open(script_path, "w") as handle:
        handle.write(script)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", script_path], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS, cwd=work)
    except subprocess.TimeoutExpired:
        raise SessionError("%s: sta ran past %d s; see %s" % (name, SESSION_SECONDS, log_path))
    except OSError as error:
        raise SessionError("%s: sta did not start: %s" % (name, error))
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    errors = re.findall(r"^Error\b.*$", text, re.M)
    if result.returncode or errors:
        raise SessionError("%s: sta exit %d, %s; see %s" % (name, result.returncode, errors[0] if errors else "no message", log_path))
    missing = re.findall(r"^Warning( \d+)?: .*\.spef line \d+, .* not found.*$", text, re.M)
    if missing:
        raise SessionError("%s: %d SPEF names not found in the netlists; see %s" % (name, len(missing), log_path))
    annotation = re.search(r"^ANNOTATION (\d+) (\d+) (\d+)(.*)$", text, re.M)
    if annotation is None:
        raise SessionError("%s: no annotation count in %s" % (name, log_path))
    bare, split, crossing, examples = annotation.groups()
    if int(bare) or int(split):
        raise SessionError("%s: %s loaded nets without parasitics and %s loads missing from their net's parasitics, such as%s"
                           % (name, bare, split, examples))
    return text, int(crossing)
