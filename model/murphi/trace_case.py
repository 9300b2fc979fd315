#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys

# ops in the order of op_at in the model, each with the operands that the model fixes for it
CODES = ["fetch_add", "lookup", "cmpxchg_0_2", "cmpxchg_2_1", "and_1", "or_2", "xor_3",
         "fetch_and_1", "fetch_or_2", "fetch_xor_3", "xchg_2"]
KEYS = ["K0", "K1", "K2", "K3"]
BAD = None              # a bad call in a schedule
BANK_SLOTS = 8          # the replay runs at the size of the bank


def fail(text):
    print(f"trace_case: {text}", file=sys.stderr)
    sys.exit(1)


def offer_call(call):
    if call is BAD:
        return ("bad", "-")
    key, code = call
    return (CODES[code], KEYS[key])


# TRACE
def read_trace(path):
    """Steps of an error trace: rule name, parameters and the full state after the step."""
    with open(path) as handle:
        text = handle.read()
    if "End of the error trace" not in text:
        fail(f"{path} holds no error trace")
    error = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
    body = text[text.index("Startstate"):text.index("End of the error trace")]
    steps = []
    state = {}
    for block in body.split("----------"):
        lines = [line.strip() for line in block.strip().splitlines() if line.strip()]
        if not lines:
            continue
        head = lines[0]
        rule = re.match(r'Rule "([^"]+)"(.*) fired\.', head)
        if head.startswith("Startstate"):
            name, params = "start", {}
        elif rule:
            name = rule.group(1)
            params = dict(re.findall(r"(\w+): (\w+)", rule.group(2)))
        else:
            fail(f"unexpected trace line: {head}")
        for line in lines[1:]:
            variable, _, value = line.rpartition(":")
            if not variable:
                fail(f"unparsed trace line: {line}")
            state[variable] = value
        steps.append((name, params, dict(state)))
    return (error.group(1).strip() if error else "unknown"), steps


def schedule_of(steps):
    """Accepted calls as (cycle, call), cycle 0 being the first acceptance, and the walker read cycles."""
    cycles = [step for step in steps if step[0] != "start"]
    first = next((i for i, step in enumerate(cycles) if step[0].startswith("accept")), None)
    if first is None:
        fail("the counterexample accepts no call")
    calls, claims = [], []
    for i, (name, params, _) in enumerate(cycles[first:]):
        if name == "accept":
            calls.append((i, (int(params["key"]), int(params["code"]))))
        elif name == "accept bad":
            calls.append((i, BAD))
        elif name != "cycle":
            fail(f"unexpected rule {name}")
        if params.get("claim") == "true":
            claims.append(i)
    return calls, claims


def timing_of(steps, count):
    """Accept and execute cycle of each replayed call, and whether it executed as a follower."""
    accept, execute, forwarded = [None] * count, [None] * count, [False] * count
    cycle = -1
    for name, _, state in steps:
        if name == "start":
            continue
        cycle += 1
        if name == "replay":
            accept[int(state["replay_next"]) - 1] = cycle
        executed = int(state["replay_exec"])
        if executed < count:
            if execute[executed] is not None:
                fail(f"cycle {cycle}: call {executed} executed twice")
            execute[executed] = cycle
            forwarded[executed] = state["replay_forwarded"] == "true"
    first = accept[0]
    if first is None or None in accept or None in execute:
        fail("the replay did not accept and execute every call")
    return [a - first for a in accept], [e - first for e in execute], forwarded


