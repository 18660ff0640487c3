#!/usr/bin/env python3
"""Record-level dump, comparison and time-stamp setting of GDS stream files."""

import argparse
import collections
import datetime
import os
import struct
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
    0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX",
    0x30: "BGNEXTN", 0x31: "ENDEXTN",
}
HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME = 0x00, 0x01, 0x04, 0x05, 0x06
TIME_RECORDS = (BGNLIB, BGNSTR)


class StreamError(Exception):
    pass


def records(data, path):
    """Yield (offset, record type, data type, payload) up to and including ENDLIB."""
    position = 0
    size = len(data)
    first = True
    while True:
        if position + 4 > size:
            raise StreamError(f"{path}: stream ends at byte {position} without ENDLIB")
        length, record_type, data_type = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2:
            raise StreamError(f"{path}: record at byte {position} has length {length}")
        if position + length > size:
            raise StreamError(f"{path}: record at byte {position} runs past the end of the file")
        if first and record_type != HEADER:
            raise StreamError(f"{path}: first record is not HEADER")
        first = False
        yield position, record_type, data_type, data[position + 4:position + length]
        position += length
        if record_type == ENDLIB:
            break
    if any(data[position:]):
        raise StreamError(f"{path}: {size - position} bytes after ENDLIB are not padding")


def decode(record_type, data_type, payload):
    if data_type == 2:
        return list(struct.unpack(f">{len(payload) // 2}h", payload))
    if data_type == 3:
        return list(struct.unpack(f">{len(payload) // 4}i", payload))
    if data_type == 6:
        return bytes(payload).rstrip(b"\0").decode("ascii", "replace")
    if data_type == 5:
        return [real8(payload[index:index + 8]) for index in range(0, len(payload), 8)]
    return bytes(payload).hex()


def real8(raw):
    sign = -1 if raw[0] & 0x80 else 1
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def time_text(values):
    """Modification and access time of a BGNLIB or BGNSTR record"""
    return "{0:04d}-{1:02d}-{2:02d}T{3:02d}:{4:02d}:{5:02d} / {6:04d}-{7:02d}-{8:02d}T{9:02d}:{10:02d}:{11:02d}".format(*values)


def cell_name(data, offset):
    """Name in the STRNAME record that follows a BGNSTR"""
    length, record_type, data_type = struct.unpack_from(">HBB", data, offset)
    if record_type != STRNAME:
        return "(unnamed)"
    return decode(record_type, data_type, data[offset + 4:offset + length])


def read(path):
    with open(path, "rb") as stream:
        return memoryview(stream.read())


def dump(arguments):
    data = read(arguments.file)
    counts = collections.Counter()
    pending = None
    for offset, record_type, data_type, payload in records(data, arguments.file):
        counts[record_type] += 1
        name = RECORD_NAMES.get(record_type, f"0x{record_type:02x}")
        if arguments.all:
            print(f"{offset:10d}  {name:<10} {decode(record_type, data_type, payload)}")
        elif record_type == BGNLIB:
            print(f"{offset:10d}  BGNLIB     {time_text(decode(record_type, data_type, payload))}")
        elif record_type == BGNSTR:
            pending = (offset, decode(record_type, data_type, payload))
        elif record_type == STRNAME and pending:
            print(f"{pending[0]:10d}  BGNSTR     {time_text(pending[1])}  {decode(record_type, data_type, payload)}")
            pending = None
        elif record_type in (HEADER, 0x02, 0x03):
            print(f"{offset:10d}  {name:<10} {decode(record_type, data_type, payload)}")
    print("records: " + ", ".join(f"{RECORD_NAMES.get(key, hex(key))} {value}" for key, value in sorted(counts.items())))
    return 0


def compare(arguments):
    first = read(arguments.first)
    second = read(arguments.second)
    differing = collections.Counter()
    shown = 0
    structure = ""
    total = 0
    pairs = zip(records(first, arguments.first), records(second, arguments.second))
    for (offset, type_a, data_a, payload_a), (_, type_b, data_b, payload_b) in pairs:
        total += 1
        if type_a == STRNAME:
            structure = decode(type_a, data_a, payload_a)
        if type_a != type_b or data_a != data_b:
            print(f"record {total} at byte {offset}: {RECORD_NAMES.get(type_a)} against "
                  f"{RECORD_NAMES.get(type_b)}, the streams no longer line up")
            return 1
        if payload_a == payload_b:
            continue
        differing[type_a] += 1
        if shown < arguments.limit:
            shown += 1
            name = RECORD_NAMES.get(type_a, hex(type_a))
            where = structure or "(library)"
            if type_a == BGNSTR:
                where = cell_name(first, offset + 28)
            if type_a in TIME_RECORDS:
                values = f"{time_text(decode(type_a, data_a, payload_a))}  against  {time_text(decode(type_b, data_b, payload_b))}"
            else:
                values = f"{decode(type_a, data_a, payload_a)}  against  {decode(type_b, data_b, payload_b)}"
            print(f"{offset:10d}  {name:<8} {where}  {values}")
    if len(first) != len(second):
        print(f"lengths differ: {len(first)} against {len(second)} bytes")
        return 1
    print(f"{total} records compared")
    if not differing:
        print("no record differs")
        return 0
    print("differing records: " + ", ".join(f"{RECORD_NAMES.get(key, hex(key))} {value}" for key, value in sorted(differing.items())))
    other = sorted(set(differing) - set(TIME_RECORDS))
    if arguments.ignore_time and not other:
        print("only BGNLIB and BGNSTR time stamps differ")
        return 0
    return 1


def set_time(arguments):
    stamp = datetime.datetime.fromisoformat(arguments.time)
    fields = (stamp.year, stamp.month, stamp.day, stamp.hour, stamp.minute, stamp.second) * 2
    replacement = struct.pack(">12h", *fields)
    data = bytearray(read(arguments.file))
    counts = collections.Counter()
    for offset, record_type, data_type, payload in records(memoryview(data), arguments.file):
        if record_type in TIME_RECORDS:
            if data_type != 2 or len(payload) != 24:
                raise StreamError(f"{arguments.file}: time record at byte {offset} holds {len(payload)} bytes")
            data[offset + 4:offset + 28] = replacement
            counts[record_type] += 1
    if counts[BGNLIB] != 1 or not counts[BGNSTR]:
        raise StreamError(f"{arguments.file}: {counts[BGNLIB]} BGNLIB and {counts[BGNSTR]} BGNSTR records")
    temporary = arguments.file + ".time"
    with open(temporary, "wb") as stream:
        stream.write(data)
    os.replace(temporary, arguments.file)
    print(f"{arguments.file}: library and {counts[BGNSTR]} cells stamped {stamp.isoformat()}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("dump", help="library, cells and their time stamps, or every record")
    command.add_argument("file")
    command.add_argument("--all", action="store_true")
    command.set_defaults(run=dump)
    command = commands.add_parser("compare", help="record by record; exit 1 on any difference")
    command.add_argument("first")
    command.add_argument("second")
    command.add_argument("--ignore-time", action="store_true", help="pass if only BGNLIB and BGNSTR differ")
    command.add_argument("--limit", type=int, default=10, help="differing records to print")
    command.set_defaults(run=compare)
    command = commands.add_parser("set-time", help="rewrite every BGNLIB and BGNSTR time in place")
    command.add_argument("file")
    command.add_argument("--time", required=True, help="ISO time, such as 1970-01-01T00:00:00")
    command.set_defaults(run=set_time)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError, StreamError) as error:
        print(f"gds_records: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
