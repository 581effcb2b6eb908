#!/usr/bin/env python3
import argparse
import glob
import itertools
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_library import LibraryError, evaluate, library_files, read_cells, variables, write_models  # noqa: E402
from netlist import CONSTANT, NetlistError, bit_name, read_netlist  # noqa: E402

CHAINS = {"lsu_slice": 4, "pessac_lsu": 21}
SHIFT_MODE = {"scan_en": 1, "test_mode": 1}
# The stream runs this many cycles past the longest chain, which the bench needs to accept a delay.
COMPARED_CYCLES = 1024
BENCH_SECONDS = 600


class ChainError(Exception):
    pass


# NETLIST FROM A DATABASE
def write_netlist(database, path, log):
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"""read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{^(FILLER|DECAP|TAPCELL)}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {path}
""")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(path):
        raise NetlistError(f"openroad could not write {path} from {database}, see {log}")
    return path


# CONNECTIVITY AND CONSTANTS
class View:
    """Drivers, loads and shift-mode constants of one module."""

    def __init__(self, module, modules, cells, inputs):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.children = {}
        for bit in module.port_bits("input"):
            self.drive(bit, ("port",))
        for left, right in module.assigns:
            self.drive(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        for instance in module.instances:
            if instance.master in cells:
                cell = cells[instance.master]
                for pin, bits in instance.pins.items():
                    if len(bits) != 1:
                        continue
                    if cell.directions.get(pin) == "output":
                        self.drive(bits[0], ("cell", instance, pin))
                    elif cell.directions.get(pin) == "input":
                        self.loads.setdefault(bits[0], []).append(("cell", instance))
            elif instance.master in modules:
                child = modules[instance.master]
                mapping = {}
                for port in child.ports:
                    child_bits = child.bits_of(port)
                    parent_bits = instance.pins.get(port, [])
                    if len(parent_bits) != len(child_bits):
                        raise NetlistError(f"{instance.name}.{port} connects {len(parent_bits)} of "
                                           f"{len(child_bits)} bits")
                    for child_bit, parent_bit in zip(child_bits, parent_bits):
                        mapping[child_bit] = parent_bit
                        if child.directions[port] == "output":
                            self.drive(parent_bit, ("child", instance, child_bit))
                self.children[instance.name] = mapping
        self.values = {}
        self.propagate(cells, inputs)

    def drive(self, bit, driver):
        self.drivers.setdefault(bit, []).append(driver)

    def value(self, bit):
        if bit[0] == CONSTANT:
            return bit[1]
        return self.values.get(bit)

    def propagate(self, cells, inputs):
        queue = [(CONSTANT, 0), (CONSTANT, 1)]
        for bit, value in inputs.items():
            self.values[bit] = value
            queue.append(bit)
        for instance in self.module.instances:
            cell = cells.get(instance.master)
            if cell is not None and not cell.inputs():
                queue.extend(self.evaluate_cell(cell, instance))
        while queue:
            bit = queue.pop()
            for load in self.loads.get(bit, []):
                if load[0] == "assign":
                    if load[1] not in self.values and self.value(bit) is not None:
                        self.values[load[1]] = self.value(bit)
                        queue.append(load[1])
                else:
                    queue.extend(self.evaluate_cell(cells[load[1].master], load[1]))

    def evaluate_cell(self, cell, instance):
        changed = []
        pins = {pin: self.value(bits[0]) for pin, bits in instance.pins.items() if len(bits) == 1}
        for pin, function in cell.functions.items():
            if cell.state is not None or pin not in instance.pins or not instance.pins[pin]:
                continue
            bit = instance.pins[pin][0]
            if bit in self.values:
                continue
            value = evaluate(function, pins)
            if value is not None:
                self.values[bit] = value
                changed.append(bit)
        return changed


def single_input(function, instance, view, where):
    """The one input that a function follows or inverts under the known constants."""
    pins = {pin: view.value(bits[0]) for pin, bits in instance.pins.items() if len(bits) == 1}
    free = sorted(name for name in variables(function) if pins.get(name) is None)
    if len(free) > 6:
        raise ChainError(f"{where} depends on {len(free)} inputs in shift mode")
    table = []
    for combination in itertools.product((0, 1), repeat=len(free)):
        values = dict(pins)
        values.update(zip(free, combination))
        table.append((dict(zip(free, combination)), evaluate(function, values)))
    for name in free:
        if all(result == inputs[name] for inputs, result in table):
            return name, 0
        if all(result == 1 - inputs[name] for inputs, result in table):
            return name, 1
    raise ChainError(f"{where} is no buffer or inverter in shift mode (free inputs {', '.join(free) or 'none'})")


# CHAIN TRACE
def describe(driver):
    if driver[0] == "port":
        return "its input port"
    if driver[0] == "assign":
        return f"assign from {bit_name(driver[1])}"
    if driver[0] == "child":
        return f"{driver[1].name}.{bit_name(driver[2])}"
    return f"{driver[1].name}/{driver[2]} ({driver[1].master})"


def trace_chain(views, cells, top, output_bit):
    """Walks back from a scan output to its scan input through every level."""
    stages = []
    inverted = 0
    parents = []
    view, path, bit = views[top], "", output_bit
    visited = set()
    while True:
        where = f"{path}{bit_name(bit)}"
        if (path, bit) in visited:
            raise ChainError(f"the chain loops at {where}")
        visited.add((path, bit))
        drivers = view.drivers.get(bit, [])
        if len(drivers) != 1:
            raise ChainError(f"{where} has {len(drivers)} drivers: {', '.join(describe(driver) for driver in drivers)}")
        driver = drivers[0]

        if driver[0] == "port":
            if not parents:
                return list(reversed(stages)), inverted, bit
            instance, view, path = parents.pop()
            bit = view.children[instance.name][bit]
        elif driver[0] == "assign":
            bit = driver[1]
        elif driver[0] == "child":
            instance, child_bit = driver[1], driver[2]
            parents.append((instance, view, path))
            view = views[instance.master]
            path = f"{path}{instance.name}/"
            bit = child_bit
        else:
            instance, pin = driver[1], driver[2]
            cell = cells[instance.master]
            label = f"{path}{instance.name} ({instance.master})"
            if cell.state is None:
                name, inversion = single_input(cell.functions[pin], instance, view, label)
                inverted ^= inversion
                bit = instance.pins[name][0]
                continue
            if cell.latch:
                raise ChainError(f"{label} is a latch, which the trace does not follow")
            name, inversion = single_input(cell.functions[pin], instance, view, label)
            if name not in cell.state:
                raise ChainError(f"{label} output {pin} is not its state")
            inverted ^= inversion ^ (name == cell.state[1])
            pins = {pin: view.value(bits[0]) for pin, bits in instance.pins.items() if len(bits) == 1}
            for term, kind in ((cell.clear, "clear"), (cell.preset, "preset")):
                if term is not None and evaluate(term, pins) != 0:
                    raise ChainError(f"{label} has its {kind} free in shift mode")
            name, inversion = single_input(cell.next_state, instance, view, label)
            inverted ^= inversion
            stages.append(f"{path}{instance.name}")
            bit = instance.pins[name][0]


def registers(modules, cells, name, path=""):
    found = []
    for instance in modules[name].instances:
        if instance.master in modules:
            found.extend(registers(modules, cells, instance.master, f"{path}{instance.name}/"))
        elif instance.master in cells and cells[instance.master].state is not None:
            found.append(f"{path}{instance.name}")
    return found


# SIMULATION
def build_bench(level, sources, out, threads):
    log = os.path.join(out, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads), "--top-module", f"{level}_scan_tb",
               "--Mdir", os.path.join(out, "obj"), "-o", "../scan_bench"] + sources
    # Verilator's own make must not inherit the flags of a make that called this script.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    bench = os.path.join(out, "scan_bench")
    if result.returncode != 0 or not os.path.exists(bench):
        raise ChainError(f"verilator failed, see {log}")
    return bench


