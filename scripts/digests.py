#!/usr/bin/env python3
"""Release digests"""

import argparse
import hashlib
import os
import struct
import sys
import tempfile

# GDS record types whose data begins with two time stamps of six 16-bit words each
GDS_DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
GDS_STAMP_BYTES = 24

# The files of one release, by level, relative to the project's root
RELEASES = {
    "1.0": {
        "core": "build/tcr_core",
        "core_synth": "build/tcr_core/synth/tcr_core.v",
        "chip": "build/tcr_chip",
    },
    "1.1": {
        "core": "build/tcr_core_eco",
        "core_synth": "build/tcr_core_eco/synth/tcr_core.v",
        "chip": "build/tcr_chip_eco",
    },
    "2.0": {
        "core": "build/tcr_core_lp",
        "core_synth": "build/tcr_core_lp/synth/tcr_core.v",
        "chip": "build/tcr_chip_lp",
    },
    "3.0": {
        "core": "build/tcr_core_140",
        "core_synth": "build/tcr_core_140/synth/tcr_core.v",
        "chip": "build/tcr_chip_140",
    },
    "3.1": {
        "core": "build/tcr_core_31",
        "core_synth": "build/tcr_core_31/synth/tcr_core.v",
        "chip": "build/tcr_chip_31",
    },
    # 3.2's partition is 3.1's, the same build
    "3.2": {
        "core": "build/tcr_core_31",
        "core_synth": "build/tcr_core_31/synth/tcr_core.v",
        "chip": "build/tcr_chip_32",
    },
}


def release_files(release):
    paths = RELEASES[release]
    core = paths["core"]
    chip = paths["chip"]
    files = [
        paths["core_synth"],
        f"{core}/final.v",
        f"{core}/final.def",
        f"{core}/final.gds",
        f"{core}/views/tcr_core.lef",
        f"{core}/views/tcr_core.v",
    ]
    for corner in ("slow", "typ", "fast"):
        files.append(f"{core}/views/tcr_core_{corner}.spef")
    for corner in ("slow", "typ", "fast"):
        files.append(f"{core}/views/tcr_core_{corner}.lib")
    files += [f"{core}/scan_chains.txt", f"{core}/scan_order.txt"]
    files += [f"{chip}/final.v", f"{chip}/final.def", f"{chip}/final.gds"]
    for corner in ("slow", "typ", "fast"):
        files.append(f"{chip}/final_{corner}.spef")
    return files


def gds_digest(path):
    """SHA-256 of a GDS stream with the time stamps of its library and structures set to zero"""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    start = 0
    size = len(data)
    stamps = 0
    while position < size:
        if position + 4 > size:
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > size:
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if record in GDS_DATED_RECORDS:
            if length < 4 + GDS_STAMP_BYTES:
                raise ValueError(f"{path}: {GDS_DATED_RECORDS[record]} too short at byte {position}")
            digest.update(data[start:position + 4])
            digest.update(bytes(GDS_STAMP_BYTES))
            start = position + 4 + GDS_STAMP_BYTES
            stamps += 1
        position += length
        if record == 0x04:
            break
    digest.update(data[start:size])
    if not stamps:
        raise ValueError(f"{path}: no BGNLIB record, not a GDS stream")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_record(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == ["release", "file", "sha256"]:
                continue
            if len(fields) != 3 or len(fields[2]) != 64:
                raise ValueError(f"{path}:{number}: cannot read the line '{line}'")
            rows.append(fields)
    return rows


def write_record(path, releases, root, note):
    """Write the digests of the given releases, keeping the rows and notes of the others already recorded"""
    header = [
        "# SHA-256 digests of the released databases, written by scripts/digests.py record",
        "# A GDS digest is taken with the time stamps of BGNLIB and BGNSTR set to zero.",
    ]
    notes = []
    kept = []
    if os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                line = line.rstrip("\n")
                if line.startswith("# ") and line not in header:
                    if not any(line.startswith(f"# {release}: ") for release in releases):
                        notes.append(line)
        kept = [row for row in read_record(path) if row[0] not in releases]
    rows = list(kept)
    for release in releases:
        notes.append(f"# {release}: {note}")
        for name in release_files(release):
            print(f"digests: {release} {name}", flush=True)
            rows.append([release, name, file_digest(os.path.join(root, name))])
    order = sorted(RELEASES)
    rows.sort(key=lambda row: order.index(row[0]) if row[0] in order else len(order))
    lines = header[:1] + notes + header[1:] + ["release\tfile\tsha256"]
    lines += ["\t".join(row) for row in rows]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"digests: wrote {path}")


