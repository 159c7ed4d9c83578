#!/usr/bin/env python3
# ============================================================================
# liberty_models.py : zero-delay Verilog cell models from Liberty
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402


def model(cell):
    if cell.has_clear:
        raise liberty.LibertyError(f"{cell.name}: asynchronous clear or preset is not modelled")
    ports = [f"input {pin}" for pin in cell.inputs()] + [f"output {pin}" for pin in cell.outputs()]
    lines = [f"module {cell.name} ({', '.join(ports)});"]

    if cell.ff:
        state, inverse, clocked_on, next_state = cell.ff
        clock = liberty.parse(clocked_on)
        if clock[0] == "name":
            edge = f"posedge {clock[1]}"
        elif clock[0] == "not" and clock[1][0] == "name":
            edge = f"negedge {clock[1][1]}"
        else:
            raise liberty.LibertyError(f"{cell.name}: clock '{clocked_on}' is not a single pin")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge}) {state} <= {liberty.to_verilog(liberty.parse(next_state))};")
    elif cell.latch:
        state, inverse, enable, data_in = cell.latch
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always_latch if ({liberty.to_verilog(liberty.parse(enable))}) "
                     f"{state} = {liberty.to_verilog(liberty.parse(data_in))};")
    elif cell.statetable:
        lines.extend(_gate_model(cell))

    for pin in cell.outputs():
        text = cell.functions.get(pin) or cell.state_functions.get(pin)
        if text is None:
            raise liberty.LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty.to_verilog(liberty.parse(text))};")
    lines.append("endmodule")
    return "\n".join(lines)


# The latch of an integrated clock gate opens while the clock is low
def _gate_model(cell):
    if cell.gating not in ("latch_posedge", "latch_posedge_precontrol"):
        raise liberty.LibertyError(f"{cell.name}: statetable without a supported clock gate type")
    flagged = {flag: pin for pin, flags in cell.pin_flags.items() for flag in flags}
    clock = flagged.get("clock_gate_clock_pin")
    enables = [pin for pin, flags in cell.pin_flags.items()
               if flags & {"clock_gate_enable_pin", "clock_gate_test_pin"}]
    internal = [pin for pin, direction in cell.pins.items() if direction == "internal"]
    if not clock or not enables or len(internal) != 1:
        raise liberty.LibertyError(f"{cell.name}: clock gate pins not recognized")
    return [f"  reg {internal[0]};",
            f"  always_latch if (!{clock}) {internal[0]} = {' | '.join(enables)};"]


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of Liberty cells.")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, .gz allowed")
    parser.add_argument("--cells", required=True, help="file with the cell names to model, one a line")
    parser.add_argument("--models", action="append", default=[], help="Verilog file whose modules are given")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # A cell that no instance connects, such as a tap, gets an empty module
    wanted = set()
    unconnected = set()
    with open(arguments.cells) as handle:
        for line in handle:
            words = line.split()
            if words:
                (unconnected if words[1:] == ["unconnected"] else wanted).add(words[0])
    given = set()
    for path in arguments.models:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] == "module":
                    given.add(words[1].split("(")[0].split("#")[0])
    wanted -= given
    unconnected -= given

    try:
        cells = liberty.read(arguments.liberty, wanted)
        missing = sorted(wanted - set(cells))
        if missing:
            print(f"MODELS ERROR: no Liberty cell for {len(missing)} cells, such as {', '.join(missing[:5])}")
            return 2
        text = "\n\n".join([model(cells[name]) for name in sorted(wanted)] +
                             [f"module {name};\nendmodule" for name in sorted(unconnected)])
    except liberty.LibertyError as error:
        print(f"MODELS ERROR: {error}")
        return 2

    with open(arguments.output, "w") as handle:
        handle.write("// Generated from Liberty\n" + text + "\n")
    print(f"Wrote {len(wanted) + len(unconnected)} cell models to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
