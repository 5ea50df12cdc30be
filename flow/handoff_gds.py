#!/usr/bin/env python3
"""Copy a GDS with the dates of its library and structures cleared."""

import sys

# The flow's stream is kept byte for byte apart from the dates, so the
# hand-off GDS stays the layout that sign-off read while its sha256 only
# changes with the layout.
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_gds.py FLOW_GDS HANDOFF_GDS", file=sys.stderr)
        return 1
    with open(sys.argv[1], "rb") as stream:
        data = bytearray(stream.read())

    position = 0
    cleared = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            print(f"handoff_gds: {sys.argv[1]}: broken record at byte {position}", file=sys.stderr)
            return 1
        if record in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
            cleared += 1
        position += length
        if record == ENDLIB:
            break
    else:
        print(f"handoff_gds: {sys.argv[1]} has no ENDLIB record", file=sys.stderr)
        return 1

    with open(sys.argv[2], "wb") as stream:
        stream.write(data)
    print(f"handoff_gds: {sys.argv[2]} written with the dates of {cleared} records cleared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