# REPLAY MODEL
def replay_model(source, calls):
    times = [cycle for cycle, _ in calls]
    bad = ["true" if call is BAD else "false" for _, call in calls]
    keys = [0 if call is BAD else call[0] for _, call in calls]
    codes = [0 if call is BAD else call[1] for _, call in calls]
    last = max(times) + 1

    def table(name, values, result):
        cases = "".join(f"    case {i}: return {v};\n" for i, v in enumerate(values))
        return (f"function {name}(i: 0..{len(values) - 1}): {result};\nbegin\n  switch i\n{cases}"
                f"  else\n    return {values[-1]};\n  end;\nend;\n\n")

    # The committed model has every switch on. Each call is offered from its own cycle, after the one before.
    count = len(calls)
    declarations = (f"var\n  replay_cycle: 0..{last};\n  replay_next: 0..{count};\n"
                    f"  replay_id: array[Slot] of 0..{count - 1};\n  replay_exec: 0..{count};\n"
                    "  replay_forwarded: boolean;\n\n")
    source = source.replace("-- GEOMETRY", declarations + "-- GEOMETRY", 1)
    start = source.index('startstate "after clear"')
    close = source.index("\nend;", start)
    source = (source[:close] + "\n  replay_cycle := 0;\n  replay_next := 0;\n  undefine replay_id;\n"
              f"  replay_exec := {count};\n  replay_forwarded := false;" + source[close:])

    rules_start = source.index("ruleset claim: boolean do")
    rules_end = source.index("-- OWNERSHIP")
    rules = (table("replay_time", times, f"0..{last}") + table("replay_bad", bad, "boolean") +
             table("replay_key", keys, "0..3") + table("replay_code", codes, "0..10") +
             "function replay_due(): boolean;\nbegin\n"
             f"  return replay_next < {count} & replay_time(replay_next) <= replay_cycle &\n"
             "         !overdue & !(ACCEPT_STALL & select_valid & follow_any) & !full();\nend;\n\n"
             "procedure replay_step(offer: boolean; kind: Kind; key: Key; op: Op; n: Slot);\n"
             "var following: boolean;\nbegin\n"
             "  following := follow_any;\n  clock(offer, kind, key, op, n, false);\n"
             "  if offer then\n    replay_id[n] := replay_next;\n    replay_next := replay_next + 1;\n  end;\n"
             "  if wb_valid then\n    replay_exec := replay_id[wb_slot];\n    replay_forwarded := following;\n"
             "    undefine replay_id[wb_slot];\n"
             f"  else\n    replay_exec := {count};\n    replay_forwarded := false;\n  end;\n"
             f"  if replay_cycle < {last} then replay_cycle := replay_cycle + 1; end;\nend;\n\n"
             "ruleset n: Slot do\n  rule \"replay\"\n    replay_due() & slot[n].state = FREE\n  ==>\n"
             "  var key: Key; op: Op;\n  begin\n"
             "    if replay_bad(replay_next) then\n      undefine key;\n      undefine op;\n"
             "      replay_step(true, BAD, key, op, n);\n    else\n"
             "      replay_step(true, HASH, key_at(replay_key(replay_next)), op_at(replay_code(replay_next)), n);\n"
             "    end;\n  end;\nend;\n\n"
             "rule \"idle\"\n  !replay_due()\n==>\nvar kind: Kind; key: Key; op: Op; n: Slot;\nbegin\n"
             "  undefine kind;\n  undefine key;\n  undefine op;\n  undefine n;\n"
             "  replay_step(false, kind, key, op, n);\nend;\n\n")
    source = source[:rules_start] + rules + source[rules_end:]
    source += ("\ninvariant \"replay finished\"\n"
               f"  !(replay_next = {count} & forall s: Slot do !used(s) end & !wb_valid);\n")
    return source


