#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain tracing and shift log judgement
# ============================================================================
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402


class CellKinds:
    """Buffers, inverters and scan flip-flops, told apart by their Liberty function."""

    def __init__(self, cells):
        self.cells = cells
        self.buffers = {}        # cell -> (input, output, inverts)
        self.scan_flops = {}     # cell -> (scan input, scan enable, output, inverts)
        self.flops = set()
        self.clock_gates = {}    # cell -> (clock input, gated output)
        for name, cell in cells.items():
            if cell.statetable and cell.gating:
                flagged = {flag: pin for pin, flags in cell.pin_flags.items() for flag in flags}
                if "clock_gate_clock_pin" in flagged and "clock_gate_out_pin" in flagged:
                    self.clock_gates[name] = (flagged["clock_gate_clock_pin"], flagged["clock_gate_out_pin"])
            inputs, outputs = cell.inputs(), cell.outputs()
            if cell.ff or cell.latch:
                if cell.ff:
                    self.flops.add(name)
                if cell.ff and "SI" in inputs and "SE" in inputs and len(outputs) == 1:
                    self.scan_flops[name] = self._scan_flop(cell, outputs[0])
                continue
            if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
                tree = liberty.parse(cell.functions[outputs[0]])
                if tree == ("name", inputs[0]):
                    self.buffers[name] = (inputs[0], outputs[0], 0)
                elif tree == ("not", ("name", inputs[0])):
                    self.buffers[name] = (inputs[0], outputs[0], 1)

    @staticmethod
    def _scan_flop(cell, output):
        state, inverse, _, next_state = cell.ff
        next_tree = liberty.parse(next_state)
        output_tree = liberty.parse(cell.functions[output])
        seen = set()
        for data in (0, 1):
            for scan_in in (0, 1):
                values = {pin: 0 for pin in cell.inputs()}
                values.update({"SE": 1, "SI": scan_in, "D": data})
                stored = liberty.evaluate(next_tree, values)
                seen.add((scan_in, liberty.evaluate(output_tree, {state: stored, inverse: 1 - stored})))
        if seen == {(0, 0), (1, 1)}:
            inverts = 0
        elif seen == {(0, 1), (1, 0)}:
            inverts = 1
        else:
            raise liberty.LibertyError(f"{cell.name}: with SE high the output does not follow SI")
        return ("SI", "SE", output, inverts)


def connectivity(design, kinds):
    loads = {}
    drivers = {}
    for instance, (cell, pins) in design.instances.items():
        info = kinds.cells.get(cell)
        for pin, net in pins.items():
            direction = info.pins.get(pin) if info else None
            if direction == "output":
                drivers.setdefault(net, []).append((instance, pin))
            else:
                loads.setdefault(net, []).append((instance, pin))
    return loads, drivers


