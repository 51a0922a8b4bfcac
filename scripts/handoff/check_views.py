#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import sys

# Corners with their supply voltage
CORNERS = {"ss_100C_1v60": 1.60, "tt_025C_1v80": 1.80, "ff_n40C_1v95": 1.95}
MODES = ["cruise", "approach", "shift"]


def gds_ok(path):
    # A GDS stream opens with its HEADER record: length 6, type 0x0002
    with open(path, "rb") as handle:
        return handle.read(4) == b"\x00\x06\x00\x02", "no GDS header record"


def text_ok(*patterns):
    def check(path):
        missing = [re.compile(pattern) for pattern in patterns]
        with open(path, encoding="latin-1") as handle:
            for line in handle:
                missing = [pattern for pattern in missing if not pattern.search(line)]
                if not missing:
                    return True, ""
        return False, f"no line matches {missing[0].pattern!r}"
    return check


# Ports that must have arcs in a timing model, on the core clock and on clk_host
TIMED_PORTS = ["fft_valid", "fft_data[0]", "slope_word[0]", "gain_update", "host_ready", "host_data[63]"]


def model_ok(corner):
    def check(path):
        timed = set()
        pin = None
        library = None
        voltage = None
        with open(path, encoding="latin-1") as handle:
            for line in handle:
                match = re.match(r'^library\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    library = match.group(1)
                match = re.match(r"^\s*nom_voltage\s*:\s*([0-9.]+)", line)
                if match:
                    voltage = float(match.group(1))
                match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                elif pin is not None and re.match(r"^\s*timing\s*\(", line):
                    timed.add(pin)
        if library != f"trk_{corner}":
            return False, f"library {library}, expected trk_{corner}"

        # The voltage shows which cell library the session had loaded
        if voltage is None or abs(voltage - CORNERS[corner]) > 0.001:
            return False, f"nominal voltage {voltage}, expected {CORNERS[corner]:.2f}"
        missing = [port for port in TIMED_PORTS if port not in timed]
        if missing:
            return False, f"no timing arc at {', '.join(missing)}"
        return True, ""
    return check


def sdc_ok(mode):
    mode_line = re.compile(rf"^set trk_mode {mode}$")
    clock_line = re.compile(r"^\s*create_clock\b")
    source_line = re.compile(r"^\s*source\s+constraints/")

    def check(path):
        found = set()
        with open(path, encoding="latin-1") as handle:
            for line in handle:
                if source_line.search(line):
                    return False, f"still sources {line.split()[1]}"
                if mode_line.search(line):
                    found.add("mode")
                if clock_line.search(line):
                    found.add("clock")
        if found != {"mode", "clock"}:
            return False, f"no {'create_clock' if 'mode' in found else 'set trk_mode ' + mode}"
        return True, ""
    return check


def netlist_ok(power):
    def check(path):
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
        if not re.search(r"^module trk\b", text, re.MULTILINE) or not re.search(r"^endmodule\b", text, re.MULTILINE):
            return False, "no module trk"
        if power and not re.search(r"\.VPWR\(", text):
            return False, "no power pin connection"

        # An instance named like a wire stops every simulator and parser
        wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.MULTILINE))
        instances = set(re.findall(r"^\s*\w+\s+(\S+)\s*\(\.", text, re.MULTILINE))
        both = sorted(wires & instances)
        if both:
            return False, f"{len(both)} instances named like wires, such as {both[0]}"
        return True, ""
    return check


def expected_views():
    views = {
        "trk.gds": gds_ok,
        "trk.lef": text_ok(r"^MACRO trk\b", r"^\s*PIN clk_hi\b", r"^END trk\b"),
        "trk.v": netlist_ok(power=False),
        "trk.pg.v": netlist_ok(power=True),
    }
    for corner in CORNERS:
        views[f"trk_{corner}.lib"] = model_ok(corner)
        views[f"trk_{corner}.spef"] = text_ok(r'^\*DESIGN "trk"', r"^\*D_NET\b")
    for mode in MODES:
        views[f"trk_{mode}.sdc"] = sdc_ok(mode)
    return views


def main():
    parser = argparse.ArgumentParser(description="Check that every hand-off view is written and not empty.")
    parser.add_argument("views", help="folder of the views")
    args = parser.parse_args()

    failed = 0
    for name, check in expected_views().items():
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            print(f"FAIL {name}: missing")
            failed += 1
            continue
        size = os.path.getsize(path)
        if size == 0:
            print(f"FAIL {name}: empty")
            failed += 1
            continue
        good, reason = check(path)
        if not good:
            print(f"FAIL {name}: {size} bytes, {reason}")
            failed += 1
            continue
        print(f"ok   {name}: {size} bytes")
    total = len(expected_views())
    if failed:
        print(f"handoff views: {failed} of {total} missing, empty or incomplete in {args.views}")
        return 1
    print(f"handoff views: all {total} written in {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