def run_replay(model_path, calls, work, slots):
    with open(model_path) as handle:
        source = handle.read()
    source = re.sub(r"^  SLOTS: \d+;", f"  SLOTS: {slots};", source, count=1, flags=re.M)
    text = replay_model(source, calls)
    base = os.path.join(work, "replay")
    with open(base + ".m", "w") as handle:
        handle.write(text)
    subprocess.run(["rumur", "--quiet", "--threads", "1", "--output", base + ".c", base + ".m"], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", base, base + ".c", "-lpthread"], check=True)
    try:
        run = subprocess.run([base], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        fail(f"the replay of {len(calls)} calls ran past 300 s")
    with open(base + ".log", "w") as handle:
        handle.write(run.stdout)
    error, steps = read_trace(base + ".log")
    if "replay finished" not in error:
        fail(f"the model as built stopped on \"{error}\" during the replay, see {base}.log")
    return steps


# CASE FILE
def failure_text(error):
    invariant = re.match(r'invariant "(.+)" failed', error)
    return invariant.group(1) if invariant else error.rsplit(": ", 1)[-1].strip()


def random_schedule(seed, count):
    """Dense offers of every kind, mostly one a cycle, with a same-key run now and then."""
    rng = random.Random(seed)
    calls, cycle, code = [], 0, 1
    for _ in range(count):
        if rng.random() >= 0.4:
            code = rng.randint(1, 9)
        # 7 is a bad call, the others a fetch-add or a lookup of K0 to K3 in turn
        index = code - 1 if code < 7 else code - 2
        calls.append((cycle, BAD if code == 7 else (index // 2, index % 2)))
        cycle += rng.choice([1, 1, 1, 2, 3])
    return calls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", nargs="?", help="log of a bank pipeline run that stopped on an error")
    parser.add_argument("--random", type=int, metavar="SEED", help="replay random offers instead of a trace")
    parser.add_argument("--calls", type=int, default=40, help="calls of a random schedule")
    parser.add_argument("--model", default="model/murphi/bank_pipeline.m")
    parser.add_argument("--name", required=True)
    parser.add_argument("--run", help="make model run that gave the trace")
    parser.add_argument("--switches", help="switches and sizes of the run, in words")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.random is not None:
        calls = random_schedule(args.random, args.calls)
        work = "build/murphi"
        os.makedirs(work, exist_ok=True)
        header = [
            f"source: random offers, seed {args.random}, replayed through {args.model}",
            "failure: none, the case checks the model against the bank",
            "generated: model/murphi/trace_case.py, from the random offers and a replay of them",
            "           through the model with every switch on",
        ]
        offer_text = "cycle at which the call is first offered"
    else:
        if not args.trace or not args.run or not args.switches:
            fail("a trace needs --run and --switches")
        error, steps = read_trace(args.trace)
        calls, claims = schedule_of(steps)
        if claims:
            fail(f"the counterexample uses walker reads in cycles {claims}, which the replay cannot place")
        work = os.path.dirname(os.path.abspath(args.trace))
        header = [
            f"source: {args.model} with {args.switches} (make model, run {args.run})",
            f"failure: {failure_text(error)}",
            "generated: model/murphi/trace_case.py, from the trace of that run and a replay of its calls",
            "           through the model with every switch on",
        ]
        offer_text = "cycle at which the counterexample accepts the call"

    replay = run_replay(args.model, calls, work, BANK_SLOTS)
    accept, execute, forwarded = timing_of(replay, len(calls))

    lines = [f"name: {args.name}"] + header + [
        "",
        "setup",
        "  bank 0, hash map 0, K0 in way 0 and K1 in way 3 of bucket A, K2 in way 0 of bucket B,",
        "  K3 in way 0 of bucket C, all values 0, calls from ports 0 and 1 in turn, no walker traffic",
        "",
        "replay",
        f"  # offer: {offer_text}, counted from the first acceptance",
        "  # accept, execute: cycles of the bank as built, f: executes as a follower",
        "  # offer  op         key  accept  execute",
    ]
    for i, (cycle, call) in enumerate(calls):
        op, key = offer_call(call)
        flag = "  f" if forwarded[i] else ""
        lines.append(f"  {cycle:<6} {op:<10} {key:<4} {accept[i]:<7} {execute[i]}{flag}".rstrip())
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(calls)} calls, last execute in cycle {max(execute)}")


if __name__ == "__main__":
    main()
