# Gate-level simulation helpers

import glob
import hashlib
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
CLOCK_GATE_MODELS = os.path.join(HERE, "clock_gate_models.sv")
FAULT_PACKAGE = os.path.join(ROOT, "tb", "hbu_fault_pkg.sv")
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "sim", "macros", "*.sv")))
THREADS = 4

# Compile models without C++ optimization
# Optimizing the C++ of a flat netlist takes minutes longer than the short runs
# that follow would save.
FAST_BUILD = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
CLOCK_GATE = re.compile(r"^`HBU_CLOCK_GATE\(([A-Za-z0-9_]+)\)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "always", "initial", "function", "task", "begin", "end", "if", "else", "case", "for"}


def say(name, text):
    print(f"{name}: {text}", flush=True)


def stop(name, text):
    print(f"{name}: FAIL, {text}", flush=True)
    sys.exit(1)


def read(path):
    with open(path, errors="replace") as channel:
        return channel.read()


def cell_counts(netlist):
    """Count the instances of each cell in a flat netlist."""
    text = read(netlist)
    own = set(MODULE.findall(text))
    counts = {}
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS or master in own:
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def defined_modules(paths):
    names = set()
    for path in paths:
        text = read(path)
        names.update(MODULE.findall(text))
        names.update(CLOCK_GATE.findall(text))
    return names


def model_files(cells):
    return [*cells, CLOCK_GATE_MODELS, FAULT_PACKAGE, *MACRO_MODELS]


def check_models(name, netlist, cells):
    """Fail unless every cell type in the netlist has a model."""
    counts = cell_counts(netlist)
    if not counts:
        stop(name, f"{netlist} instantiates no cells")
    models = defined_modules(model_files(cells))
    missing = sorted(master for master in counts if master not in models)
    if missing:
        listed = ", ".join(f"{master} ({counts[master]})" for master in missing[:8])
        stop(name, f"{len(missing)} cell types have no model: {listed}")
    say(name, f"{sum(counts.values())} instances of {len(counts)} cell types, every one has a model")
    return counts


def digest(paths, settings):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as channel:
            for block in iter(lambda: channel.read(1 << 20), b""):
                hasher.update(block)
    hasher.update(" ".join(settings).encode())
    return hasher.hexdigest()


def verilate(name, folder, top, sources, options):
    """Build a Verilator model, unless one from the same inputs exists."""
    binary = os.path.join(folder, "obj", f"V{top}")
    stamp = os.path.join(folder, "build.stamp")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    key = digest(sources, [*options, version])
    if os.path.exists(binary) and os.path.exists(stamp) and read(stamp).strip() == key:
        say(name, f"model {binary} is up to date")
        return binary
    for path in (binary, stamp):
        if os.path.exists(path):
            os.remove(path)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "build.log")
    command = ["verilator", *options, "-j", str(THREADS), "--top-module", top,
               "-Mdir", os.path.join(folder, "obj"), *sources]
    say(name, f"building {top} with {version.split(' rev')[0]}, log in {log}")
    start = time.time()
    with open(log, "w") as channel:
        channel.write(" ".join(command) + "\n")
        channel.flush()
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        tail = read(log).splitlines()[-15:]
        print("\n".join(tail))
        stop(name, f"Verilator stopped with {result.returncode}, see {log}")
    with open(stamp, "w") as channel:
        channel.write(key + "\n")
    say(name, f"built in {time.time() - start:.0f} s")
    return binary


def simulate(name, command, log, timeout):
    """Run a model with its output in a log, and return the log's lines."""
    return run_together(name, [(command, log, None)], timeout)[0]


def run_together(name, jobs, timeout):
    """Run single-threaded jobs side by side, each as (command, log, environment).

    Returns the exit status, the log's lines and the seconds taken of each.
    """
    start = time.time()
    running = []
    for command, log, environment in jobs:
        channel = open(log, "w")
        running.append((subprocess.Popen(command, stdout=channel, stderr=subprocess.STDOUT, env=environment),
                        channel, log))
    results = []
    for process, channel, log in running:
        try:
            status = process.wait(timeout=max(1.0, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            for other, _, _ in running:
                other.kill()
            stop(name, f"no end after {timeout} s, see {log}")
        channel.close()
        results.append((status, read(log).splitlines(), time.time() - start))
    return results
