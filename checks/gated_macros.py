import argparse
import sys

from netlist import NetlistError, clock_network, connect, platform_liberty, read_liberty, read_verilog

MACRO_CLOCK_PINS = ("rclk", "wclk", "clk")


def tied(instance, pin):
    return instance["pins"].get(pin, [None])[0] in ("1'b1",)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--expect", type=int, required=True, help="macro clock pins that must sit behind a gate")
    options = parser.parse_args()

    try:
        cells = read_liberty(platform_liberty("TT"))
        design = read_verilog(options.netlist)
        gate_of, tree = clock_network(design, cells, options.clock)
        drivers, loads = connect(design, cells)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    # gated pins
    # a pin counts when the clock reaches it through buffers behind exactly one gate, whose enable is no constant
    # and which clocks that pin alone
    print(f"netlist {options.netlist}")
    failures = []
    gated = 0
    served = {}
    for name, instance in sorted(design["instances"].items()):
        cell = cells.get(instance["master"])
        if cell is None or cell["kind"] != "memory":
            continue
        for pin in MACRO_CLOCK_PINS:
            if pin not in instance["pins"]:
                continue
            net = instance["pins"][pin][0]
            if net not in gate_of:
                failures.append(f"{name}/{pin} on net {net}, which the clock does not reach")
                continue
            gate = gate_of[net]
            if gate is None:
                failures.append(f"{name}/{pin} on net {net}, an ungated net of the clock")
                continue
            gate_instance = design["instances"][gate]
            if tied(gate_instance, "ENA"):
                failures.append(f"{name}/{pin} behind {gate}, whose enable is tied high")
                continue
            served.setdefault(gate, []).append(f"{name}/{pin}")
            gated += 1
            print(f"ok {name}/{pin} behind {gate} ({gate_instance['master']})")
    for gate, pins in sorted(served.items()):
        if len(pins) > 1:
            failures.append(f"{gate} clocks {len(pins)} macro pins: {' '.join(pins)}")
    if gated != options.expect:
        failures.append(f"{gated} gated macro clock pins, {options.expect} expected")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"gated macro clock pins: {gated} of {options.expect} expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
