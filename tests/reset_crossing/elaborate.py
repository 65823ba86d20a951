# ============================================================================
# elaborate.py : the top's RTL elaborated by the open synthesis tool
# ============================================================================

import json
import os
import shlex
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "designs/bfd_top.json"
CELLS = os.path.join(HERE, "cells.sv")
MACROS = {"fakeram7_128x64": "models/fakeram7_128x64.sv", "fakeregfile_128x64": "models/fakeregfile_128x64.sv"}
BLACK_BOXES = list(MACROS) + ["ICGx1_ASAP7_75t_R"]
YOSYS = os.environ.get("YOSYS", "yosys")


class ElaborationError(Exception):
    pass


def rtl_files(rtl_dir=None):
    """The top's RTL in the design description's order, from rtl_dir where given."""
    with open(DESIGN) as handle:
        files = json.load(handle)["files"]
    if rtl_dir:
        files = [os.path.join(rtl_dir, os.path.basename(path)) for path in files]
    for path in files:
        if not os.path.exists(path):
            raise ElaborationError("missing RTL file %s" % path)
    return files


def read_command(files, top, defines=()):
    """The read_slang line for the given sources, with the macros and the clock
    gate as black boxes and the assertions left out."""
    sources = [CELLS] + list(MACROS.values()) + list(files)
    words = ["read_slang", "--ignore-assertions", "--top", top]
    words += ["-D%s" % define for define in defines]
    for name in BLACK_BOXES:
        words += ["--blackboxed-module", name]
    return " ".join(words + [shlex.quote(os.path.abspath(path)) for path in sources])


def run(script, log, timeout=900):
    """Run a script in the open synthesis tool; its log goes to log."""
    env = dict(os.environ, TMPDIR="/tmp")
    try:
        done = subprocess.run([YOSYS, "-q", "-l", log, "-p", script], capture_output=True, text=True,
                              timeout=timeout, env=env)
    except FileNotFoundError:
        raise ElaborationError("%s not found" % YOSYS)
    except subprocess.TimeoutExpired:
        raise ElaborationError("%s timed out after %d s (log %s)" % (YOSYS, timeout, log))
    if done.returncode != 0:
        message = [line for line in (done.stderr + done.stdout).splitlines() if "ERROR" in line or "error" in line]
        raise ElaborationError("%s exited %d: %s (log %s)" % (YOSYS, done.returncode,
                                                              "; ".join(message[:3]) or "no message", log))


def existing_wires(files, top, names, directory):
    """The subset of hierarchical wire names that the elaborated top holds."""
    listing = os.path.join(directory, "wires.txt")
    if os.path.exists(listing):
        os.remove(listing)
    patterns = " ".join("w:%s" % name for name in names)
    script = "%s; tee -q -o %s select -list %s" % (read_command(files, top), listing, patterns)
    run(script, os.path.join(directory, "wires.log"))
    found = set()
    with open(listing) as handle:
        for line in handle:
            line = line.strip()
            if "/" in line:
                found.add(line.split("/", 1)[1])
    return [name for name in names if name in found]
