#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# PLANTED FAULTS
# Each pattern must match bank_alu.sv exactly once, so that a change of the RTL
# that moves the text stops the check instead of planting nothing.
FAULTS = [
    ("xor-as-or", "or in place of xor",
     r"current \^ operand", "current | operand"),
    ("fetch-or-hides-old", "fetch-or on a hash entry returns 0 like or",
     r"(?m)^( {12}OP_AND, OP_OR, OP_XOR): begin$", r"\1, OP_FETCH_OR: begin"),
    ("exchange-no-write", "exchange does not write a hash entry",
     r"decide\.write       = hit;", "decide.write       = hit && code != OP_EXCHANGE;"),
    ("highest-free-way", "an insert takes the highest free way",
     r"for \(int i = 3; i >= 0; i--\)", "for (int i = 0; i <= 3; i++)"),
    ("delete-keeps-valid", "delete leaves the valid bit set",
     r"new_valid  = !\(hash_call && op == OP_DELETE\);", "new_valid  = 1'b1;"),
    ("lookup-takes-operand", "an array lookup loads the operand into the kept value",
     r"(?m)^( {8}OP_LOOKUP): ;$", r"\1: decide.take_new = 1'b1;"),
]


def prove(rtl, work, timeout):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.dirname(work), exist_ok=True)
    log = work + ".log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(["sby", "-f", "-d", work, "verif/formal/alu.sby"], cwd=ROOT,
                                  env=dict(os.environ, ALU_RTL=rtl), stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.time() - started
    text = open(log).read()
    status = open(os.path.join(work, "status")).read().split() if os.path.exists(os.path.join(work, "status")) else []
    failed = sorted(set(re.findall(r"failed assertion alu_check\.(\w+)", text)))
    return code, (status[0] if status else "none"), failed, seconds


def edit_changes_logic(original, copy, work):
    # An edit that passes is compared with the original under a miter, because
    # read_slang drops some edits without a warning (a function that writes a
    # module variable) and such an edit says nothing about the proof.
    script = "\n".join([
        f"read_slang --top bank_alu {original}/engine_pkg.sv {original}/bank_alu.sv",
        "prep -top bank_alu", "rename bank_alu original", "design -stash original",
        f"read_slang --top bank_alu {copy}/engine_pkg.sv {copy}/bank_alu.sv",
        "prep -top bank_alu", "rename bank_alu edited", "design -stash edited",
        "design -copy-from original -as original original",
        "design -copy-from edited -as edited edited",
        "miter -equiv -flatten -make_assert original edited miter",
        "hierarchy -top miter",
        "sat -prove-asserts miter",
    ])
    open(work + ".ys", "w").write(script + "\n")
    result = subprocess.run(["yosys", "-q", "-l", work + ".miter.log", "-s", work + ".ys"], cwd=ROOT,
                            capture_output=True, text=True)
    text = open(work + ".miter.log").read() if os.path.exists(work + ".miter.log") else ""
    if result.returncode != 0:
        return None
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return False
    if "SAT proof finished - model found: FAIL!" in text:
        return True
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/engine")
    parser.add_argument("--work", default="build/formal/planted")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print("FAIL alu-proof-planted: sby is not on PATH")
        return 1
    source = os.path.join(ROOT, args.rtl, "bank_alu.sv")
    package = os.path.join(ROOT, args.rtl, "engine_pkg.sv")
    if not os.path.exists(source):
        print(f"FAIL alu-proof-planted: no {args.rtl}/bank_alu.sv")
        return 1
    original = open(source).read()
    work = os.path.join(ROOT, args.work)

    # UNMODIFIED COPY
    # A fault can only be judged caught if the copy passes without it.
    code, status, failed, seconds = prove(args.rtl, os.path.join(work, "unmodified"), args.timeout)
    if code != 0 or status != "PASS":
        print(f"FAIL alu-proof-planted: the unmodified copy does not pass (sby status {status})")
        return 1

    # EACH FAULT
    misses = 0
    for name, meaning, pattern, replacement in FAULTS:
        mutated, count = re.subn(pattern, replacement, original)
        if count != 1:
            print(f"FAIL alu-proof-planted {name}: the edit matches {count} places in bank_alu.sv, not one")
            misses += 1
            continue
        copy = os.path.join(work, name + "-rtl")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        shutil.copy2(package, copy)
        open(os.path.join(copy, "bank_alu.sv"), "w").write(mutated)
        code, status, failed, seconds = prove(os.path.relpath(copy, ROOT), os.path.join(work, name), args.timeout)
        if code == 2 and status == "FAIL" and failed:
            print(f"PASS alu-proof-planted {name}: {meaning}, caught by {', '.join(failed)} ({seconds:.0f} s)")
        elif code is None:
            print(f"FAIL alu-proof-planted {name}: {meaning}, no answer within {args.timeout} s")
            misses += 1
        else:
            changed = edit_changes_logic(args.rtl, os.path.relpath(copy, ROOT), os.path.join(work, name))
            verdict = {True: "the edit changes the logic and the proof does not see it",
                       False: "the edited copy is equivalent to the original, so the edit has no effect",
                       None: "the comparison with the original did not finish"}[changed]
            print(f"FAIL alu-proof-planted {name}: {meaning}, not caught (sby exit {code}, status {status}), {verdict}")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
