#!/usr/bin/env python3
"""Writes the ECO's cells from the patched netlist as a Tcl file for the ECO session."""
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^DFF[HL]QNx\d+_ASAP7_75t_[RLS]+$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(cell_name):
    return SUFFIX.sub("", cell_name)


def registers(path):
    names = set()
    for line in Path(path).read_text().split():
        design, _, name = line.partition("/")
        if not name:
            sys.exit(f"eco_cones: can't read {line!r} in {path}")
        names.add(name)
    return names


def bit_name(name, width, index):
    return name if width == 1 else f"{name}[{index}]"


def tcl(text):
    return "{" + text + "}"


FAMILY = re.compile(r"x\d+(p\d+)?_ASAP7_75t_[RLS]+$")


class Netlist:
    """A flat netlist from Yosys' JSON, with its drivers and a structural signature of every net."""

    def __init__(self, path):
        module = json.loads(Path(path).read_text())["modules"]["recorder_dcf"]
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.ports[bit] = bit_name(name, len(port["bits"]), index)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        self.signatures = {}

    def is_boundary(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        return bool(FLOP.match(cell_type)) or cell_type.startswith(("fakeram", "dcf_tile", "ICG"))

    # Cells count by function (drive strength and threshold voltage aside) and inputs by pin. Registers,
    # ports, macros and clock gates count by name.
    def signature(self, bit):
        if bit in self.signatures:
            return self.signatures[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in ("0", "1", "x"):
                self.signatures[current] = ("constant", current)
            elif current in self.ports:
                self.signatures[current] = ("port", self.ports[current])
            elif current not in self.driver:
                self.signatures[current] = ("undriven", current)
            else:
                cell_name, pin = self.driver[current]
                cell = self.cells[cell_name]
                if self.is_boundary(cell_name):
                    self.signatures[current] = ("register", base_name(cell_name), pin)
                else:
                    inputs = [(name, bits[0]) for name, bits in sorted(cell["connections"].items())
                              if cell["port_directions"][name] == "input"]
                    missing = [input_bit for _, input_bit in inputs if input_bit not in self.signatures]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.signatures[current] = hash((FAMILY.sub("", cell["type"]), pin,
                                                     tuple((name, self.signatures[input_bit]) for name, input_bit in inputs)))
            stack.pop()
        return self.signatures[bit]


def main(netlist_json, frozen_json, final_netlist, results, output):
    frozen = registers(Path(results) / "eco_registers_frozen.txt")
    patched = registers(Path(results) / "eco_registers_patched.txt")
    rtl = json.loads((Path(results) / "eco_registers_patched.json").read_text())["modules"]["recorder_dcf"]

    # CHANGED AND NEW REGISTER BITS
    # The compare leaves an $equiv cell for every register bit that it could not prove. New registers
    # count with all their bits.
    unproven = json.loads((Path(results) / "eco_registers_unproven.json").read_text())["modules"]["equiv"]
    gate_bits = {}
    for name, net in unproven["netnames"].items():
        if name.endswith("_gate") and name[:-5] in patched:
            for index, bit in enumerate(net["bits"]):
                gate_bits[bit] = bit_name(name[:-5], len(net["bits"]), index)
    changed = {gate_bits[cell["connections"]["B"][0]] for cell in unproven["cells"].values()
               if cell["type"] == "$equiv" and cell["connections"]["B"][0] in gate_bits}
    new = set()
    for register in patched - frozen:
        width = len(rtl["netnames"][register]["bits"])
        new |= {bit_name(register, width, index) for index in range(width)}
    if not changed | new:
        sys.exit("eco_cones: the patched RTL changes no register")

    # A register that drives a port directly takes the port's name in the netlist, so each register bit
    # is known by every name that the patched RTL gives its net.
    bit_names = {}
    for name, net in rtl["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            bit_names.setdefault(bit, set()).add(bit_name(name, len(net["bits"]), index))
    aliases = {}
    for name, net in rtl["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            register_bit = bit_name(name, len(net["bits"]), index)
            if register_bit in changed | new:
                for alias in bit_names[bit]:
                    aliases[alias] = register_bit

    patched_netlist = Netlist(netlist_json)
    cells = patched_netlist.cells
    ports = patched_netlist.ports
    driver = patched_netlist.driver

    # KEPT LOGIC
    # A net of the patched netlist whose logic release 1.1's netlist also computes, gate for gate from the
    # same registers and ports, is taken from the routed database, where its driver still stands under its
    # synthesis name. Only logic that release 1.1 lacks is added.
    frozen_netlist = Netlist(frozen_json)
    final_cells = set(re.findall(r"^\s*\S+_ASAP7_75t_\S+\s+(\S+)\s*\(", Path(final_netlist).read_text(), re.MULTILINE))
    final_cells = {name.lstrip("\\").replace("\\", "") for name in final_cells}
    kept_logic = {}
    for bit, (cell_name, pin) in frozen_netlist.driver.items():
        if cell_name in final_cells and not frozen_netlist.is_boundary(cell_name):
            kept_logic.setdefault(frozen_netlist.signature(bit), (cell_name, pin))

    # REGISTERS TO REBUILD
    def register_of(cell_name):
        return aliases.get(base_name(cell_name))

    targets = sorted(name for name, cell in cells.items() if FLOP.match(cell["type"]) and register_of(name))
    found = {register_of(name) for name in targets}
    if found != changed | new:
        sys.exit(f"eco_cones: registers without a flop in the netlist: {sorted((changed | new) - found)}")

    # FAN-IN CONES
    # A cone ends at a flop, a port, a tile, an SRAM or a clock gate, which the database already holds.
    cone = set()
    boundary = {}
    stack = [cells[name]["connections"]["D"][0] for name in targets]
    target_d_bits = set(stack)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ("0", "1"):
            sys.exit("eco_cones: a cone reads a constant without a tie cell")
        if bit in ports:
            boundary[bit] = ("port", ports[bit], "")
            continue
        if bit not in driver:
            sys.exit(f"eco_cones: net {names.get(bit, bit)} has no driver")
        cell_name, pin = driver[bit]
        cell = cells[cell_name]
        if patched_netlist.is_boundary(cell_name):
            boundary[bit] = ("pin", base_name(cell_name), pin)
            continue
        signature = patched_netlist.signature(bit)
        if signature in kept_logic and bit not in target_d_bits:
            boundary[bit] = ("pin", *kept_logic[signature])
            continue
        cone.add(cell_name)
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                stack.extend(bits)

    # OUTPUT
    def net(bit):
        return f"boundary_{bit}" if bit in boundary else f"eco_net_{bit}"

    with open(output, "w") as file:
        file.write("# Generated by flow/recorder_dcf_eco/eco_cones.py from the patched netlist.\n")
        file.write("set eco_boundary {\n")
        for bit, (kind, ref, pin) in sorted(boundary.items()):
            file.write(f"  {{{tcl(net(bit))} {kind} {tcl(ref)} {tcl(pin)}}}\n")
        file.write("}\n")
        file.write("set eco_flops {\n")
        clocks = {}
        for name in targets:
            cell = cells[name]
            state = "new" if register_of(name) in new else "changed"
            clock_bit = cell["connections"]["CLK"][0]
            clock = " ".join(driver.get(clock_bit, ("port", ports.get(clock_bit, ""))))
            clocks[clock] = clock_bit
            file.write(f"  {{{tcl(name)} {cell['type']} {state} {tcl(net(cell['connections']['D'][0]))} "
                       f"{tcl(net(cell['connections']['QN'][0]))} {tcl(clock)}}}\n")
        file.write("}\n")

        # Flops of the kept design on each new flop's clock net, for the ECO session to pick the nearest
        file.write("set eco_clock_sinks {\n")
        for clock, clock_bit in sorted(clocks.items()):
            sinks = sorted(base_name(other) for other, other_cell in cells.items()
                           if FLOP.match(other_cell["type"]) and other_cell["connections"]["CLK"][0] == clock_bit
                           and not register_of(other))
            file.write(f"  {tcl(clock)} {tcl(' '.join(tcl(sink) for sink in sinks))}\n")
        file.write("}\n")
        file.write("set eco_cells {\n")
        for name in sorted(cone):
            cell = cells[name]
            pins = " ".join(f"{pin} {tcl(net(bits[0]))}" for pin, bits in sorted(cell["connections"].items()))
            file.write(f"  {{{tcl(name)} {cell['type']} {tcl(pins)}}}\n")
        file.write("}\n")
    print(f"eco_cones: {len(changed)} changed and {len(new)} new registers, {len(targets)} flops, "
          f"{len(cone)} cells in their cones, {len(boundary)} nets from the kept design")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: eco_cones.py PATCHED_JSON FROZEN_JSON FROZEN_FINAL_NETLIST RESULTS_DIR OUTPUT_TCL")
    main(*sys.argv[1:])
