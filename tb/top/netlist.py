#!/usr/bin/env python3
"""Builds the top-level bench around a synthesized netlist of rphy_top.

    python3 tb/top/netlist.py --netlist NETLIST --build DIR --root ROOT

NETLIST is the JSON that synth_ecp5 writes, or Verilog written from it. The LUT, flip-flop,
carry and LUT RAM models come from the installed Yosys, the clock, gearing and block RAM
primitives from tb/prims, and the I/O cell model from tb/top/netlist_io.sv. Every cell of the
netlist must have a model, or the build fails.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

# The bench's own model of a cell that Verilator rejects in the installed library
RENAMED = {"TRELLIS_IO": "netlist_io"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "always", "initial", "parameter",
            "localparam", "module", "endmodule", "generate", "endgenerate", "function", "task", "integer"}


def modules(path):
    """Modules a file and the files it includes define with a body, leaving out black boxes."""
    with open(path) as handle:
        text = handle.read()
    found = set()
    for match in re.finditer(r"(\(\*[^*]*\bblackbox\b[^*]*\*\)\s*)?^\s*module\s+(\\?[\w$]+)", text, re.M):
        if not match.group(1):
            found.add(match.group(2).lstrip("\\"))
    for name in re.findall(r'^\s*`include\s+"([^"]+)"', text, re.M):
        found |= modules(os.path.join(os.path.dirname(path), name))
    return found


def to_verilog(json_path, verilog_path):
    if os.path.isfile(verilog_path) and os.path.getmtime(verilog_path) > os.path.getmtime(json_path):
        return None
    command = ["yosys", "-q", "-p", f"read_json {json_path}; write_verilog -noattr {verilog_path}.new"]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        return f"yosys could not write {verilog_path}: {(result.stdout + result.stderr).strip()[-500:]}"
    os.replace(verilog_path + ".new", verilog_path)
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args(argv)
    os.makedirs(args.build, exist_ok=True)

    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL yosys-config: {error}")
        return 1
    library = [os.path.join(datdir, "ecp5", "common_sim.vh"), os.path.join(datdir, "ecp5", "ccu2c_sim.vh"),
               os.path.join(datdir, "simcells.v")]
    own = [os.path.join(args.root, "tb", "top", "netlist_io.sv")]
    for path in library + own + [args.netlist]:
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 1

    # netlist as Verilog
    source = args.netlist
    if source.endswith(".json"):
        source = os.path.join(args.build, "netlist.v")
        error = to_verilog(args.netlist, source)
        if error:
            print(f"FAIL {error}")
            return 1
    with open(source) as handle:
        text = handle.read()
    if not re.search(r"^module\s+rphy_top\b", text, re.M):
        print(f"FAIL {source} has no module rphy_top")
        return 1

    # A primitive that the library or the bench's own models cover is not taken from tb/prims.
    modelled = set()
    for path in library:
        modelled |= modules(path)
    prims = [p for p in sorted(glob.glob(os.path.join(args.root, "tb", "prims", "*.sv")))
             if os.path.splitext(os.path.basename(p))[0] not in modelled | set(RENAMED)]
    for path in prims + own:
        modelled |= modules(path)

    # cells of the netlist, each with a model
    cells = {}
    for kind in re.findall(r"^  (\\?[\w$]+) ", text, re.M):
        kind = kind.lstrip("\\")
        if kind not in KEYWORDS:
            cells[kind] = cells.get(kind, 0) + 1
    missing = sorted(k for k in cells if RENAMED.get(k, k) not in modelled)
    if missing:
        print(f"FAIL no simulation model for {', '.join(missing)}")
        return 1

    # An output buffer left without T would float in the model.
    for body in re.findall(r"^  TRELLIS_IO #\((.*?)^  \);", text, re.M | re.S):
        if '.DIR("INPUT")' not in body and not re.search(r"\.T\([^)]", body):
            print("FAIL an output TRELLIS_IO has no T connection")
            return 1

    for old, new in RENAMED.items():
        text = re.sub(rf"^  {old} ", f"  {new} ", text, flags=re.M)
    # Written only when it changes, so that Verilator and the C++ compiler can skip their half hour.
    bench_netlist = os.path.join(args.build, "netlist_bench.v")
    previous = None
    if os.path.isfile(bench_netlist):
        with open(bench_netlist) as handle:
            previous = handle.read()
    if text != previous:
        with open(bench_netlist, "w") as handle:
            handle.write(text)
    print("cells: " + ", ".join(f"{cells[k]} {k}" for k in sorted(cells, key=lambda k: -cells[k])))

    root = args.root
    bench = [os.path.join(root, "tb", "sram", "zbt_model.sv"),
             os.path.join(root, "tb", "framer", "asic_model_pkg.sv"),
             os.path.join(root, "tb", "framer", "asic_model.sv"),
             os.path.join(root, "tb", "top", "rgmii_phy.sv"),
             os.path.join(root, "tb", "top", "spi_host.sv"),
             os.path.join(root, "tb", "top", "tb_top.sv")]
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "--top-module", "tb_top", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1", f"-I{os.path.join(datdir, 'ecp5')}",
               "-Mdir", os.path.join(args.build, "obj"), bench_netlist] + library + prims + own + bench
    log = os.path.join(args.build, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-30:]))
        print("FAIL Verilator could not build the netlist bench")
        return 1
    print(f"built {os.path.join(args.build, 'obj', 'Vtb_top')} from {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
