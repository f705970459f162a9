#!/usr/bin/env python3
"""Scan shift simulation of a layout database's netlist"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
PAD_LIBERTY = KIT / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
SRAM_LIBERTY_DIR = KIT / "sg13g2_sram/lib"
CHAIN_COUNT = 8
BROKEN_CHAIN = 3
LATCH_DELAY_NS = 0.1


class ScanError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def run_tool(command, log, environment=None):
    merged = dict(os.environ)
    merged.update(environment or {})
    merged["TMPDIR"] = "/tmp"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=merged)
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        print("\n".join(lines[-20:]))
        raise ScanError(f"{command[0]} failed, see {log}")


def read_chains(path):
    """Return {chain: {group, length, lockups, cells}} from the chain list."""
    if not path.is_file():
        raise ScanError(f"no chain list {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) != 7:
                raise ScanError(f"{path}:{number}: chain line has {len(fields)} fields")
            current = int(fields[1])
            if current in chains:
                raise ScanError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {
                "group": int(fields[2]),
                "length": int(fields[3]),
                "lockups": int(fields[4]),
                "cells": [],
            }
        elif fields[0] in ("flop", "lockup") and current is not None and len(fields) == 3:
            chains[current]["cells"].append((fields[0], fields[1]))
        elif fields[0] == "flop" and current is not None and len(fields) == 4 and fields[3] == "falling":
            chains[current]["cells"].append(("falling", fields[1]))
        else:
            raise ScanError(f"{path}:{number}: cannot read '{line.strip()}'")

    # check the header counts against the cell lines
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ScanError(f"chain list holds chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for chain, entry in sorted(chains.items()):
        flops = sum(1 for kind, _ in entry["cells"] if kind in ("flop", "falling"))
        lockups = len(entry["cells"]) - flops
        if flops != entry["length"] or lockups != entry["lockups"]:
            raise ScanError(
                f"chain {chain} header gives {entry['length']} flops and {entry['lockups']} lockups, "
                f"its cell lines {flops} and {lockups}")
        if flops < 2:
            raise ScanError(f"chain {chain} holds {flops} flops")

        # A falling-edge flop that follows a rising-edge one, or the scan
        # input, captures in the same cycle, so it adds no shift cycle.
        entry["cycles"] = flops
        previous = "flop"
        for kind, _ in entry["cells"]:
            if kind == "lockup":
                continue
            if kind == "falling" and previous == "flop":
                entry["cycles"] -= 1
            previous = kind
    return chains


def read_netlist(text):
    """Return {instance: (master, {pin: net})} of a flat netlist written by OpenROAD."""
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w'\[\]]+)\s*\)")
    instances = {}
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def output_pins(models):
    """Return {module: set of output ports} of the generated models."""
    outputs = {}
    for path in models:
        module = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
            found = re.match(r"\s*output\s+(?:wire\s+|logic\s+)?(\w+)", line)
            if found and module:
                outputs[module].add(found.group(1))
    return outputs


def trace_links(chains, instances, outputs):
    """Follow every chain pin to pin, through buffers and delay cells.

    Returns {chain: list of faults}, so that a failing simulation can be
    traced to the link that breaks it.
    """
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, master, pin)

    # the net that a cell output reaches through buffers and delay cells
    def source(net):
        inversions = 0
        while net in drivers:
            name, master, pin = drivers[net]
            if re.match(r"sg13g2_(buf|dlygate4sd[123])_", master):
                net = instances[name][1]["A"]
            elif re.match(r"sg13g2_inv_", master):
                net = instances[name][1]["A"]
                inversions += 1
            else:
                return name, pin, inversions
        return None, net, inversions

    faults = {}
    for chain, entry in sorted(chains.items()):
        faults[chain] = []
        previous = (f"u_core.g_scan[{chain}].u_scan_in_gate", "X")
        for kind, name in entry["cells"]:
            pin = "D" if kind == "lockup" else "SCD"
            net = instances[name][1].get(pin)
            found = source(net) if net else (None, "unconnected", 0)
            if found[:2] != previous or found[2] % 2:
                faults[chain].append(f"{name} {pin} comes from {found[0] or 'no cell'} {found[1]}, "
                                     f"not {previous[0]} {previous[1]}")
            previous = (name, "Q")
        mux = f"u_core.g_scan[{chain}].u_scan_out_mux"
        net = instances.get(mux, ("", {}))[1].get("A1")
        found = source(net) if net else (None, "unconnected", 0)
        if found[:2] != previous or found[2] % 2:
            faults[chain].append(f"{mux} A1 comes from {found[0] or 'no cell'} {found[1]}, "
                                 f"not the chain tail {previous[0]}")
    return faults


def report_links(faults, chains):
    """Print the trace of every chain and return the chains with faults."""
    for chain, found in sorted(faults.items()):
        links = len(chains[chain]["cells"]) + 1
        if not found:
            say(f"chain {chain}: {links} links traced in list order")
            continue
        say(f"chain {chain}: {len(found)} of {links} links differ from the chain list")
        for fault in found[:5]:
            say(f"  {fault}")
    return [chain for chain, found in sorted(faults.items()) if found]


def check_chain_cells(chains, instances):
    """Every listed cell is in the netlist, and every scan flop is on one chain."""
    listed = {}
    for chain, entry in sorted(chains.items()):
        for kind, name in entry["cells"]:
            master = instances.get(name, (None, None))[0]
            if master is None:
                raise ScanError(f"chain {chain}: {name} is not in the netlist")
            wanted = r"^sg13g2_dl[lh]r" if kind == "lockup" else r"^sg13g2_sdf"
            if not re.match(wanted, master):
                raise ScanError(f"chain {chain}: {name} is a {master}, not a {kind}")
            if name in listed:
                raise ScanError(f"{name} is listed on chain {listed[name]} and on chain {chain}")
            listed[name] = chain
    unlisted = sorted(name for name, (master, _) in instances.items()
                      if master.startswith("sg13g2_sdf") and name not in listed)
    if unlisted:
        raise ScanError(f"{len(unlisted)} scan flops are on no chain, the first {unlisted[0]}")


def break_chain(text, chains, chain):
    """Tie the scan data pin of the middle flop of one chain low."""
    flops = [name for kind, name in chains[chain]["cells"] if kind != "lockup"]
    victim = flops[len(flops) // 2]
    escaped = "\\" + victim + " " if not re.fullmatch(r"\w+", victim) else victim
    start = text.find(" " + escaped + " (")
    if start < 0:
        raise ScanError(f"cannot find {victim} in the netlist")
    end = text.find(";", start)
    statement = text[start:end]
    broken, count = re.subn(r"\.SCD\((?:\\\S+ |[^()]*)\)", ".SCD(1'b0)", statement)
    if count != 1:
        raise ScanError(f"{victim} has {count} SCD connections")
    say(f"self-test: tied SCD of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} on chain {chain}, low")
    return text[:start] + broken + text[end:]


def write_models(instances, out):
    """Cell, pad and SRAM models from the slow Liberty files."""
    srams = sorted({master for master, _ in instances.values() if master.startswith("RM_IHPSG13_")})
    sram_files = []
    for master in srams:
        liberty = SRAM_LIBERTY_DIR / f"{master}_slow_1p08V_125C.lib"
        if not liberty.is_file():
            raise ScanError(f"no Liberty file for {master}")
        sram_files.append(str(liberty))
    for liberty in (CELL_LIBERTY, PAD_LIBERTY):
        if not liberty.is_file():
            raise ScanError(f"no Liberty file {liberty}")

    # The clock gate cells have no function that read_liberty can use, so they
    # are skipped here and the clock gate comes from its own model.
    script = (
        f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
        f"read_liberty -ignore_miss_func {PAD_LIBERTY}; "
        f"write_verilog -noattr {out}/cell_models.v; "
        "design -reset; "
        f"read_liberty -lib {' '.join(sram_files)}; "
        f"write_verilog -noattr -blackboxes {out}/sram_models.v"
    )
    run_tool(["yosys", "-q", "-p", script], out / "models.log")

    # A zero-delay latch that opens on the edge at which the next flop
    # captures passes its new value into that flop in the same time step.
    # Give every latch output a delay, as the cell has, so the flop takes the
    # held value. Whether the real cell is late enough is a hold check of the
    # shift mode timing.
    models = (out / "cell_models.v").read_text()
    delayed = []
    for module in re.split(r"(?<=endmodule\n)", models):
        if re.search(r"^module sg13g2_dl[hl]", module, re.MULTILINE):
            for port in re.findall(r"^\s*output (\w+);", module, re.MULTILINE):
                module = re.sub(rf"^(\s*)assign {port} = ", rf"\1assign #{LATCH_DELAY_NS} {port} = ",
                                module, flags=re.MULTILINE)
        delayed.append(module)
    (out / "cell_models.v").write_text("".join(delayed))
    say(f"cell models from {CELL_LIBERTY.name} and {PAD_LIBERTY.name}, latch outputs delayed {LATCH_DELAY_NS} ns")
    return [out / "cell_models.v", out / "sram_models.v", HERE / "sg13g2_slgcp_1.sv"]


def simulate(label, netlist, models, chains, out):
    """Build and run the testbench on one netlist, return the verdict line."""
    build_dir = out / f"obj_{label}"
    say(f"{label}: building with Verilator")
    started = time.monotonic()
    run_tool([
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--x-initial", "unique", "-fno-dfg",
        "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
        "--top-module", "acq_scan_shift_tb",
        "--build-jobs", "1",
        "-Mdir", str(build_dir),
        "-o", "scan_shift",
        str(HERE / "acq_scan_shift_tb.sv"), str(netlist), *map(str, models),
    ], out / f"{label}_build.log")
    say(f"{label}: built in {time.monotonic() - started:.0f} s")

    started = time.monotonic()
    lengths = [f"+length{chain}={chains[chain]['cycles']}" for chain in range(CHAIN_COUNT)]
    log = out / f"{label}_sim.log"
    with open(log, "w") as handle:
        process = subprocess.Popen(
            [str(build_dir / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+1", *lengths],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("scan_shift:", "SCAN SHIFT")):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    say(f"{label}: simulated in {time.monotonic() - started:.0f} s")

    # per-chain table with the group and lockups from the chain list
    results = {}
    verdict = None
    for line in log.read_text().splitlines():
        found = re.match(r"chain (\d+) expected (\d+) measured (\S+) mismatches (\d+) of (\d+) (PASS|FAIL)", line)
        if found:
            results[int(found.group(1))] = found.groups()[1:]
        if line in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
            verdict = line
    if verdict is None or len(results) != CHAIN_COUNT:
        raise ScanError(f"{label}: the simulation gave no verdict, see {log}")
    print(f"  {'chain':>5} {'group':>5} {'lockups':>7} {'expected':>8} {'measured':>8} {'mismatches':>10}  result")
    for chain in range(CHAIN_COUNT):
        expected, measured, mismatches, compared, result = results[chain]
        print(f"  {chain:>5} {chains[chain]['group']:>5} {chains[chain]['lockups']:>7} "
              f"{expected:>8} {measured:>8} {mismatches + '/' + compared:>10}  {result}")
    failed = [chain for chain in range(CHAIN_COUNT) if results[chain][4] == "FAIL"]
    return verdict, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--self-test", action="store_true",
                        help=f"simulate a copy with chain {BROKEN_CHAIN} broken, which must fail on that chain alone")
    options = parser.parse_args()
    started = time.monotonic()
    out = options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    if not options.odb.is_file():
        raise ScanError(f"no database {options.odb}")
    chains = read_chains(options.chains)
    total = sum(entry["length"] for entry in chains.values())
    say(f"{options.chains}: {CHAIN_COUNT} chains, {total} scan flops, "
        f"lengths {min(e['length'] for e in chains.values())} to {max(e['length'] for e in chains.values())}")

    # netlist without the physical-only cells
    netlist = out / "netlist.v"
    run_tool(["openroad", "-no_init", "-exit", str(HERE / "write_netlist.tcl")], out / "netlist.log",
             {"SCAN_ODB": str(options.odb.resolve()), "SCAN_NETLIST": str(netlist)})
    for line in (out / "netlist.log").read_text().splitlines():
        if line.startswith("scan_shift:"):
            print(line, flush=True)
    text = netlist.read_text()
    instances = read_netlist(text)
    say(f"netlist holds {len(instances)} cells")
    check_chain_cells(chains, instances)
    say("every listed chain cell is in the netlist, and every scan flop is on exactly one chain")
    models = write_models(instances, out)
    outputs = output_pins(models)

    if options.self_test:
        broken = out / "netlist_broken.v"
        broken_text = break_chain(text, chains, BROKEN_CHAIN)
        broken.write_text(broken_text)
        traced = report_links(trace_links(chains, read_netlist(broken_text), outputs), chains)
        verdict, failed = simulate("broken", broken, models, chains, out)
        say(f"self-test ran in {time.monotonic() - started:.0f} s")
        if verdict == "SCAN SHIFT FAIL" and failed == [BROKEN_CHAIN] and traced == [BROKEN_CHAIN]:
            say(f"self-test passes, the simulation and the link trace failed on chain {BROKEN_CHAIN} alone")
            return 0
        say(f"self-test FAILS, the broken copy gave {verdict} with failing chains {failed}, "
            f"link faults on chains {traced}")
        return 1

    traced = report_links(trace_links(chains, instances, outputs), chains)
    verdict, failed = simulate("netlist", netlist, models, chains, out)
    say(f"ran in {time.monotonic() - started:.0f} s")
    if verdict == "SCAN SHIFT PASS" and traced:
        say(f"the shift passes, but the netlist order differs from the chain list on chains {traced}")
        verdict = "SCAN SHIFT FAIL"
    print(verdict)
    return 0 if verdict == "SCAN SHIFT PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        say(f"error: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(2)
    except (OSError, ValueError, KeyError) as error:
        say(f"error: {type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(2)
