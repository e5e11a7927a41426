#!/usr/bin/env python3
"""Pin activities of a netlist in time windows of a VCD, written as one SAIF per window.

Usage: power_saif.py --netlist N --vcd V --scope power_tb.bench.dut --period-ns P
                     --window NAME START_NS END_NS [--window ...] --out-dir DIR
"""
import argparse
import re
import sys
from pathlib import Path

REGIONS = ("fir", "loops", "adapt", "capture", "coef")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = Path(path).read_text()
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "wire", "input", "output", "assign"):
            continue
        pins = []
        for pin, net in pin_pattern.findall(body):
            net = net.strip()
            if not net or re.match(r"^\d+'[bh]", net):
                continue
            pins.append((pin, net_key(net)))
        instances.append((cell, net_key(name), pins))
    if not instances:
        sys.exit(f"no instances in {path}")
    return instances


class Signal:
    __slots__ = ("names", "width", "value", "last", "toggles", "ones")

    def __init__(self, width):
        self.names = []
        self.width = width
        self.value = "x" * width
        self.last = 0
        self.toggles = [0] * width
        self.ones = [0] * width


def read_vcd(path, scope, boundaries):
    """Cumulative toggles and time at 1 of every bit in scope, sampled at each boundary tick."""
    signals = {}
    tick_ns = None
    stack = []
    with open(path) as vcd:
        header = []
        for line in vcd:
            header.extend(line.split())
            if "$enddefinitions" in line:
                break
        position = 0
        while position < len(header):
            word = header[position]
            stop = header.index("$end", position + 1) if word.startswith("$") and word != "$end" else position
            fields = header[position + 1:stop]
            position = stop + 1
            if word == "$timescale":
                match = re.match(r"(\d+)([a-z]+)$", "".join(fields))
                if not match or match.group(2) not in UNITS:
                    sys.exit(f"cannot read the VCD timescale {' '.join(fields)}")
                tick_ns = int(match.group(1)) * UNITS[match.group(2)]
            elif word == "$scope":
                stack.append(fields[1])
            elif word == "$upscope":
                stack.pop()
            elif word == "$var" and ".".join(stack) == scope:
                width, code, name = int(fields[1]), fields[2], fields[3]
                signal = signals.get(code)
                if signal is None:
                    signal = signals[code] = Signal(width)
                if len(fields) > 4:
                    numbers = [int(bit) for bit in re.findall(r"-?\d+", fields[4])]
                    msb, lsb = (numbers[0], numbers[-1])
                    step = -1 if msb >= lsb else 1
                    signal.names.append([f"{name}[{bit}]" for bit in range(msb, lsb + step, step)])
                elif width == 1:
                    signal.names.append([name])
                else:
                    signal.names.append([f"{name}[{bit}]" for bit in range(width - 1, -1, -1)])
        if tick_ns is None:
            sys.exit("the VCD has no timescale")
        if not signals:
            sys.exit(f"the VCD has no signals in scope {scope}")

        marks = sorted((round(ns / tick_ns), index) for index, ns in enumerate(boundaries))
        samples = [None] * len(boundaries)
        pending = 0
        now = 0

        def sample(tick):
            taken = {}
            for code, signal in signals.items():
                ones = list(signal.ones)
                for bit, value in enumerate(signal.value):
                    if value == "1":
                        ones[bit] += tick - signal.last
                taken[code] = (list(signal.toggles), ones)
            return taken

        for line in vcd:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                while pending < len(marks) and marks[pending][0] <= now:
                    samples[marks[pending][1]] = sample(marks[pending][0])
                    pending += 1
                if pending == len(marks):
                    break
                continue
            if head in "01xzXZ":
                code, value = line[1:].strip(), head.lower()
            elif head in "bB":
                bits, code = line[1:].split()
                value = bits.lower()
            else:
                continue
            signal = signals.get(code)
            if signal is None:
                continue
            if len(value) < signal.width:
                fill = value[0] if value[0] in "xz" else "0"
                value = fill * (signal.width - len(value)) + value
            old = signal.value
            elapsed = now - signal.last
            if signal.width == 1:
                if old == "1":
                    signal.ones[0] += elapsed
                if old != value and old in "01" and value in "01":
                    signal.toggles[0] += 1
            else:
                for bit in range(signal.width):
                    if old[bit] == "1":
                        signal.ones[bit] += elapsed
                    if old[bit] != value[bit] and old[bit] in "01" and value[bit] in "01":
                        signal.toggles[bit] += 1
            signal.value = value
            signal.last = now
    if pending < len(marks):
        sys.exit(f"the VCD ends at {now * tick_ns:.3f} ns, before the window boundary at "
                 f"{marks[pending][0] * tick_ns:.3f} ns")

    bits = {}
    for code, signal in signals.items():
        for names in signal.names:
            for bit, name in enumerate(names):
                bits[name] = (code, bit)
    return bits, samples, tick_ns


