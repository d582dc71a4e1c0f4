#!/usr/bin/env python3
# Release output digests

import argparse
import hashlib
import mmap
import os
import shlex
import struct
import sys
from multiprocessing import Pool

LEVEL_FILES = ("synth.v", "final.def", "final.odb", "final.v", "final.gds")

# Level folders, lane view folders and hand-off folders of each release, under the build folder
RELEASES = {
    "1.0": (("lane_receiver", "kolding_cal"), ("lane_receiver/views",), ("handoff",)),
    "1.1": (("kolding_cal_eco",), (), ("handoff-1.1",)),
    "1.2": (("grade/build/lane_receiver", "grade/build/kolding_cal"), ("grade/build/lane_receiver/views",),
            ("handoff-1.2",)),
    "1.3": (("lowpower/build/kolding_cal",), (), ("handoff-1.3",)),
    "1.4": (("spare/build/kolding_cal",), (), ("handoff-1.4",)),
    "1.4.1": (("clip",), (), ("handoff-1.4.1",)),
    "1.4.2": (("repair",), (), ("handoff-1.4.2",)),
}

GDS_HEADER = 0x00
GDS_BGNLIB = 0x01
GDS_ENDLIB = 0x04
GDS_BGNSTR = 0x05
DATE_LENGTH = 24


def say(text):
    print(f"release_digests: {text}", flush=True)


class BadFile(Exception):
    pass


def release_parts(releases):
    levels, views, handoffs = [], [], []
    for release in releases:
        release_levels, release_views, release_handoffs = RELEASES[release]
        levels += release_levels
        views += release_views
        handoffs += release_handoffs
    return levels, views, handoffs


def release_files(build, releases):
    levels, view_folders, handoff_folders = release_parts(releases)
    found = []
    for level in levels:
        for name in LEVEL_FILES:
            path = os.path.join(level, name)
            if os.path.isfile(os.path.join(build, path)):
                found.append(path)

    for folder in view_folders:
        views = os.path.join(build, folder)
        if os.path.isdir(views):
            for name in os.listdir(views):
                if os.path.isfile(os.path.join(views, name)):
                    found.append(os.path.join(folder, name))

    # Take the hand-off views without logs and read-back
    for folder in handoff_folders:
        for root, dirs, files in os.walk(os.path.join(build, folder)):
            dirs[:] = [name for name in dirs if name != "readback"]
            for name in files:
                if not name.endswith(".log"):
                    found.append(os.path.relpath(os.path.join(root, name), build))

    return sorted(found)


def kind_of(path):
    return "gds" if path.endswith(".gds") else "bytes"


def bytes_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The GDS writer stamps the time of writing into the modification and access dates of BGNLIB and
# every BGNSTR. Hash those 24 bytes as zeros, so that two writes of one layout match.
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        if os.fstat(stream.fileno()).st_size == 0:
            raise BadFile("empty GDS")
        data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
    view = memoryview(data)
    size = len(data)
    offset = 0
    hashed = 0
    records = 0
    dates = 0
    ended = False

    # Walk the records
    while offset < size:
        if offset + 4 > size:
            raise BadFile(f"record header cut off at byte {offset}")
        length, record_type = struct.unpack_from(">HB", data, offset)
        if records == 0 and record_type != GDS_HEADER:
            raise BadFile("first record is not HEADER")
        if length < 4 or length % 2:
            raise BadFile(f"record length {length} at byte {offset}")
        if offset + length > size:
            raise BadFile(f"record at byte {offset} runs past the end of the file")
        if record_type in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 4 + DATE_LENGTH:
                raise BadFile(f"date record of {length} bytes at byte {offset}")
            digest.update(view[hashed:offset + 4])
            digest.update(bytes(DATE_LENGTH))
            hashed = offset + length
            dates += 1
        offset += length
        records += 1
        if record_type == GDS_ENDLIB:
            ended = True
            break

    if not ended:
        raise BadFile("no ENDLIB record")

    # Allow the zero padding that fills the last block after ENDLIB
    if any(view[offset:]):
        raise BadFile(f"data after ENDLIB at byte {offset}")

    digest.update(view[hashed:])
    view.release()
    data.close()
    return digest.hexdigest(), records, dates


