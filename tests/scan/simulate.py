# ============================================================================
# simulate.py : simulator runs for the project's checks
# ============================================================================

import os
import shlex
import subprocess

from netlist import NetlistError


def run(directory, sources, top, template, threads=4, timeout=1200):
    """Compile and run `top`, and return what it printed."""
    files = os.path.join(directory, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    log = os.path.join(directory, "sim.log")
    if "{files}" not in template or "{top}" not in template:
        raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
    command = shlex.split(template.format(files=files, top=top, threads=threads))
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
