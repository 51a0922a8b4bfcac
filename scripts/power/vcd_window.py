#!/usr/bin/env python3
"""End a VCD at the close of its activity window."""

import os
import sys


def next_stamp(handle, offset, end):
    """Return the offset and time of the first timestamp line at or after offset."""
    handle.seek(offset)
    if offset > 0:
        handle.readline()
    while handle.tell() < end:
        position = handle.tell()
        line = handle.readline()
        if line.startswith(b"#"):
            return position, int(line[1:])
    return end, None


def main():
    if len(sys.argv) != 4:
        print("usage: vcd_window.py VCD FROM_NS TO_NS")
        print("FAIL vcd_window: missing arguments")
        return 1
    path = sys.argv[1]
    start_ps = round(float(sys.argv[2]) * 1000)
    end_ps = round(float(sys.argv[3]) * 1000)
    if not os.path.isfile(path):
        print(f"FAIL vcd_window: no file {path}")
        return 1

    with open(path, "r+b") as handle:
        size = os.path.getsize(path)

        # Read the definitions
        timescale = False
        body = None
        for line in iter(handle.readline, b""):
            if line.startswith(b"$timescale"):
                timescale = line.split() == [b"$timescale", b"1ps", b"$end"]
            if line.startswith(b"$enddefinitions"):
                body = handle.tell()
                break
        if not timescale:
            print(f"FAIL vcd_window: {path} has no 1 ps timescale")
            return 1
        if body is None:
            print(f"FAIL vcd_window: {path} has no end of definitions")
            return 1

        # Check that the dump opens at the window's start
        _, first = next_stamp(handle, body - 1, size)
        if first is None or abs(first - start_ps) > 1000:
            print(f"FAIL vcd_window: {path} opens at {first} ps, not at {start_ps} ps")
            return 1

        # Find the first timestamp after the window by bisection
        low, high = body, size
        while high - low > 65536:
            middle = (low + high) // 2
            _, time = next_stamp(handle, middle, size)
            if time is None or time > end_ps:
                high = middle
            else:
                low = middle
        position, time = next_stamp(handle, low, size)
        while time is not None and time <= end_ps:
            position, time = next_stamp(handle, position + 1, size)
        if time is None:
            print(f"FAIL vcd_window: {path} ends before {end_ps} ps")
            return 1

        # Cut the dump there and close it at the window's end
        handle.truncate(position)
        handle.seek(position)
        handle.write(f"#{end_ps}\n".encode())

    print(f"vcd_window: {path} cut to {start_ps} to {end_ps} ps, {position >> 20} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
