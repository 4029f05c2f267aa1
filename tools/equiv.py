#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

TOP = "bev_splat"
SCAN_OUTPUTS = ["scan_out"]
CLOCKS = ["clk", "axi_clk"]
THREADS = 4
WALL_SECONDS = 3600

JOB = """\
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {threads}
budget_wall_s: {wall}
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
"""


def libraries():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    found.append(f"{lib_dir}/{os.environ.get('SYNTH_MACRO') or 'fakeregfile_128x64'}.lib")
    return found


def without_ports(text, names):
    """Turn the named output ports into plain wires of the top module."""
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equiv: no module {TOP} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) != len(ports) - len(names):
        sys.exit(f"equiv: the netlist lacks a port among {names}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                              rf"wire\1{name};", text, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {name}")
    return text


def renamed(text, path):
    """Give instances the names of the registers that they implement, so that they pair by name."""
    with open(path) as handle:
        pairs = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"equiv: {path}: expected an instance and its new name, found {' '.join(pair)}")
        old, new = pair
        text, count = re.subn(rf"(\s){re.escape(old)}(\s+\()", rf"\g<1>{new.replace(chr(92), chr(92) * 2)} \g<2>", text)
        if count != 1:
            sys.exit(f"equiv: {count} instances named {old} in the netlist")
    return text


def run(command, cwd=None, log=None):
    print("+", " ".join(command), flush=True)
    if log is None:
        return subprocess.run(command, cwd=cwd).returncode
    with open(log, "w") as sink:
        return subprocess.run(command, cwd=cwd, stdout=sink, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--renamed", help="instances to rename in the netlist's copy, OLD NEW a line, NEW "
                        "as a Verilog identifier: spare flops that an ECO made into registers")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    library_files = libraries()

    # REFERENCE
    command = ["gatesyn", "ref", "--top", TOP, "--threads", str(THREADS),
               "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in library_files:
        command += ["--lib", library]
    for name in SCAN_OUTPUTS:
        command += ["--remove-port", name]
    if run(command + [os.path.abspath(path) for path in args.rtl],
           log=os.path.join(work, "reference.log")) != 0:
        sys.exit("equiv: the reference was not written, see reference.log")

    # NETLIST AND HINTS
    with open(args.netlist) as source:
        netlist = without_ports(source.read(), SCAN_OUTPUTS)
    if args.renamed:
        netlist = renamed(netlist, args.renamed)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(netlist)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # JOB
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write(JOB.format(top=TOP, threads=THREADS, wall=WALL_SECONDS,
                             libraries=", ".join(f"'{path}'" for path in library_files),
                             clocks=", ".join(f"'{clock}'" for clock in CLOCKS)))

    # Only exit 0 is a proof; 2 means no answer and fails too.
    status = run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equiv: eqcheck ended with {status}, {'equivalent' if status == 0 else 'not proved'}")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