def digest_file(task):
    build, path = task
    full = os.path.join(build, path)
    kind = kind_of(path)
    try:
        if kind == "gds":
            value, records, dates = gds_digest(full)
            note = f"{records} records, {dates} dates zeroed"
        else:
            value = bytes_digest(full)
            note = f"{os.path.getsize(full)} bytes"
        return path, kind, value, note, None
    except (OSError, ValueError, BadFile) as error:
        return path, kind, None, None, str(error)


def read_list(path):
    entries = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise BadFile(f"{path} does not start with its comment line")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("gds", "bytes") or len(fields[1]) != 64:
            raise BadFile(f"{path} line {number} is not 'path digest kind': {line}")
        if fields[0] in entries:
            raise BadFile(f"{path} line {number} lists {fields[0]} twice")
        entries[fields[0]] = (fields[1], fields[2])
    if not entries:
        raise BadFile(f"{path} lists no files")
    return entries


def write(args):
    build = args.build
    levels, view_folders, handoff_folders = release_parts(args.releases)
    paths = release_files(build, args.releases)
    expected = [os.path.join(level, name) for level in levels for name in LEVEL_FILES]
    absent = [path for path in expected if path not in paths]
    if absent:
        say(f"FAIL {build} lacks {', '.join(absent)}")
        return 1
    for folder in view_folders + handoff_folders:
        if not any(path.startswith(folder + "/") for path in paths):
            say(f"FAIL {build} has no files in {folder}")
            return 1

    say(f"digesting {len(paths)} files of releases {', '.join(args.releases)} under {build} with {args.jobs} processes")
    lines = []
    failed = False
    with Pool(args.jobs) as pool:
        for path, kind, value, note, error in pool.imap(digest_file, [(build, path) for path in paths]):
            if error:
                say(f"ERROR {path}: {error}")
                failed = True
                continue
            say(f"{kind:5} {path} ({note})")
            lines.append(f"{path}  {value}  {kind}\n")
    if failed:
        say("FAIL no list written")
        return 1

    command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
    with open(args.out, "w") as stream:
        stream.write(f"# Generated by {command}\n")
        if args.note:
            stream.write(f"# {args.note}\n")
        stream.writelines(lines)
    say(f"wrote {len(lines)} digests to {args.out}")
    return 0


def compare(args):
    build = args.build
    try:
        listed = read_list(args.against)
    except (OSError, BadFile) as error:
        say(f"cannot read the list: {error}")
        say("FAIL")
        return 1
    if not os.path.isdir(build):
        say(f"no build folder {build}")
        say("FAIL")
        return 1

    found = release_files(build, args.releases)
    present = [path for path in sorted(listed) if path in found]
    counts = {"same": 0, "DIFFERENT": 0, "MISSING": 0, "EXTRA": 0, "ERROR": 0}
    say(f"comparing {len(listed)} listed files with {build}, {len(found)} found of releases "
        f"{', '.join(args.releases)}, {args.jobs} processes")

    with Pool(args.jobs) as pool:
        for path, kind, value, note, error in pool.imap(digest_file, [(build, path) for path in present]):
            if error:
                status = "ERROR"
                detail = error
            elif (value, kind) == listed[path]:
                status = "same"
                detail = note
            else:
                status = "DIFFERENT"
                detail = f"{kind} digest {value[:16]}, listed {listed[path][1]} {listed[path][0][:16]}"
            counts[status] += 1
            say(f"{status:9} {path} ({detail})")

    for path in sorted(set(listed) - set(found)):
        counts["MISSING"] += 1
        say(f"MISSING   {path}")
    for path in sorted(set(found) - set(listed)):
        counts["EXTRA"] += 1
        say(f"EXTRA     {path}")

    say(", ".join(f"{count} {status.lower()}" for status, count in counts.items()) + f" of {len(listed)} listed")
    passed = counts["same"] == len(listed) and counts["same"] == len(found)
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


parser = argparse.ArgumentParser()
actions = parser.add_subparsers(dest="action", required=True)
write_parser = actions.add_parser("write")
write_parser.add_argument("--build", required=True)
write_parser.add_argument("--out", required=True)
write_parser.add_argument("--note", help="second comment line of the list, such as the run and commit of the build")
compare_parser = actions.add_parser("compare")
compare_parser.add_argument("--build", required=True)
compare_parser.add_argument("--against", required=True)
for action in (write_parser, compare_parser):
    action.add_argument("--jobs", type=int, default=2)
    action.add_argument("--releases", nargs="+", choices=sorted(RELEASES), default=sorted(RELEASES))
args = parser.parse_args()
sys.exit(write(args) if args.action == "write" else compare(args))
