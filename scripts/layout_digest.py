#!/usr/bin/env python3
"""SHA-256 digests of a routed DEF and its GDS, written to a record or checked against one."""

import argparse
import hashlib
import struct
import sys

# GDS records whose last twelve two-byte fields are the write and access dates
DATED_RECORDS = {0x0102, 0x0502}


class Failure(Exception):
    pass


def def_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def gds_digest(path):
    """The stream's digest with the library and structure dates set to zero."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    dated = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise Failure(f"{path}: stream cut short at byte {position}")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise Failure(f"{path}: record of length {length} at byte {position}")
        if record in DATED_RECORDS:
            if length != 28:
                raise Failure(f"{path}: dated record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if record == 0x0400:
            ended = True
            break
    if not ended or position > len(data):
        raise Failure(f"{path}: stream cut short, no end of library")
    if dated == 0:
        raise Failure(f"{path}: no library header")
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--write", help="record to write")
    parser.add_argument("--note", default="", help="line for the record's header")
    parser.add_argument("--check", help="record to compare with")
    arguments = parser.parse_args()
    try:
        digests = {"def": def_digest(arguments.def_path), "gds": gds_digest(arguments.gds)}
        for kind, value in digests.items():
            print(f"{kind} {value}")
        if arguments.write:
            with open(arguments.write, "w") as out:
                out.write("# Written by scripts/layout_digest.py. The GDS digest is taken with the\n")
                out.write("# stream's write dates set to zero.\n")
                if arguments.note:
                    out.write(f"# {arguments.note}\n")
                for kind, value in digests.items():
                    out.write(f"{kind} {value}\n")
        if arguments.check:
            recorded = {}
            with open(arguments.check) as handle:
                for line in handle:
                    if line.startswith("#") or not line.strip():
                        continue
                    fields = line.split()
                    if len(fields) != 2 or fields[0] not in digests:
                        raise Failure(f"{arguments.check}: cannot read line {line.strip()!r}")
                    recorded[fields[0]] = fields[1]
            if set(recorded) != set(digests):
                raise Failure(f"{arguments.check}: records {sorted(recorded)}, not def and gds")
            differ = [kind for kind in digests if digests[kind] != recorded[kind]]
            if differ:
                raise Failure(f"layout_digest: {' and '.join(differ)} differ from {arguments.check}")
            print(f"layout_digest: the DEF and GDS equal the record {arguments.check}")
    except (Failure, OSError) as error:
        sys.exit(str(error))


if __name__ == "__main__":
    main()