def check_record(path, releases, root, files_of=release_files):
    rows = [row for row in read_record(path) if row[0] in releases]
    failures = 0
    equal = 0
    for release in releases:
        listed = {name for rel, name, _ in rows if rel == release}
        for name in files_of(release):
            if name not in listed:
                print(f"digests: FAIL {release} {name} has no recorded digest")
                failures += 1
    for release, name, recorded in rows:
        full = os.path.join(root, name)
        if not os.path.isfile(full):
            print(f"digests: FAIL {release} {name} was not built")
            failures += 1
            continue
        try:
            built = file_digest(full)
        except ValueError as error:
            print(f"digests: FAIL {release} {name}: {error}")
            failures += 1
            continue
        if built == recorded:
            print(f"digests: equal {release} {name} {built[:16]}")
            equal += 1
        else:
            print(f"digests: FAIL {release} {name} differs: built {built[:16]}, recorded {recorded[:16]}")
            failures += 1
    if not rows:
        print(f"digests: FAIL no rows for release {', '.join(releases)} in {path}")
        failures += 1
    print(f"digests: {equal} passed, {failures} failed")
    return 1 if failures else 0


def gds_stream(stamp, payload):
    """A small GDS stream with the given time stamp word in both dated records"""
    def record(kind, datatype, body):
        return struct.pack(">HBB", 4 + len(body), kind, datatype) + body
    stamps = struct.pack(">12H", *([stamp] * 12))
    return b"".join([
        record(0x00, 0x02, struct.pack(">H", 600)),
        record(0x01, 0x02, stamps),
        record(0x02, 0x06, b"LIB\0"),
        record(0x05, 0x02, stamps),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00, b""),
        record(0x0D, 0x02, struct.pack(">H", payload)),
        record(0x11, 0x00, b""),
        record(0x07, 0x00, b""),
        record(0x04, 0x00, b""),
    ])


def self_test(folder):
    """Record two files, then show that new time stamps pass and a changed byte fails"""
    os.makedirs(folder, exist_ok=True)
    work = tempfile.mkdtemp(dir=folder)
    gds = os.path.join(work, "block.gds")
    text = os.path.join(work, "block.def")
    with open(gds, "wb") as stream:
        stream.write(gds_stream(2026, 7))
    with open(text, "w") as stream:
        stream.write("DESIGN block ;\nEND DESIGN\n")
    record = os.path.join(work, "record.tsv")
    with open(record, "w") as stream:
        stream.write("release\tfile\tsha256\n")
        for name in (gds, text):
            stream.write(f"test\t{os.path.basename(name)}\t{file_digest(name)}\n")
    def files_of(release):
        return ["block.gds", "block.def"]

    print("digests self-test: the recorded files as written")
    if check_record(record, ["test"], work, files_of):
        print("digests self-test: FAIL, the unchanged files did not pass")
        return 1
    print("digests self-test: the GDS written again at another time")
    with open(gds, "wb") as stream:
        stream.write(gds_stream(2027, 7))
    if check_record(record, ["test"], work, files_of):
        print("digests self-test: FAIL, a new time stamp alone failed")
        return 1
    print("digests self-test: one layer number changed in the GDS")
    with open(gds, "wb") as stream:
        stream.write(gds_stream(2027, 8))
    if not check_record(record, ["test"], work, files_of):
        print("digests self-test: FAIL, the changed GDS passed")
        return 1
    with open(gds, "wb") as stream:
        stream.write(gds_stream(2026, 7))
    print("digests self-test: one line changed in the DEF")
    with open(text, "w") as stream:
        stream.write("DESIGN block ;\nEND DESIGN \n")
    if not check_record(record, ["test"], work, files_of):
        print("digests self-test: FAIL, the changed DEF passed")
        return 1
    print("digests self-test: passed, a changed file fails and a new time stamp does not")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Release digests")
    parser.add_argument("action", choices=["record", "check", "self-test"])
    parser.add_argument("--record", default="runs/digests.tsv")
    parser.add_argument("--release", action="append", choices=sorted(RELEASES))
    parser.add_argument("--root", default=".")
    parser.add_argument("--note", default="")
    parser.add_argument("--folder", default="build/digests_self_test")
    args = parser.parse_args()
    if args.action == "self-test":
        return self_test(args.folder)
    releases = args.release or sorted(RELEASES)
    if args.action == "record":
        write_record(args.record, releases, args.root, args.note)
        return 0
    return check_record(args.record, releases, args.root)


if __name__ == "__main__":
    sys.exit(main())