def saif_name(name):
    return re.sub(r"([()\\\s])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--window", nargs=3, action="append", metavar=("NAME", "START_NS", "END_NS"), required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    windows = []
    for name, start, end in args.window:
        start, end = float(start), float(end)
        if not end > start >= 0:
            sys.exit(f"window {name} from {start} to {end} ns is empty")
        windows.append((name, start, end))

    instances = read_netlist(args.netlist)
    boundaries = [time for _, start, end in windows for time in (start, end)]
    bits, samples, tick_ns = read_vcd(args.vcd, args.scope, boundaries)

    # Every connected pin of a standard cell must find its net in the dump.
    missing = sorted({net for cell, _, pins in instances if cell != "fakeram_256x64"
                      for _, net in pins if net not in bits})
    if missing:
        sys.exit(f"{len(missing)} nets of the netlist are not in the VCD, for example {', '.join(missing[:5])}")

    gates = {}
    for cell, name, pins in instances:
        for region in REGIONS:
            if name == f"u_clocking.u_gate_{region}.u_cell":
                gates[region] = dict(pins).get("GCLK")
    if sorted(gates) != sorted(REGIONS) or None in gates.values():
        sys.exit("the five regional clock gates or their GCLK nets are not in the netlist")

    multiplier = round(tick_ns * 1e3)
    if multiplier not in (1, 10, 100) or abs(multiplier - tick_ns * 1e3) > 1e-9:
        sys.exit(f"a VCD tick of {tick_ns} ns has no SAIF timescale")

    out = Path(args.out_dir)
    for index, (window, start, end) in enumerate(windows):
        first, last = samples[2 * index], samples[2 * index + 1]
        duration = round(end / tick_ns) - round(start / tick_ns)

        def activity(net):
            code, bit = bits[net]
            toggles = last[code][0][bit] - first[code][0][bit]
            ones = last[code][1][bit] - first[code][1][bit]
            return toggles, ones

        lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "rdc")',
                 '(PROGRAM_NAME "power_saif.py")', "(DIVIDER / )", f"(TIMESCALE {multiplier} ps)",
                 f"(DURATION {duration})", "(INSTANCE dut"]
        count = 0
        for cell, name, pins in instances:
            if cell == "fakeram_256x64" or not pins:
                continue
            lines.append(f"  (INSTANCE {saif_name(name)}")
            lines.append("    (NET")
            for pin, net in pins:
                toggles, ones = activity(net)
                lines.append(f"      ({pin} (T0 {duration - ones}) (T1 {ones}) (TX 0) (TC {toggles}))")
                count += 1
            lines.append("    )")
            lines.append("  )")
        lines.append(")")
        lines.append(")")
        (out / f"{window}.saif").write_text("\n".join(lines) + "\n")

        # The window must see one sclk edge a period, or the times and the dump disagree.
        cycles = (end - start) / args.period_ns
        sclk_toggles, _ = activity("sclk")
        if abs(sclk_toggles / 2 - cycles) > 2:
            sys.exit(f"{window}: {sclk_toggles / 2:.0f} sclk edges in a window of {cycles:.0f} periods")
        print(f"{window}: {start:.3f} to {end:.3f} ns, {cycles:.0f} sclk cycles, {count} pins, "
              f"sclk {sclk_toggles / 2:.0f} rising edges")
        for region in REGIONS:
            toggles, _ = activity(gates[region])
            print(f"  {region:8s} gated clock {toggles / 2:6.0f} rising edges ({gates[region]})")
        (out / f"{window}.pins").write_text(f"{count}\n")


if __name__ == "__main__":
    main()
