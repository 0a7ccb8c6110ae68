#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_digest.py  Digest of a GDS stream without its dates
# ------------------------------------------------------------------
"""Usage: gds_digest.py GDS                     print the digest
       gds_digest.py --case CASE GDS         the digest of GDS altered by a bad input
       gds_digest.py --check LIST            compare files with their recorded digests
       gds_digest.py --bad-inputs LIST       every tests/cases/gds_digest_* case must fail --check

LIST holds lines 'DIGEST  PATH'. A path ending in .gds is compared by
this digest, any other file by its SHA-256. Exit 0 passes, 1 is a
difference, 2 is a file that could not be read or parsed.
"""

import hashlib
import pathlib
import struct
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Record types whose first 12 shorts are the modification and access
# dates, which a stream writer sets to the time of writing.
BGNLIB = 0x01
BGNSTR = 0x05
XY     = 0x10
ENDLIB = 0x04


class CannotRun(Exception):
    pass


def records(data):
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise CannotRun(f"record header cut off at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise CannotRun(f"record of length {length} at byte {offset} runs past the stream")
        yield offset, length, kind
        offset += length
        if kind == ENDLIB:
            return
    raise CannotRun("no ENDLIB record")


def digest(data):
    body = bytearray(data)
    for offset, length, kind in records(data):
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise CannotRun(f"date record of length {length} at byte {offset}")
            body[offset + 4:offset + 28] = bytes(24)
    return hashlib.sha256(bytes(body)).hexdigest()


def file_digest(path):
    try:
        data = pathlib.Path(path).read_bytes()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if str(path).endswith(".gds"):
        return digest(data)
    return hashlib.sha256(data).hexdigest()


def apply_case(case, data):
    """A case names one alteration: 'xy N' moves the Nth XY record by one unit,
    'cut N' cuts N bytes off the end, 'date' changes only the first date."""
    words = pathlib.Path(case).read_text().split("#")[0].split()
    if not words:
        raise CannotRun(f"{case} names no alteration")
    body = bytearray(data)
    if words[0] == "xy":
        wanted = int(words[1])
        found = [offset for offset, _, kind in records(data) if kind == XY]
        if wanted >= len(found):
            raise CannotRun(f"{case}: the stream has {len(found)} XY records")
        offset = found[wanted] + 4
        value = struct.unpack(">i", body[offset:offset + 4])[0]
        body[offset:offset + 4] = struct.pack(">i", value + 1)
    elif words[0] == "cut":
        del body[len(body) - int(words[1]):]
    elif words[0] == "date":
        offset = next(offset for offset, _, kind in records(data) if kind == BGNLIB)
        body[offset + 4] ^= 0x01
    else:
        raise CannotRun(f"{case}: unknown alteration {words[0]}")
    return bytes(body)


def check(list_file, replace=None):
    faults = 0
    for line in pathlib.Path(list_file).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        recorded, path = line.split()
        if replace and path == replace[0]:
            path = replace[1]
        measured = file_digest(ROOT / path if not pathlib.Path(path).is_absolute() else path)
        if measured == recorded:
            print(f"equal      {path}")
        else:
            print(f"DIFFERENT  {path}: {measured}, recorded {recorded}")
            faults += 1
    return faults


def main(argv):
    if len(argv) == 2 and not argv[1].startswith("--"):
        print(file_digest(argv[1]))
        return 0
    if len(argv) == 4 and argv[1] == "--case":
        print(digest(apply_case(argv[2], pathlib.Path(argv[3]).read_bytes())))
        return 0
    if len(argv) == 3 and argv[1] == "--check":
        faults = check(argv[2])
        print("gds_digest: " + ("pass" if faults == 0 else f"{faults} files differ"))
        return 1 if faults else 0
    if len(argv) == 3 and argv[1] == "--bad-inputs":
        cases = sorted((ROOT / "tests/cases").glob("gds_digest_*.txt"))
        if not cases:
            raise CannotRun("no tests/cases/gds_digest_* case")
        gds_lines = [line.split() for line in pathlib.Path(argv[2]).read_text().splitlines()
                     if line.strip() and not line.startswith("#") and line.split()[1].endswith(".gds")]
        if not gds_lines:
            raise CannotRun(f"{argv[2]} lists no GDS")
        target = gds_lines[0][1]
        status = 0
        with tempfile.TemporaryDirectory() as folder:
            for case in cases:
                altered = pathlib.Path(folder) / (case.stem + ".gds")
                try:
                    altered.write_bytes(apply_case(case, (ROOT / target).read_bytes()))
                    faults = check(argv[2], replace=(target, str(altered)))
                except CannotRun as error:
                    print(f"gds_digest: bad input {case.name} could not be read ({error}), which fails the check")
                    continue
                expected_equal = "date" in case.read_text().split("#")[0]
                if expected_equal and faults == 0:
                    print(f"gds_digest: case {case.name} left the digest unchanged, as a date must")
                elif not expected_equal and faults > 0:
                    print(f"gds_digest: bad input {case.name} caught")
                else:
                    print(f"gds_digest: case {case.name} was judged wrongly")
                    status = 1
        return status
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except CannotRun as error:
        print(f"gds_digest: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
