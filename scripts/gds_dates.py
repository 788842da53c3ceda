#!/usr/bin/env python3
"""Clear the dates of a GDS library and its cells in place.

The stream writer stamps the library and every cell with the time of writing, so two builds of
one layout differ only there. The dates are set to zero so that a release build can be compared
by its checksum.
"""

import struct
import sys

DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
DATE_BYTES = 24


def clear_dates(path):
    cleared = 0
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        while offset < len(data):
            if offset + 4 > len(data):
                raise SystemExit(f"gds_dates: {path} ends inside a record header at byte {offset}")
            length, record = struct.unpack_from(">HB", data, offset)
            if length < 4:
                raise SystemExit(f"gds_dates: {path} has a record of length {length} at byte {offset}")
            if record in DATED_RECORDS:
                if length != 4 + DATE_BYTES:
                    raise SystemExit(f"gds_dates: {DATED_RECORDS[record]} of length {length} at byte {offset}")
                data[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
                cleared += 1
            if record == 0x04:
                break
            offset += length
        else:
            raise SystemExit(f"gds_dates: {path} has no ENDLIB record")
        stream.seek(0)
        stream.write(data)
    return cleared


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: gds_dates.py FILE.gds")
    cleared = clear_dates(sys.argv[1])
    if cleared == 0:
        raise SystemExit(f"gds_dates: no dated record in {sys.argv[1]}")
    print(f"gds_dates: cleared the dates of {cleared} records in {sys.argv[1]}")


if __name__ == "__main__":
    main()
