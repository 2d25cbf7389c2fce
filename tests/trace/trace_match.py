#!/usr/bin/env python3
"""Trace match of the current RTL against the architectural RTL."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("TRACE_BUILD", ROOT / "build" / "trace"))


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


def first_difference(left, right):
    with open(left) as a, open(right) as b:
        for number, (line_a, line_b) in enumerate(zip(a, b), 1):
            if line_a != line_b:
                return number, line_a.strip()[:160], line_b.strip()[:160]
        rest_a, rest_b = a.read(), b.read()
        if rest_a or rest_b:
            return number + 1, rest_a[:160], rest_b[:160]
    return None


def main():
    arch_commit = os.environ.get("ARCH_COMMIT") or sys.exit("trace: ARCH_COMMIT is not set")
    current_dir = Path(os.environ.get("CURRENT_RTL", ROOT / "rtl"))
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]

    # extract the architectural RTL from its commit
    arch_dir = BUILD / "arch_src"
    arch_dir.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", arch_commit, "rtl"],
                             check=True, stdout=subprocess.PIPE).stdout
    subprocess.run(["tar", "-x", "-C", str(arch_dir)], input=archive, check=True)

    # copy the bench once, so that both builds use the same bench even while it is edited
    bench_dir = BUILD / "bench_src"
    for name in design["bench"]["files"]:
        (bench_dir / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, bench_dir / name)

    # build both with the same harness
    harness = BUILD / "allium_rxd_trace.sv"
    write_harness(top_ports(current_dir / "allium_rxd.sv"), harness)
    current_sim = build("current", current_dir, design, harness, bench_dir)
    arch_sim = build("arch", arch_dir / "rtl", design, harness, bench_dir)

    # run every bench run on both and compare every port in every cycle
    failures = 0
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        traces = {}
        for label, sim in (("current", current_sim), ("arch", arch_sim)):
            traces[label] = BUILD / f"{name}.{label}.trace"
            run([str(sim), *plusargs.split(), f"+trace_file={traces[label]}", f"+period_ns={period}"],
                cwd=ROOT, stdout=subprocess.DEVNULL)
        cycles = sum(1 for _ in open(traces["current"]))
        difference = first_difference(traces["current"], traces["arch"])
        if cycles == 0:
            print(f"trace: {name}: empty trace")
            failures += 1
        elif difference:
            line, current, arch = difference
            print(f"trace: {name}: MISMATCH at sample {line}\n  current {current}\n  arch    {arch}")
            failures += 1
        else:
            print(f"trace: {name}: {cycles} cycles match")
    print(f"trace: {len(design['bench']['plusargs']) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
