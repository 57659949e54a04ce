#!/usr/bin/env python3
# ==========================================================================
# scan_shift_sim.py: shift simulation through every scan chain
# ==========================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
RESET_PORTS = ["rst_n", "presetn"]
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Cells passed through when tracing, with input, output and inversion
PASS_CELLS = [("sg13g2_buf_", "A", "X", 0), ("sg13g2_dlygate", "A", "X", 0),
              ("sg13g2_inv_", "A", "Y", 1), ("sg13g2_slgcp_", "CLK", "GCLK", 0)]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, **options):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exit {result.returncode}, see {log}")


def name(text):
    return text.strip().lstrip("\\").strip()


# ==========================================================================
# Netlist
# ==========================================================================

class Netlist:
    def __init__(self, path):
        body = Path(path).read_text()
        self.cells = {}
        self.loads = {}
        self.driver = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.loads.setdefault(name(right), []).append((None, name(left)))
                self.driver[name(left)] = (None, name(right))
                continue
            match = re.match(r"(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match:
                if statement and statement.split()[0] not in ("module", "input", "output", "wire", "endmodule"):
                    fail(f"unparsed statement in {path}: {statement[:80]}")
                continue
            master, instance, connections = match.groups()
            pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
            pins = {pin: net for pin, net in pins.items() if net}
            instance = name(instance)
            self.cells[instance] = (master, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((instance, pin))
                if pin in ("Q", "X", "Y", "GCLK"):
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.cells[instance][0]

    def net(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def passing(self, instance, pin):
        for prefix, input_pin, output_pin, inversion in PASS_CELLS:
            if self.master(instance).startswith(prefix) and pin == input_pin:
                return self.net(instance, output_pin), inversion
        return None, 0

    # Pins and ports reached from a net through buffers, with the inversion
    def reach(self, start):
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inversion = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append((None, net, inversion))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    stack.append((pin, inversion))
                    continue
                output, flip = self.passing(instance, pin)
                if output:
                    stack.append((output, inversion ^ flip))
                else:
                    found.append((instance, pin, inversion))
        return found

    # Port behind a net, back through buffers and clock gates
    def source(self, net, memo):
        path = []
        for _ in range(64):
            if net is None or net in memo:
                break
            path.append(net)
            instance, pin = self.driver.get(net, (None, None))
            if instance is None and pin is None:
                memo[net] = net
                break
            if instance is None:
                net = pin
                continue
            back = [p for prefix, p, output, _ in PASS_CELLS
                    if self.master(instance).startswith(prefix) and output == pin]
            if not back:
                memo[net] = f"{instance}/{pin}"
                break
            net = self.net(instance, back[0])
        result = memo.get(net, "open")
        for step in path:
            memo[step] = result
        return result


# ==========================================================================
# Chain trace
# ==========================================================================

def trace(netlist, index):
    flops = []
    inversion = 0
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        targets = [t for t in netlist.reach(net) if t[1] == "SCD" or t[0] is None]
        if len(targets) != 1:
            ends = ", ".join(f"{t[0] or ''}/{t[1]}" for t in targets) or "nothing"
            return flops, inversion, f"net {net} reaches {ends}"
        instance, pin, flip = targets[0]
        inversion ^= flip
        if instance is None:
            if pin != f"scan_out[{index}]":
                return flops, inversion, f"ends at {pin}"
            return flops, inversion, None
        if instance in visited:
            return flops, inversion, f"loops at {instance}"
        visited.add(instance)
        flops.append(instance)
        net = netlist.net(instance, "Q")
        if net is None:
            return flops, inversion, f"{instance} has no Q net"


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.replace("\\", "").split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line}")
        chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
    return chains


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift simulation through every scan chain")
    parser.add_argument("--db", help="OpenROAD database with stitched chains")
    parser.add_argument("--netlist", help="netlist to simulate instead of the database's")
    parser.add_argument("--netlist-only", action="store_true", help="write the database's netlist and stop")
    parser.add_argument("--report", help="scan_chains.rpt of the flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", type=int, default=16, help="shift cycles past the longest chain")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if not (args.db or args.netlist):
        fail("give --db or --netlist")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    liberty = flow_home / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    sram_models = [pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sram_models += [pdk / f"sg13g2_sram/verilog/{macro}.v" for macro in MACROS]

    for tool in ["yosys", "verilator"] + ([] if args.netlist else ["openroad"]):
        if not shutil.which(tool):
            fail(f"missing tool {tool}")
    inputs = [liberty] + sram_models + [Path(args.netlist or args.db)]
    inputs += [Path(args.report)] if args.report else []
    for path in inputs:
        if not path.is_file():
            fail(f"missing {path}")

    # ----------------------------------------------------------------------
    # Netlist from the database
    # ----------------------------------------------------------------------
    netlist_path = Path(args.netlist).resolve() if args.netlist else out / "netlist.v"
    if not args.netlist:
        script = out / "write_netlist.tcl"
        script.write_text(f"source {ROOT}/flow/libraries.tcl\n"
                          f"read_db {Path(args.db).resolve()}\n"
                          f"write_verilog {netlist_path}\n")
        run(["openroad", "-exit", "-no_init", "-threads", str(args.jobs), str(script)],
            out / "write_netlist.log", 600, env=dict(os.environ, FLOW_HOME=str(flow_home)))
    if args.netlist_only:
        print(f"netlist {netlist_path}")
        return

    netlist = Netlist(netlist_path)
    report = read_report(args.report) if args.report else None
    if report is None:
        print("no scan_chains.rpt, lengths from the netlist alone")
    errors = []
    if report is not None and len(report) != CHAINS:
        errors.append(f"report lists {len(report)} chains, not {CHAINS}")

    # ----------------------------------------------------------------------
    # Chains, scan enable and reset synchronizers
    # ----------------------------------------------------------------------
    scan_flops = {i for i, (master, _) in netlist.cells.items() if master.startswith("sg13g2_sdf")}
    enable_nets = {netlist.net(i, p) for i, p, flip in netlist.reach("scan_en") if p == "SCE" and not flip}
    clocks = {}
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        flops, inversion, problem = trace(netlist, index)
        notes = [problem] if problem else []
        domains = {netlist.source(netlist.net(f, "CLK"), clocks) for f in flops}
        if domains != {CHAIN_CLOCKS[index]}:
            notes.append(f"clocks {' '.join(sorted(domains))}")
        wrong_enable = [f for f in flops if netlist.net(f, "SCE") not in enable_nets]
        if wrong_enable:
            notes.append(f"{len(wrong_enable)} flops without scan_en on SCE")
        length = len(flops)
        if report is not None and index in report:
            clock, listed, first, last = report[index]
            if (clock, listed) != (CHAIN_CLOCKS[index], length) or not flops \
                    or (first, last) != (flops[0], flops[-1]):
                notes.append(f"report has {clock} {listed} {first} to {last}")
            if problem:
                length = listed
        on_chain.update(flops)
        chains.append((length, inversion, notes))

    for flops, text in [(scan_flops - on_chain, "scan flops on no chain"),
                        (on_chain - scan_flops, "chain flops that are no scan flops")]:
        if flops:
            errors.append(f"{len(flops)} {text}, first {sorted(flops)[0]}")

    # First stages take a reset port at D, second stages take a first stage
    first_stage = {i for i, p, _ in (t for port in RESET_PORTS for t in netlist.reach(port)) if p == "D"}
    second_stage = {i for f in first_stage for i, p, _ in netlist.reach(netlist.net(f, "Q")) if p == "D"}
    synchronizers = first_stage | second_stage
    print(f"reset synchronizer flops {len(synchronizers)}, on a chain {len(synchronizers & on_chain)}")
    if not synchronizers or synchronizers & on_chain:
        errors.append("reset synchronizers missing or on a chain")

    # ----------------------------------------------------------------------
    # Cell models and simulation
    # ----------------------------------------------------------------------
    cell_models = out / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cell_models}"],
        out / "cells.log", 300, env=dict(os.environ, TMPDIR="/tmp"))

    # The kit's SRAM models take no part in scan and compile in their FUNCTIONAL form
    sources = [ROOT / "tests/scan/scan_shift_tb.sv", ROOT / "tests/scan/sg13g2_slgcp_1.v",
               cell_models, netlist_path] + sram_models
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "-Mdir", str(out / "obj"),
         "-o", "scan_shift"] + [str(s) for s in sources], out / "build.log", 1800)

    phase = max(length for length, _, _ in chains) + args.extra
    plusargs = [f"+phase={phase}"]
    for index, (length, inversion, _) in enumerate(chains):
        plusargs += [f"+length{index}={max(length, 1)}", f"+inverted{index}={inversion}"]
    run([str(out / "obj/scan_shift")] + plusargs, out / "simulation.log", 600)

    results = {}
    for line in (out / "simulation.log").read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) cycles (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(v) for v in match.groups()[1:]]

    # ----------------------------------------------------------------------
    # Results
    # ----------------------------------------------------------------------
    for index, (length, inversion, notes) in enumerate(chains):
        if index not in results:
            notes.append("no simulation result")
        else:
            _, cycles, checked, mismatches, first = results[index]
            if length < 1 or checked != cycles - length + 1:
                notes.append(f"checked {checked} of {cycles} cycles")
            if mismatches:
                notes.append(f"{mismatches} mismatches from cycle {first}")
        verdict = "FAIL " + "; ".join(notes) if notes else "PASS"
        print(f"chain {index} {CHAIN_CLOCKS[index]:4} length {length:5} inverted {inversion} {verdict}")
        if notes:
            errors.append(f"chain {index}")

    # SRAM enables, one probe line per macro
    macros = sorted(i for i, (master, _) in netlist.cells.items() if master in MACROS)
    if not macros:
        errors.append("no SRAM macros in the netlist")
    probes = {}
    for line in (out / "simulation.log").read_text().splitlines():
        match = re.match(r"sram (\S+) cycles (\d+) men (\d+) wen (\d+) ren (\d+) first (-?\d+)$", line)
        if match:
            path = match.group(1).replace("\\", "")
            path = re.sub(r"^scan_shift_tb\.dut\.", "", path)
            path = re.sub(r"\.u_scan_probe$", "", path)
            probes[path] = [int(v) for v in match.groups()[1:]]
    for macro in macros:
        notes = []
        if macro not in probes:
            notes.append("no probe result")
        else:
            cycles, men, wen, ren, first = probes.pop(macro)
            if cycles < 3 * phase - 1:
                notes.append(f"checked {cycles} of {3 * phase} cycles")
            active = [f"{pin} in {count} cycles" for pin, count in (("A_MEN", men), ("A_WEN", wen), ("A_REN", ren))
                      if count]
            if active:
                notes.append(f"{', '.join(active)} with scan_en 1, from cycle {first}")
        verdict = "FAIL " + "; ".join(notes) if notes else "PASS"
        print(f"sram {macro} {netlist.master(macro)} {verdict}")
        if notes:
            errors.append(f"sram {macro}")
    for path in sorted(probes):
        errors.append(f"probe {path} matches no macro of the netlist")

    for error in errors:
        print(f"error: {error}")
    if errors:
        fail(f"scan shift, {len(errors)} errors")
    print(f"PASS scan shift through {CHAINS} chains, {len(on_chain)} flops, {3 * phase} cycles, "
          f"{len(macros)} SRAMs inactive")


if __name__ == "__main__":
    main()