def run_bench(bench, cycles, scan_en_setup, out):
    log = os.path.join(out, "shift.log")
    command = [bench, f"+cycles={cycles}"]
    if scan_en_setup is not None:
        command.append(f"+scan_en_setup={scan_en_setup}")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BENCH_SECONDS)
        except subprocess.TimeoutExpired:
            raise ChainError(f"the shift run took over {BENCH_SECONDS} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or not any(line.startswith("SCAN DONE") for line in lines):
        raise ChainError(f"the shift run ended without SCAN DONE, see {log}")
    measured = {}
    enable = None
    problems = []
    for line in lines:
        delay = re.fullmatch(r"chain (\d+) delay (\d+) inverted ([01])", line)
        summary = re.fullmatch(r"scan_en changes (\d+), clock edges (\d+), nearest edge ([-\d.]+) ns after a change",
                               line)
        if delay:
            measured[int(delay.group(1))] = (int(delay.group(2)), int(delay.group(3)))
        elif re.fullmatch(r"chain (\d+) no delay", line):
            measured[int(line.split()[1])] = None
        elif summary:
            enable = (int(summary.group(1)), int(summary.group(2)), float(summary.group(3)))
        elif line.startswith("SCAN FAIL"):
            problems.append(line[len("SCAN FAIL "):])

    # The shift must have lowered and raised scan_en, or its timing went unchecked.
    if enable is None:
        problems.append(f"no scan_en summary in {log}")
    elif enable[0] < 2:
        problems.append(f"scan_en changed {enable[0]} times in the shift, not twice")
    return measured, enable, problems


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist, or a database to write it from")
    parser.add_argument("--slice-netlist", help="the slice netlist under the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--scan-en-setup", type=int,
                        help="ns from the scan_en rise to the next clock edge (the bench gives 10)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()
    failures = []

    try:
        # NETLISTS
        paths = []
        for kind, path in (("level", arguments.netlist), ("slice", arguments.slice_netlist)):
            if path is None:
                continue
            if not os.path.exists(path):
                raise NetlistError(f"{path} does not exist")
            if path.endswith(".odb"):
                target = os.path.join(arguments.out, f"{kind}.v")
                path = write_netlist(path, target, os.path.join(arguments.out, f"{kind}_netlist.log"))
            paths.append(path)
        if arguments.level == "pessac_lsu" and len(paths) != 2:
            raise NetlistError("the top needs --slice-netlist")
        modules = read_netlist(paths)
        if arguments.level not in modules:
            raise NetlistError(f"no module {arguments.level} in {', '.join(paths)}")

        # CELLS AND MODELS
        files = library_files()
        cells = read_cells(files)
        macro_models = sorted(glob.glob("tb/macros/*.v"))
        own_models = sorted(glob.glob("tb/cells/*.v"))
        own_names = {os.path.basename(path)[:-2] for path in macro_models + own_models}
        used = {instance.master for module in modules.values() for instance in module.instances}
        used -= set(modules)
        models = os.path.join(arguments.out, "cells.v")
        written = write_models(files, used - own_names, models, os.path.join(arguments.out, "cells.log"))
        missing = sorted(used - written - own_names)
        if missing:
            raise LibraryError(f"no model for {', '.join(missing)}")
        unread = sorted(name for name in used - set(cells) if name not in own_names)
        if unread:
            raise LibraryError(f"no Liberty cell for {', '.join(unread)}")

        # TRACE
        views = {}
        for name, module in modules.items():
            inputs = {bit: value for port, value in SHIFT_MODE.items() if port in module.ports
                      for bit in module.bits_of(port)}
            views[name] = View(module, modules, cells, inputs)
        top = modules[arguments.level]
        for instance in top.instances:
            if instance.master in modules:
                for port in SHIFT_MODE:
                    for bit in instance.pins.get(port, []):
                        if views[arguments.level].value(bit) != SHIFT_MODE[port]:
                            failures.append(f"{instance.name}.{port} is not held at {SHIFT_MODE[port]} in shift mode")
        outputs = [bit for bit in top.bits_of("scan_out")] if "scan_out" in top.ports else []
        if len(outputs) != CHAINS[arguments.level]:
            raise NetlistError(f"{arguments.level} has {len(outputs)} scan outputs, not {CHAINS[arguments.level]}")

        traced = {}
        listing = os.path.join(arguments.out, "chains.txt")
        with open(listing, "w") as handle:
            for bit in sorted(outputs, key=lambda bit: bit[1]):
                chain = bit[1]
                try:
                    stages, inverted, start_bit = trace_chain(views, cells, arguments.level, bit)
                except ChainError as error:
                    failures.append(f"chain {chain}: {error}")
                    continue
                if start_bit != ("scan_in", chain):
                    failures.append(f"chain {chain} starts at {bit_name(start_bit)}, not scan_in[{chain}]")
                    continue
                traced[chain] = (stages, inverted)
                handle.write(f"chain {chain} length {len(stages)} inverted {inverted}\n")
                handle.writelines(f"  {stage}\n" for stage in stages)

        # COVERAGE
        on_chains = [stage for stages, _ in traced.values() for stage in stages]
        if len(on_chains) != len(set(on_chains)):
            failures.append(f"{len(on_chains) - len(set(on_chains))} registers sit on two chains")
        every = registers(modules, cells, arguments.level)
        off = sorted(set(every) - set(on_chains))
        if len(traced) == len(outputs) and off:
            failures.append(f"{len(off)} of {len(every)} registers are on no chain, first {off[0]}")

        # SHIFT
        measured = {}
        if traced:
            sources = [models] + own_models + macro_models + paths + [
                "tb/scan/scan_check.sv", "tb/scan/scan_enable_check.sv", f"tb/scan/{arguments.level}_scan_tb.sv"]
            build_start = time.time()
            bench = build_bench(arguments.level, sources, arguments.out, arguments.threads)
            build_seconds = time.time() - build_start
            cycles = max(len(stages) for stages, _ in traced.values()) + COMPARED_CYCLES + 1
            run_start = time.time()
            measured, enable, problems = run_bench(bench, cycles, arguments.scan_en_setup, arguments.out)
            run_seconds = time.time() - run_start
            print(f"verilator build {build_seconds:.0f} s, shift of {cycles} cycles {run_seconds:.0f} s")
            if enable is not None:
                print(f"scan_en changed {enable[0]} times, {enable[1]} clock edges, nearest edge "
                      f"{enable[2]:.3f} ns after a change")
            failures.extend(f"scan_en: {problem}" for problem in problems)

        # RESULTS
        print(f"{'chain':>5} {'traced':>7} {'inverted':>8} {'shifted':>7} {'inverted':>8}")
        for bit in sorted(outputs, key=lambda bit: bit[1]):
            chain = bit[1]
            length, inverted = (len(traced[chain][0]), traced[chain][1]) if chain in traced else ("-", "-")
            shifted = measured.get(chain)
            delay, shift_inverted = shifted if shifted else ("none", "-")
            print(f"{chain:>5} {length:>7} {inverted:>8} {delay:>7} {shift_inverted:>8}")
            if chain in traced and shifted != (length, inverted):
                failures.append(f"chain {chain}: traced {length} inverted {inverted}, shifted "
                                f"{delay} inverted {shift_inverted}")
        print(f"{len(on_chains)} registers on chains, {len(every)} in the netlist")
    except (ChainError, LibraryError, NetlistError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan-sim {arguments.level}: {'PASS' if not failures else 'FAIL'} in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