def follow(design, kinds, loads, net, parity, port_of_net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    reached = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in port_of_net.get(net, []):
            reached.append(("port", port, parity))
        for instance, pin in loads.get(net, []):
            cell = design.instances[instance][0]
            if cell in kinds.buffers and pin == kinds.buffers[cell][0]:
                output = design.instances[instance][1].get(kinds.buffers[cell][1])
                if output is not None:
                    pending.append((output, parity ^ kinds.buffers[cell][2]))
            elif cell in kinds.scan_flops and pin == "SI":
                reached.append(("flop", instance, parity))
    return reached


def trace(design, kinds, chains, chain_clocks):
    errors = []
    loads, drivers = connectivity(design, kinds)
    scan_outputs = {}
    input_ports = {}
    for bit, net in design.port_nets.items():
        if bit.startswith("scan_out["):
            scan_outputs.setdefault(net, []).append(bit)
        if design.ports[re.sub(r"\[\d+\]$", "", bit)][0] == "input":
            input_ports[net] = bit
    roots = {}

    results = []
    placed = {}
    for index in range(chains):
        start = design.port_nets.get(f"scan_in[{index}]")
        end_port = f"scan_out[{index}]"
        if start is None or end_port not in design.port_nets:
            errors.append(f"chain {index}: the netlist has no port scan_in[{index}] or {end_port}")
            results.append(None)
            continue
        before = len(errors)
        clocks = {}
        flops = []
        parity = 0
        net = start
        where = f"scan_in[{index}]"
        while True:
            reached = follow(design, kinds, loads, net, parity, scan_outputs)
            if len(reached) != 1:
                what = "nothing" if not reached else ", ".join(f"{kind} {name}" for kind, name, _ in reached[:4])
                errors.append(f"chain {index}: after {len(flops)} flops, {where} reaches {what}")
                break
            kind, name, parity = reached[0]
            if kind == "port":
                if name != end_port:
                    errors.append(f"chain {index}: ends at {name}")
                break
            if name in placed:
                errors.append(f"chain {index}: {name} is already in chain {placed[name]}")
                break
            placed[name] = index
            flops.append(name)
            cell, pins = design.instances[name]
            clock_net = pins.get("CLK")
            if clock_net not in roots:
                roots[clock_net] = clock_root(design, kinds, drivers, input_ports, clock_net)
            clocks[roots[clock_net]] = clocks.get(roots[clock_net], 0) + 1
            _, _, output, inverts = kinds.scan_flops[cell]
            parity ^= inverts
            net = pins.get(output)
            where = f"{name}/{output}"
            if net is None:
                errors.append(f"chain {index}: {name} has no output net")
                break
        complete = len(errors) == before
        wanted = chain_clocks.get(index, chain_clocks.get("default"))
        foreign = {clock: count for clock, count in clocks.items() if clock != wanted}
        if foreign:
            errors.append(f"chain {index}: " + ", ".join(f"{count} flops clocked from {clock}"
                                                          for clock, count in sorted(foreign.items())) +
                          f", where every flop should be on {wanted}")
        results.append({"length": len(flops), "inverts": parity, "complete": complete,
                        "clocks": clocks, "first": flops[0] if flops else None,
                        "last": flops[-1] if flops else None})

    # Enable, clock and membership of every scan flop
    enable = design.port_nets.get("scan_en")
    enabled = set()
    if enable is None:
        errors.append("the netlist has no port scan_en")
    else:
        for kind, name, parity in follow_enable(design, kinds, loads, enable):
            if parity == 0:
                enabled.add(name)
    outside = []
    unenabled = []
    plain = []
    for instance, (cell, pins) in design.instances.items():
        if cell in kinds.scan_flops:
            if instance not in placed:
                outside.append(instance)
            if instance not in enabled:
                unenabled.append(instance)
        elif cell in kinds.flops:
            plain.append(instance)
    if outside:
        errors.append(f"{len(outside)} scan flops are in no chain, such as {outside[0]}")
    if unenabled:
        errors.append(f"{len(unenabled)} scan flops do not take scan_en on SE, such as {unenabled[0]}")
    if plain:
        errors.append(f"{len(plain)} flip-flops have no scan input, such as {plain[0]}")
    return results, errors


def clock_root(design, kinds, drivers, port_of_net, net):
    """The input port that clocks a net through buffers, inverters and clock gates."""
    for _ in range(1000):
        if net in port_of_net:
            return port_of_net[net]
        driven = drivers.get(net, [])
        if len(driven) != 1:
            return "no clock" if not driven else "several drivers"
        instance, pin = driven[0]
        cell, pins = design.instances[instance]
        if cell in kinds.buffers:
            net = pins.get(kinds.buffers[cell][0])
        elif cell in kinds.clock_gates:
            net = pins.get(kinds.clock_gates[cell][0])
        else:
            return f"{cell} {instance}"
    return "a loop"


def follow_enable(design, kinds, loads, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            cell = design.instances[instance][0]
            if cell in kinds.buffers and pin == kinds.buffers[cell][0]:
                output = design.instances[instance][1].get(kinds.buffers[cell][1])
                if output is not None:
                    pending.append((output, parity ^ kinds.buffers[cell][2]))
            elif cell in kinds.scan_flops and pin == "SE":
                found.append(("flop", instance, parity))
    return found


def scan_cone(design, kinds):
    """The netlist cut down to what shifting needs: the fan-in of every scan
    input, scan enable, clock pin and scan output, with data inputs left open."""
    _, drivers = connectivity(design, kinds)
    kept = set()
    pending = [net for bit, net in design.port_nets.items() if bit.startswith("scan_out[")]
    for instance, (cell, pins) in design.instances.items():
        if cell in kinds.scan_flops:
            kept.add(instance)
            directions = kinds.cells[cell].pins
            pending.extend(net for pin, net in pins.items() if pin != "D" and directions.get(pin) == "input")
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in drivers.get(net, []):
            if instance in kept:
                continue
            kept.add(instance)
            cell, pins = design.instances[instance]
            directions = kinds.cells[cell].pins
            pending.extend(net for pin, net in pins.items() if directions.get(pin) == "input")
    cut = netlist.Netlist(design.path, design.kind)
    cut.top = design.top
    cut.ports = design.ports
    cut.port_nets = design.port_nets
    for instance, (cell, pins) in design.instances.items():
        if instance not in kept:
            continue
        if cell in kinds.scan_flops:
            pins = {pin: net for pin, net in pins.items() if pin != "D"}
        cut.instances[instance] = (cell, pins)
    return cut


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_trace(arguments):
    try:
        design = netlist.read(arguments.netlist)
        cells = liberty.read(arguments.liberty, set(design.cell_counts()))
        kinds = CellKinds(cells)
    except (netlist.NetlistError, liberty.LibertyError) as error:
        print(f"SCAN TRACE ERROR: {error}")
        return 2
    if not kinds.scan_flops:
        print("SCAN TRACE ERROR: the netlist holds no scan flip-flop")
        return 2

    chain_clocks = {"default": arguments.clock}
    for text in arguments.chain_clock:
        chain, _, clock = text.partition("=")
        chain_clocks[int(chain)] = clock
    results, errors = trace(design, kinds, arguments.chains, chain_clocks)
    print(f"Scan chains of {arguments.netlist}")
    print(f"  {'chain':<7}{'flops':>7}{'inverts':>9}  {'clocks':<24}first and last flop")
    for index, result in enumerate(results):
        if result is None:
            continue
        state = "" if result["complete"] else "  (broken)"
        if any(error.startswith(f"chain {index}:") for error in errors) and result["complete"]:
            state = "  (clocks)"
        clocks = " ".join(f"{clock}:{count}" for clock, count in sorted(result["clocks"].items()))
        print(f"  {index:<7}{result['length']:>7}{result['inverts']:>9}  {clocks:<24}"
              f"{result['first']} .. {result['last']}{state}")
    for error in errors:
        print(f"SCAN TRACE FAIL: {error}")

    os.makedirs(arguments.out_dir, exist_ok=True)
    with open(os.path.join(arguments.out_dir, "chains.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "chains": results, "errors": errors}, handle, indent=1)
    if arguments.cone:
        design = scan_cone(design, kinds)
        print(f"Shift netlist: {len(design.instances)} cells in the fan-in of the scan pins")
    if arguments.cells:
        connected = {cell for cell, pins in design.instances.values() if pins}
        with open(arguments.cells, "w") as handle:
            for cell in sorted(design.cell_counts()):
                handle.write(cell + ("\n" if cell in connected else " unconnected\n"))
    if arguments.verilog:
        if design.kind == "def" or arguments.cone:
            netlist.write_verilog(design, arguments.verilog)
        else:
            with open(arguments.verilog, "w") as handle:
                handle.write(f'`include "{os.path.abspath(arguments.netlist)}"\n')
    longest = max((r["length"] for r in results if r), default=0)
    print(f"Longest chain {longest} flops")
    return 1 if errors else 0


def command_judge(arguments):
    try:
        with open(os.path.join(arguments.out_dir, "chains.json")) as handle:
            traced = json.load(handle)
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        print(f"SCAN SHIFT ERROR: {error}")
        return 2

    inputs, outputs = [], []
    for line in lines:
        match = re.match(r"\s*SHIFT\s+(\d+)\s+([01xzXZ]+)\s+([01xzXZ]+)\s*$", line)
        if match:
            inputs.append(match.group(2)[::-1])
            outputs.append(match.group(3)[::-1])
    chains = traced["chains"]
    if not any(line.strip() == "SCAN SHIFT DONE" for line in lines):
        print(f"SCAN SHIFT ERROR: {arguments.log} does not show the end of the run")
        return 2
    if not inputs or any(len(bits) != len(chains) for bits in inputs + outputs):
        print(f"SCAN SHIFT ERROR: {arguments.log} holds no usable shift samples")
        return 2

    failed = traced["errors"] != []
    cycles = len(inputs)
    print(f"Shift of {cycles} cycles, judged against the traced chains")
    print(f"  {'chain':<7}{'traced':>8}{'inverts':>9}{'simulated':>11}  result")
    for index, chain in enumerate(chains):
        sent = [bits[index] for bits in inputs]
        seen = [bits[index] for bits in outputs]
        measured = measure(sent, seen)
        measured_text = "none" if measured is None else f"{measured[0]}{'~' if measured[1] else ''}"
        if chain is None or not chain["complete"]:
            verdict = "FAIL, broken in the netlist"
        elif chain["length"] + arguments.margin > cycles:
            verdict = "ERROR, the run is shorter than the chain"
        elif measured == (chain["length"], chain["inverts"]):
            verdict = "ok"
        else:
            verdict = "FAIL, the output does not follow the input"
        if verdict != "ok":
            failed = True
        traced_text = "-" if chain is None else str(chain["length"])
        inverts_text = "-" if chain is None else str(chain["inverts"])
        print(f"  {index:<7}{traced_text:>8}{inverts_text:>9}{measured_text:>11}  {verdict}")
    for error in traced["errors"]:
        print(f"SCAN TRACE FAIL: {error}")
    if failed:
        print("SCAN SHIFT FAIL")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains")
    return 0


def measure(sent, seen):
    """The delay and inversion by which the output repeats the input, if one fits every known sample."""
    cycles = len(sent)
    for delay in range(1, cycles - 16):
        for inverts in (0, 1):
            compared = 0
            for cycle in range(delay, cycles):
                expected = sent[cycle - delay]
                if expected not in "01":
                    continue
                if seen[cycle] not in "01" or int(seen[cycle]) != int(expected) ^ inverts:
                    break
                compared += 1
            else:
                if compared >= 16:
                    return delay, inverts
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and judge a shift simulation.")
    commands = parser.add_subparsers(dest="command", required=True)

    tracing = commands.add_parser("trace", help="trace the chains of a netlist")
    tracing.add_argument("netlist")
    tracing.add_argument("--liberty", action="append", required=True)
    tracing.add_argument("--chains", type=int, default=16)
    tracing.add_argument("--clock", default="clk", help="clock port of the chains")
    tracing.add_argument("--chain-clock", action="append", default=[], metavar="CHAIN=PORT",
                         help="a chain on another clock port")
    tracing.add_argument("--out-dir", required=True, help="where chains.json is written")
    tracing.add_argument("--cells", help="write the netlist's cell names here")
    tracing.add_argument("--verilog", help="write the netlist for simulation here")
    tracing.add_argument("--cone", action="store_true", help="write only the fan-in of the scan pins")

    judging = commands.add_parser("judge", help="compare a shift log with the traced chains")
    judging.add_argument("log")
    judging.add_argument("--out-dir", required=True, help="where chains.json was written")
    judging.add_argument("--margin", type=int, default=64, help="cycles judged after the longest chain is full")

    arguments = parser.parse_args()
    return command_trace(arguments) if arguments.command == "trace" else command_judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
