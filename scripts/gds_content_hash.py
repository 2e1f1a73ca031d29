#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the times of writing, which change from run to run; every other byte counts
DATED = {0x01, 0x05}
ENDLIB = 0x04

parser = argparse.ArgumentParser(description="SHA-256 of a GDS file with the times in its BGNLIB and BGNSTR "
                                 "records set to zero")
parser.add_argument("gds", nargs="*")
parser.add_argument("--check", help="a file of 'HASH  PATH' lines, as this script prints them, to compare with")
arguments = parser.parse_args()

expected = {}
if arguments.check:
    for line in open(arguments.check):
        if line.strip():
            value, path = line.split()[:2]
            expected[path] = value
if not arguments.gds + list(expected):
    sys.exit("gds_content_hash: no GDS given")

status = 0
for path in arguments.gds or list(expected):
    digest = hashlib.sha256()
    records = dated = 0
    ended = False
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if len(head) < 4:
                break
            length, kind = struct.unpack(">HB", head[:3])
            if length < 4:
                if length == 0 and ended:
                    break
                print(f"{path}: bad record length {length} at record {records}", file=sys.stderr)
                status = 1
                break
            body = stream.read(length - 4)
            if len(body) != length - 4:
                print(f"{path}: cut short in record {records}", file=sys.stderr)
                status = 1
                break
            if kind in DATED:
                body = bytes(len(body))
                dated += 1
            digest.update(head + body)
            records += 1
            ended = ended or kind == ENDLIB
    if not ended:
        print(f"{path}: no ENDLIB record", file=sys.stderr)
        status = 1
        continue
    print(f"{digest.hexdigest()}  {path}  ({records} records, {dated} with times)")
    if path in expected:
        same = expected[path] == digest.hexdigest()
        print(f"{path}: {'OK' if same else 'FAILED, the recorded hash is ' + expected[path]}")
        status = status or (0 if same else 1)
sys.exit(status)
