#!/usr/bin/env python3
"""Trace match of the delivered RTL against the architectural RTL."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("TRACE_BUILD", ROOT / "build" / "trace"))
ARCH_FILES = Path(os.environ.get("ARCH_RTL", ROOT / "tests" / "trace" / "arch"))


def run(command, **options):
    print("trace:", " ".join(str(word) for word in command), flush=True)
    subprocess.run(command, check=True, **options)


def top_ports(top_file):
    text = Path(top_file).read_text()
    header = text[text.index("module allium_rxd"):text.index(");")]
    ports = re.findall(r"\b(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header)
    if not ports:
        sys.exit("trace: no ports found in " + str(top_file))
    return ports


def write_harness(ports, path):
    # sample every port at the falling edge, away from the bench's drive edges
    values = ", ".join(f"tb.dut.{port}" for port in ports)
    formats = " ".join("%h" for _ in ports)
    path.write_text(f"""// Trace harness
module allium_rxd_trace;
  allium_rxd_tb tb ();
  integer trace_fd;
  string trace_file;
  initial begin
    if (!$value$plusargs("trace_file=%s", trace_file)) $fatal(1, "trace: no +trace_file");
    trace_fd = $fopen(trace_file, "w");
  end
  always @(negedge tb.dut.clk) begin
    $fwrite(trace_fd, "%0t {formats}\\n", $time, {values});
  end
  final $fclose(trace_fd);
endmodule
""")


def architectural_rtl(design, folder):
    # take rtl/ as delivered and put each architectural file in place of its namesake
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    names = [Path(f).name for f in design["files"]]
    for name in names:
        shutil.copyfile(ROOT / "rtl" / name, folder / name)
    replaced = sorted(path.name for path in ARCH_FILES.glob("*.sv"))
    if not replaced:
        sys.exit(f"trace: no architectural files in {ARCH_FILES}")
    for name in replaced:
        if name not in names:
            sys.exit(f"trace: {ARCH_FILES / name} has no namesake among the design files")
        shutil.copyfile(ARCH_FILES / name, folder / name)
    print(f"trace: architectural RTL is rtl/ with {', '.join(replaced)} from {ARCH_FILES}", flush=True)
    return folder


def build(name, rtl_dir, design, harness, bench_dir):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    rtl = [str(Path(rtl_dir) / Path(f).name) for f in design["files"]]
    bench = [str(bench_dir / f) for f in design["bench"]["files"]]
    models = [str(path) for path in sorted((ROOT / "models").glob("*.sv"))]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", design["bench"].get("timescale", "1ns/1ps"), "-j", "4",
         "--top-module", "allium_rxd_trace", "--Mdir", str(folder / "obj"), "-o", "sim",
         *models, *rtl, *bench, str(harness)], stdout=subprocess.DEVNULL)
    return folder / "obj" / "sim"


def shorten(value):
    return value if len(value) <= 24 else value[:10] + ".." + value[-10:]


def first_difference(left, right, ports):
    # name the ports that differ in the first sample that differs
    number = 0
    with open(left) as a, open(right) as b:
        for number, (line_a, line_b) in enumerate(zip(a, b), 1):
            if line_a != line_b:
                words_a, words_b = line_a.split(), line_b.split()
                if words_a[0] != words_b[0]:
                    return number, words_a[0], ["sample time differs"]
                names = ["time", *ports]
                signals = [f"{names[i]} current {shorten(x)} arch {shorten(y)}"
                           for i, (x, y) in enumerate(zip(words_a, words_b)) if x != y]
                return number, words_a[0], signals
        rest_a, rest_b = a.readline(), b.readline()
        if rest_a or rest_b:
            return number + 1, (rest_a or rest_b).split()[0], ["one trace ends early"]
    return None


def main():
    current_dir = Path(os.environ.get("CURRENT_RTL", ROOT / "rtl"))
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    BUILD.mkdir(parents=True, exist_ok=True)

    # copy the current RTL and assemble the architectural RTL, so that edits during the builds do not reach them
    current_copy = BUILD / "current_src"
    if current_copy.exists():
        shutil.rmtree(current_copy)
    current_copy.mkdir()
    for name in design["files"]:
        shutil.copyfile(current_dir / Path(name).name, current_copy / Path(name).name)
    arch_dir = architectural_rtl(design, BUILD / "arch_src")

    # copy the bench once, so that both builds use the same bench even while it is edited
    bench_dir = BUILD / "bench_src"
    for name in design["bench"]["files"]:
        (bench_dir / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, bench_dir / name)

    # build both with the same harness
    ports = top_ports(current_copy / "allium_rxd.sv")
    if ports != top_ports(arch_dir / "allium_rxd.sv"):
        sys.exit("trace: the two tops have different ports")
    harness = BUILD / "allium_rxd_trace.sv"
    write_harness(ports, harness)
    print(f"trace: current RTL is {current_dir}", flush=True)
    current_sim = build("current", current_copy, design, harness, bench_dir)
    arch_sim = build("arch", arch_dir, design, harness, bench_dir)

    # run every bench run on both and compare every port in every cycle
    failures = 0
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        traces = {}
        verdicts = {}
        for label, sim in (("current", current_sim), ("arch", arch_sim)):
            traces[label] = BUILD / f"{name}.{label}.trace"
            log = BUILD / f"{name}.{label}.log"
            command = [str(sim), *plusargs.split(), f"+trace_file={traces[label]}", f"+period_ns={period}"]
            print("trace:", " ".join(command), flush=True)
            with open(log, "w") as output:
                status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
            verdicts[label] = next((line.split(":")[0].strip() for line in open(log)
                                    if line.startswith(("BENCH PASS", "BENCH FAIL"))), f"no verdict, exit {status}")
        print(f"trace: {name}: bench current {verdicts['current']}, arch {verdicts['arch']}", flush=True)
        cycles = sum(1 for _ in open(traces["current"]))
        difference = first_difference(traces["current"], traces["arch"], ports)
        if cycles == 0:
            print(f"trace: {name}: empty trace")
            failures += 1
        elif difference:
            line, time, signals = difference
            print(f"trace: {name}: MISMATCH at sample {line} (time {time})")
            for signal in signals:
                print(f"  {signal}")
            failures += 1
        else:
            print(f"trace: {name}: {cycles} cycles match")
        sys.stdout.flush()
    print(f"trace: {len(design['bench']['plusargs']) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
