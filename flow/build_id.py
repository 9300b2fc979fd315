#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

FLOW_FILES = ["constraints/top.lpf", "flow/synth.ys", "flow/synth.sh", "flow/pnr.sh", "flow/seed.txt",
              "flow/floorplan.py"]


def design_files(root):
    found = []
    for folder, _, names in os.walk(os.path.join(root, "rtl")):
        for name in names:
            if name.endswith(".sv"):
                found.append(os.path.relpath(os.path.join(folder, name), root).replace(os.sep, "/"))
    for relative in FLOW_FILES:
        if not os.path.isfile(os.path.join(root, relative)):
            raise FileNotFoundError(f"{relative} is missing")
        found.append(relative)
    return sorted(found, key=lambda path: path.encode())


def build_id(root):
    digest = hashlib.sha256()
    for relative in design_files(root):
        content = open(os.path.join(root, relative), "rb").read()
        digest.update(relative.encode() + b"\0" + str(len(content)).encode() + b"\0" + content)
    return int.from_bytes(digest.digest()[:4], "big")


def main():
    parser = argparse.ArgumentParser(description="Write the build identification package.")
    parser.add_argument("--root", default=".", help="checkout whose design files are digested")
    parser.add_argument("--out", default="build/gen/build_id_pkg.sv")
    args = parser.parse_args()

    try:
        value = build_id(args.root)
    except OSError as error:
        print(f"FAIL build_id: {error}", file=sys.stderr)
        return 1

    text = ("// Digest of the design files, written by flow/build_id.py.\n"
            "package build_id_pkg;\n"
            f"  localparam logic [31:0] BUILD_ID = 32'h{value >> 16:04X}_{value & 0xFFFF:04X};\n"
            "endpackage\n")

    # The package is rewritten only when its text changes, so that nothing
    # downstream sees a newer file with the same value.
    old = open(args.out).read() if os.path.exists(args.out) else None
    if old != text:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        temporary = f"{args.out}.{os.getpid()}"
        open(temporary, "w").write(text)
        os.replace(temporary, args.out)
    print(f"{value:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
