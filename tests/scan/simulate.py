# ============================================================================
# simulate.py : simulator runs for the project's checks
# ============================================================================

import json
import os
import shlex
import subprocess

from netlist import NetlistError

DESIGN = "designs/bfd_top.json"

# hclk runs at 2.003 core periods, as the testbench derives it, so the phase
# between the clocks drifts.
HCLK_RATIO = 2.003


def core_period_ns(design=DESIGN):
    """The core clock's period in the design description."""
    with open(design) as handle:
        clocks = json.load(handle)["clocks"]
    periods = [clock.get("period_ns") for clock in clocks if clock.get("port") == "core_clk"]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise NetlistError("%s gives no single core_clk period" % design)
    return float(periods[0])


def clock_plusargs(design=DESIGN):
    """Both clock periods for a harness, which takes them as plusargs. The
    macro models read +period_ns as well."""
    period = core_period_ns(design)
    return ["+period_ns=%.6g" % period, "+hclk_period_ns=%.6g" % (HCLK_RATIO * period)]


def run(directory, sources, top, template, threads=4, timeout=1200, plusargs=()):
    """Compile and run `top`, and return what it printed."""
    files = os.path.join(directory, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    log = os.path.join(directory, "sim.log")
    if "{files}" not in template or "{top}" not in template:
        raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
    command = shlex.split(template.format(files=files, top=top, threads=threads)) + list(plusargs)
    step(command, log, timeout)
    with open(log) as handle:
        return handle.read()


def step(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
        except FileNotFoundError:
            raise NetlistError("%s not found" % command[0])
    if result.returncode != 0:
        raise NetlistError("%s exited %d (log %s)" % (command[0], result.returncode, log))
