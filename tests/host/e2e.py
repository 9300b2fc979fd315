#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import socket
import struct
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import frames  # noqa: E402
import hostlink  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "cases", "host")
MAP_FILE = os.path.join(CASES, "bench.map")
CALL_FILE = os.path.join(CASES, "calls.txt")
SMALL_STORE_WORDS = 1 << 12
SMALL_STORE_RECORDS = SMALL_STORE_WORDS // 3
MISMATCH = re.compile(r"^MISMATCH port (\d) frame (\d+|-) number (\d+) field (\S+) expected (.+) got (.+)$")
CHECK_SUMMARY = re.compile(r"^check: (\d+) ports, (\d+) frames passed, (\d+) paired, (\d+) not traced, "
                           r"(\d+) unpaired, (?:(\d+) read-backs, )?(\d+) mismatches$")


class Failure(Exception):
    pass


# SIMULATION SERVER
class Server:
    def __init__(self, binary, folder, pcaps_in=None, pcaps_out=None):
        self.folder = folder
        self.link = os.path.join(folder, "link")
        self.control_path = os.path.join(folder, "control")
        self.log_path = os.path.join(folder, "server.log")
        command = [binary, "serve", "--socket", self.link, "--control", self.control_path]
        for port, path in sorted((pcaps_in or {}).items()):
            command += ["--pcap-in", "%d=%s" % (port, path)]
        for port, path in sorted((pcaps_out or {}).items()):
            command += ["--pcap-out", "%d=%s" % (port, path)]
        if not os.access(binary, os.X_OK):
            raise Failure("no server binary %s" % binary)
        self.log = open(self.log_path, "w")
        self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT)
        self.control_socket = None
        deadline = time.monotonic() + 120
        while not (os.path.exists(self.link) and os.path.exists(self.control_path)):
            if self.process.poll() is not None:
                raise Failure("server ended at start with status %d, see %s" % (self.process.returncode, self.log_path))
            if time.monotonic() > deadline:
                self.process.kill()
                raise Failure("server did not listen within 120 s")
            time.sleep(0.1)
        self.control_socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.control_socket.connect(self.control_path)
        self.replies = b""

    def control(self, line, timeout=1800):
        started = time.monotonic()
        self.control_socket.settimeout(timeout)
        self.control_socket.sendall(line.encode() + b"\n")
        while b"\n" not in self.replies:
            try:
                chunk = self.control_socket.recv(4096)
            except socket.timeout:
                raise Failure("control '%s' had no reply within %d s" % (line, timeout))
            if not chunk:
                raise Failure("control socket closed at '%s'" % line)
            self.replies += chunk
        reply, self.replies = self.replies.split(b"\n", 1)
        reply = reply.decode()
        with open(os.path.join(self.folder, "control.log"), "a") as log:
            log.write("%s: %s after %.1f s\n" % (line, reply, time.monotonic() - started))
        if reply.startswith("error"):
            raise Failure("control '%s': %s" % (line, reply))
        return reply

    def stop(self):
        """Quits the server and returns its exit status, which counts rule faults and SDRAM model errors."""
        if self.process.poll() is None:
            try:
                self.control("quit", timeout=60)
                self.process.wait(timeout=60)
            except (Failure, OSError, subprocess.TimeoutExpired):
                self.process.kill()
                self.process.wait()
        if self.control_socket:
            self.control_socket.close()
        self.log.close()
        return self.process.returncode


class Scenario:
    def __init__(self, name, options):
        self.name = name
        self.options = options
        self.folder = os.path.join(options.work, name)
        shutil.rmtree(self.folder, ignore_errors=True)
        os.makedirs(self.folder)
        self.results = []
        self.server = None
        self.started = time.monotonic()

    def path(self, name):
        return os.path.join(self.folder, name)

    def expect(self, condition, text):
        self.results.append((bool(condition), text))
        return bool(condition)

    def mapbench(self, arguments, sim=True, timeout=1800, extra=None):
        command = [self.options.mapbench]
        if sim:
            command += ["--sim", self.server.link]
        command += (extra or []) + arguments
        if not os.access(self.options.mapbench, os.X_OK):
            raise Failure("no program %s" % self.options.mapbench)
        with open(self.path("mapbench.log"), "a") as log:
            log.write("$ %s\n" % " ".join(command))
            started = time.monotonic()
            try:
                run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
            except subprocess.TimeoutExpired:
                log.write("killed after %d s\n" % timeout)
                raise Failure("mapbench %s ran past %d s" % (arguments[0], timeout))
            log.write(run.stdout + run.stderr + "status %d after %.1f s\n" % (run.returncode, time.monotonic() - started))
        return run

    def must(self, arguments, **keywords):
        run = self.mapbench(arguments, **keywords)
        if run.returncode != 0:
            last = (run.stdout + run.stderr).strip().splitlines()[-3:]
            raise Failure("mapbench %s ended with status %d: %s" % (" ".join(arguments[:2]), run.returncode,
                                                                     " | ".join(last)))
        return run

    def start_server(self, binary=None, pcaps_in=None, pcaps_out=None):
        self.server = Server(binary or self.options.server, self.folder, pcaps_in, pcaps_out)

    def stop_server(self):
        if self.server:
            status = self.server.stop()
            self.expect(status == 0, "server ended with status %s (rule faults or SDRAM model errors when 1)" % status)
            self.server = None


# TRACE FILES
def records_of(path):
    with open(path, "rb") as source:
        data = source.read()
    if len(data) % 12:
        raise Failure("%s holds %d bytes, not whole records" % (path, len(data)))
    records = []
    for at in range(0, len(data), 12):
        low, middle, high = struct.unpack_from("<III", data, at)
        bits = low | middle << 32 | high << 64
        records.append({"value": bits & (1 << 64) - 1, "status": bits >> 64 & 7, "kind": bits >> 67 & 3,
                        "port": bits >> 69 & 3, "frame": bits >> 71 & 511, "stamp": bits >> 80, "bits": bits})
    return records


def check_command(scenario, trace, pcaps, map_file=MAP_FILE, extra=None):
    arguments = ["check", "--map", map_file, "--trace", trace]
    for port in sorted(pcaps):
        arguments += ["--pcap", "%d=%s" % (port, pcaps[port])]
    return scenario.mapbench(arguments + (extra or []), sim=False)


def summary_of(run):
    lines = run.stdout.strip().splitlines()
    match = CHECK_SUMMARY.match(lines[-1]) if lines else None
    if not match:
        raise Failure("check printed no summary line (status %d)" % run.returncode)
    ports, passed, paired, untraced, unpaired, readbacks, mismatches = match.groups()
    return [int(ports), int(passed), int(paired), int(untraced), int(unpaired), int(mismatches), int(readbacks or -1)]


def counters_of(run):
    table = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "port":
            table[(int(words[1]), words[2].lower())] = int(words[3], 0)
        elif len(words) == 3 and words[0] == "trace":
            table[("trace", words[1].lower())] = int(words[2], 0)
    if not table:
        raise Failure("counters printed no counter line")
    return table


def key_hash(key, length, map_id):
    """Key hash of the specification, for the bank of a call's key."""
    mask = 0xFFFFFFFF

    def rotl(value, count):
        return (value << count | value >> (32 - count)) & mask

    key = bytes(key[:length]) + bytes(16 - min(length, 16))
    k = [int.from_bytes(key[4 * i:4 * i + 4], "little") for i in range(4)]
    a = k[0] ^ rotl(k[1], 8) ^ rotl(k[2], 16) ^ rotl(k[3], 24)
    b = k[1] ^ k[3] ^ 0x9E3779B9
    c = (a + rotl(b, 5) + map_id) & mask
    d = c ^ c >> 15
    e = (d + (d << 7)) & mask
    return e ^ e >> 13


# INFO, LOAD AND HOST CALLS
def run_calls(scenario):
    scenario.start_server()
    run = scenario.must(["info"])
    lines = dict(line.split(None, 1) for line in run.stdout.splitlines() if " " in line)
    scenario.expect(lines.get("engine_id") == "0x4D415045", "info engine_id %s" % lines.get("engine_id"))
    scenario.expect(lines.get("shell_id") == "0x5348454C", "info shell_id %s" % lines.get("shell_id"))
    build = lines.get("build_id", "")
    scenario.expect(re.match(r"0x([0-9A-F]{8}) program 0x\1 match$", build), "info build_id %s" % build)
    scenario.expect(lines.get("pll_locked") == "1", "info pll_locked %s" % lines.get("pll_locked"))

    run = scenario.must(["load", MAP_FILE])
    expected = "load: 6 maps, 4 ports, 10 flows, 5 counters, 5 routes in 512 trie lanes, read-back ok"
    scenario.expect(run.stdout.strip() == expected, "load summary '%s'" % run.stdout.strip())
    run = scenario.must(["info"])
    scenario.expect("engine_ready 1" in run.stdout.splitlines(), "engine ready after the load")

    # Keys of the full-bucket case must share one bank
    banks = {key_hash(index.to_bytes(4, "little"), 8, 4) & 7 for index in (1, 10, 18, 26, 31)}
    scenario.expect(len(banks) == 1, "keys 1, 10, 18, 26 and 31 of map 4 in one bank (%s)" % sorted(banks))

    codes = set()
    wrong = 0
    with open(CALL_FILE) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            call, result = line.split(" : ")
            op, map_id, key, operand, compare = call.split()
            status, value = result.split()
            if scenario.options.plant == "calls" and number == 5:
                value = "0x111"
            arguments = ["call", op, map_id, key]
            if operand != "-":
                arguments += ["--operand", operand]
            if compare != "-":
                arguments += ["--compare", compare]
            run = scenario.must(arguments)
            match = re.match(r"^status (\S+) value 0x([0-9a-fA-F]+)$", run.stdout.strip())
            got = (match.group(1), int(match.group(2), 16)) if match else None
            if got != (status, int(value, 0)):
                wrong += 1
                scenario.expect(False, "calls.txt:%d %s gave %s, expected %s %s" % (number, call.strip(),
                                                                                  run.stdout.strip(), status, value))
            codes.add(op)
    scenario.expect(len(codes) == 16, "host calls of %d codes" % len(codes))
    scenario.expect(wrong == 0, "%d host call results differ from calls.txt" % wrong)

    # A bad map line is refused before the board is opened
    bad = scenario.path("bad.map")
    with open(MAP_FILE) as source, open(bad, "w") as out:
        out.write(source.read() + "counter 5 32 1\n")
    run = scenario.mapbench(["load", bad])
    scenario.expect(run.returncode == 2 and ("error: %s:" % bad) in run.stderr + run.stdout,
                    "load refuses an index past the array's end with status %d" % run.returncode)
    scenario.stop_server()


# SHORT FRAMES WITH ERRORS AND A CLOCK LOSS
LOSS_PORT, LOSS_FRAME, LOSS_BYTE, LOSS_US = 2, 20, 30, 15.0


def run_traffic(scenario):
    ports = frames.short_mix(scenario.options.frames)
    pcaps = {}
    for port, stream in enumerate(ports):
        pcaps[port] = scenario.path("in%d.pcap" % port)
        frames.write_pcap(pcaps[port], stream)
    scenario.start_server(pcaps_in=pcaps)
    scenario.must(["load", MAP_FILE])
    scenario.must(["counters", "--clear"])
    scenario.must(["trace", "start"])
    scenario.server.control("clock-loss %d %d %d %g" % (LOSS_PORT, LOSS_FRAME, LOSS_BYTE, LOSS_US))
    scenario.server.control("play")
    sent = scenario.server.control("wait-sent")
    lost = [int(item.split("/")[1]) for item in sent.split()[1:]]
    scenario.expect(lost[LOSS_PORT] > 0 and sum(lost) == lost[LOSS_PORT],
                    "frames lost on the wire only on port %d (%s)" % (LOSS_PORT, sent))
    # The clock-loss marker follows the 20 us flag
    scenario.server.control("run 40")
    scenario.must(["trace", "stop"])
    trace = scenario.path("trace.bin")
    run = scenario.must(["trace", "read", trace, "--text", scenario.path("trace.txt")])
    scenario.expect(re.match(r"^trace: \d+ records, \d+ words, \d+ readouts$", run.stdout.strip()),
                    "trace read '%s'" % run.stdout.strip())
    readback = scenario.path("readback.map")
    run = scenario.must(["counters", "--entries", MAP_FILE, "--out", readback])
    counts = counters_of(run)
    scenario.stop_server()

    # Receive counters against the outcome of every frame sent
    for port, stream in enumerate(ports):
        outcomes = [frames.outcome(frame) for frame in stream]
        for name in ("runt", "bad_fcs", "non_ipv4"):
            register = {"runt": "runts", "bad_fcs": "bad_fcs", "non_ipv4": "non_ipv4"}[name]
            scenario.expect(counts.get((port, register)) == outcomes.count(name),
                            "port %d %s %s, frames sent %d" % (port, register, counts.get((port, register)),
                                                               outcomes.count(name)))
        good = outcomes.count("good") - (lost[port] + 1 if port == LOSS_PORT else 0)
        got = counts.get((port, "good_frames"))
        if port == LOSS_PORT:
            scenario.expect(got is not None and got < good + 1,
                            "port %d good_frames %s below %d after the loss" % (port, got, good + 1))
        else:
            scenario.expect(got == good, "port %d good_frames %s, expected %d" % (port, got, good))
    scenario.expect(counts.get((LOSS_PORT, "clock_losses")) == 1 and counts.get((LOSS_PORT, "partial_frames")) == 1,
                    "port %d clock_losses %s partial_frames %s" % (LOSS_PORT, counts.get((LOSS_PORT, "clock_losses")),
                                                                  counts.get((LOSS_PORT, "partial_frames"))))

    records = records_of(trace)
    markers = [record for record in records if record["kind"] == 3]
    scenario.expect(len(markers) == 1 and markers[0]["port"] == LOSS_PORT and markers[0]["status"] == 4
                    and markers[0]["value"] == 0,
                    "one clock-loss marker of port %d in the trace (%d markers)" % (LOSS_PORT, len(markers)))

    run = check_command(scenario, trace, pcaps, extra=["--readback", readback])
    summary = summary_of(run)
    passed = sum(sum(frames.outcome(frame) == "good" for frame in stream) for stream in ports)
    scenario.expect(run.returncode == 0 and summary[5] == 0, "check status %d, %d mismatches" % (run.returncode,
                                                                                              summary[5]))
    scenario.expect(summary[:2] == [4, passed], "check saw %d ports and %d frames passed, expected 4 and %d"
                    % (summary[0], summary[1], passed))
    scenario.expect(summary[4] == 0 and summary[2] + summary[3] == passed and 0 < summary[3] <= lost[LOSS_PORT] + 40,
                    "check paired %d, not traced %d, unpaired %d" % (summary[2], summary[3], summary[4]))
    scenario.expect(summary[2] * 3 + len(markers) == len(records), "every record paired (%d records, %d frames)"
                    % (len(records), summary[2]))
    scenario.expect(summary[6] == 12, "%d counter read-backs, 12 expected (four classes of ports 0, 1 and 3)"
                    % summary[6])
    return pcaps, trace, readback


# CHECK ON BAD INPUTS
def named_mismatches(run, port=None, fields=None):
    """MISMATCH lines that name port, frame and field, optionally of one port and field set."""
    found = []
    for line in run.stdout.splitlines():
        match = MISMATCH.match(line)
        if match and (port is None or int(match.group(1)) == port) and (fields is None or match.group(4) in fields):
            found.append(line)
    return found


def run_bad_inputs(scenario, pcaps, trace, readback):
    # One route changed after the load
    changed = scenario.path("route_changed.map")
    with open(MAP_FILE) as source:
        text = source.read()
    altered = text.replace("route 2 10.1.2.0/24 3", "route 2 10.1.2.0/24 9")
    if scenario.options.plant == "bad-inputs":
        altered = text
    with open(changed, "w") as out:
        out.write(altered)
    run = check_command(scenario, trace, pcaps, map_file=changed)
    lines = named_mismatches(run, fields={"lpm.value"})
    values = {(int(MISMATCH.match(line).group(5), 0), int(MISMATCH.match(line).group(6), 0)) for line in lines}
    scenario.expect(run.returncode == 1 and lines and values == {(9, 3)} and len(named_mismatches(run)) == len(lines),
                    "route changed: status %d, %d lpm.value mismatches (%s)" % (run.returncode, len(lines),
                                                                                lines[:1]))

    # One value bit flipped in the first flow record of port 1
    with open(trace, "rb") as source:
        data = bytearray(source.read())
    records = records_of(trace)
    target = next(number for number, record in enumerate(records) if record["kind"] == 0 and record["port"] == 1)
    if scenario.options.plant != "bad-inputs":
        data[12 * target] ^= 0x04
    flipped = scenario.path("trace_flipped.bin")
    with open(flipped, "wb") as out:
        out.write(data)
    run = check_command(scenario, flipped, pcaps)
    lines = named_mismatches(run, port=1, fields={"flow.value"})
    scenario.expect(run.returncode == 1 and len(lines) == 1 and len(named_mismatches(run)) == 1,
                    "value bit flipped in record %d: status %d, %s" % (target, run.returncode, lines[:1]))

    # One frame removed from the pcap of port 1
    stream = frames.read_pcap(pcaps[1])
    removed = 10
    if scenario.options.plant != "bad-inputs":
        del stream[removed]
    shortened = scenario.path("in1_removed.pcap")
    frames.write_pcap(shortened, stream)
    short_pcaps = dict(pcaps)
    short_pcaps[1] = shortened
    run = check_command(scenario, trace, short_pcaps)
    lines = [line for line in named_mismatches(run, port=1) if MISMATCH.match(line).group(2) != "-"]
    scenario.expect(run.returncode == 1 and lines and len(named_mismatches(run)) == len(named_mismatches(run, port=1)),
                    "frame %d removed from port 1: status %d, %s" % (removed, run.returncode, lines[:1]))


def run_traffic_and_bad_inputs(scenario):
    pcaps, trace, readback = run_traffic(scenario)
    run_bad_inputs(scenario, pcaps, trace, readback)


# OUTAGE OF MORE THAN 512 FRAMES
# Port 0 sends one five-tuple throughout, so frames 512 apart cannot be told
# apart by their results, and port 1 sends the usual mix, which can.
def run_outage(scenario):
    count, cut, lost_frames = scenario.options.outage_frames, 200, 600
    same = scenario.options.plant != "outage"
    ports = {0: [frames.ipv4_frame("10.0.0.1", "10.1.2.3", 17, 1024, 80, ident=index) if same
                 else frames.traffic_frame(0, index) for index in range(count)],
             1: [frames.traffic_frame(1, index) for index in range(count)]}
    pcaps = {}
    for port, stream in ports.items():
        pcaps[port] = scenario.path("in%d.pcap" % port)
        frames.write_pcap(pcaps[port], stream)
    scenario.start_server(pcaps_in=pcaps)
    scenario.must(["load", MAP_FILE])
    scenario.must(["trace", "start"])
    for port in ports:
        scenario.server.control("clock-loss %d %d 30 %g" % (port, cut, lost_frames * 0.672))
    scenario.server.control("play")
    sent = scenario.server.control("wait-sent")
    scenario.server.control("run 40")
    scenario.must(["trace", "stop"])
    trace = scenario.path("trace.bin")
    scenario.must(["trace", "read", trace])
    scenario.stop_server()

    lost = [int(item.split("/")[1]) for item in sent.split()[1:]]
    scenario.expect(min(lost[:2]) > 512, "ports 0 and 1 lost more than 512 frames on the wire (%s)" % sent)
    run = check_command(scenario, trace, pcaps)
    summary = summary_of(run)
    unpaired = [line for line in run.stdout.splitlines() if line.startswith("UNPAIRED")]
    span = re.match(r"^UNPAIRED port 0 frames (\d+) to (\d+)$", unpaired[0]) if len(unpaired) == 1 else None
    scenario.expect(span and cut - 1 <= int(span.group(1)) <= cut and int(span.group(2)) == count - 1,
                    "one unpaired span, on port 0 from frame %d to %d (%s)" % (cut - 1, count - 1, unpaired))
    scenario.expect(run.returncode == 0 and summary[5] == 0, "check status %d, %d mismatches" % (run.returncode,
                                                                                              summary[5]))
    # Frames 0 to cut - 1 of both ports pair ahead of the outage, and the
    # receive side stays in reset for the 20 us flag after the clock returns
    paired_after = summary[2] - 2 * cut
    scenario.expect(summary[2] + summary[3] == 2 * count and paired_after >= count - cut - 1 - lost[1] - 40,
                    "port 1 paired %d frames after its outage (%d paired, %d not traced)"
                    % (paired_after, summary[2], summary[3]))
    strict = check_command(scenario, trace, pcaps, extra=["--strict"])
    scenario.expect(strict.returncode == 1, "check --strict ends with status %d on the unpaired span"
                    % strict.returncode)


# SDRAM-DOMAIN RESET IN MID-TRAFFIC
# The reset restarts the store and the FIFOs overflow during the 200 us
# power-up wait, so every port's stream starts with a FIFO marker and has
# another gap later. It comes after frame 512, so check has to place the
# restarted stream among frames that share its 9-bit numbers.
def run_sdram_reset(scenario):
    count, reset_at = scenario.options.reset_frames, 600
    ports = frames.plain(count)
    pcaps = {}
    for port, stream in enumerate(ports):
        pcaps[port] = scenario.path("in%d.pcap" % port)
        frames.write_pcap(pcaps[port], stream)
    scenario.start_server(pcaps_in=pcaps)
    scenario.must(["load", MAP_FILE])
    scenario.must(["trace", "start"])
    scenario.server.control("play")
    scenario.server.control("run %d" % int(reset_at * 0.672))
    link = hostlink.Link(scenario.server.link)
    link.echo()
    if scenario.options.plant != "sdram-reset":
        link.pulse(0x2)
    link.close()
    scenario.server.control("wait-sent")
    scenario.server.control("run 40")
    scenario.must(["trace", "stop"])
    trace = scenario.path("trace.bin")
    scenario.must(["trace", "read", trace])
    scenario.stop_server()

    records = records_of(trace)
    firsts = [next((record for record in records if record["port"] == port), None) for port in range(4)]
    fifo = [record for record in records if record["kind"] == 3 and record["status"] & 1]
    scenario.expect(all(record and record["kind"] == 3 and record["status"] & 1 for record in firsts)
                    and len(fifo) > 4, "every port starts with a FIFO marker, %d FIFO markers" % len(fifo))
    run = check_command(scenario, trace, pcaps)
    summary = summary_of(run)
    scenario.expect(run.returncode == 0 and summary[5] == 0 and summary[4] == 0,
                    "check after the SDRAM reset: status %d, %d paired, %d not traced, %d mismatches"
                    % (run.returncode, summary[2], summary[3], summary[5]))
    scenario.expect(summary[2] > 4 * (count - reset_at - 400),
                    "%d frames paired after the power-up wait" % summary[2])


# SMALL STORE THAT FILLS IN STOP MODE
def run_small_store(scenario):
    ports = frames.plain(scenario.options.small_frames)
    pcaps = {}
    for port, stream in enumerate(ports):
        pcaps[port] = scenario.path("in%d.pcap" % port)
        frames.write_pcap(pcaps[port], stream)
    scenario.start_server(binary=scenario.options.small_server, pcaps_in=pcaps)
    scenario.must(["load", MAP_FILE])
    scenario.must(["trace", "start"])
    scenario.server.control("play")
    scenario.server.control("wait-sent")
    scenario.must(["trace", "stop"])
    status = scenario.must(["trace", "status"]).stdout
    trace = scenario.path("trace.bin")
    run = scenario.must(["trace", "read", trace, "--store-records", str(SMALL_STORE_RECORDS)])
    scenario.stop_server()

    records = records_of(trace)
    markers = [record for record in records if record["kind"] == 3]
    full = [record for record in markers if record["status"] & 2]
    dropped = sum(record["value"] for record in full)
    calls = 3 * sum(len(stream) for stream in ports)
    scenario.expect(len(records) == SMALL_STORE_RECORDS,
                    "store of %d records read whole: %d records (%s)" % (SMALL_STORE_RECORDS, len(records),
                                                                          run.stdout.strip()))
    scenario.expect(full and len(records) - len(markers) + dropped == calls,
                    "store-full markers %d account for %d dropped of %d calls (%s)"
                    % (len(full), dropped, calls, " ".join(status.split())))
    run = check_command(scenario, trace, pcaps)
    summary = summary_of(run)
    scenario.expect(run.returncode == 0 and summary[5] == 0, "check on the full store: status %d, %d mismatches"
                    % (run.returncode, summary[5]))


# SMALL STORE THAT WRAPS IN RING MODE
# The store of 2^12 words keeps the newest 1,365 records, the oldest from
# word 3 (RECORD_COUNT - 1,365) modulo 4,096, so the readout passes the end
# of the store. The store is first read in two halves that stay clear of
# the end, as the reference for both trace reads.
def run_ring_store(scenario):
    ports = frames.plain(scenario.options.ring_frames)
    pcaps = {}
    for port, stream in enumerate(ports):
        pcaps[port] = scenario.path("in%d.pcap" % port)
        frames.write_pcap(pcaps[port], stream)
    scenario.start_server(binary=scenario.options.small_server, pcaps_in=pcaps)
    scenario.must(["load", MAP_FILE])
    scenario.must(["trace", "start", "--ring"])
    scenario.server.control("play")
    scenario.server.control("wait-sent")
    scenario.must(["trace", "stop"])
    status = dict(line.split() for line in scenario.must(["trace", "status"]).stdout.splitlines())
    count = int(status["record_count"])
    scenario.expect(int(status["status"], 0) & 4 and count == 3 * sum(len(stream) for stream in ports),
                    "ring store wrapped with every record counted: status %s, record_count %d"
                    % (status["status"], count))

    half = SMALL_STORE_WORDS // 2
    link = hostlink.Link(scenario.server.link)
    link.echo()
    store = link.trace_words(0, half) + link.trace_words(half, half)
    link.close()
    oldest = 3 * (count - SMALL_STORE_RECORDS) % SMALL_STORE_WORDS
    places = [(oldest + word) % SMALL_STORE_WORDS for word in range(3 * SMALL_STORE_RECORDS)]
    newest = b"".join(store[4 * place:4 * place + 4] for place in places)

    traces = {}
    for name, extra in (("trace.bin", []), ("trace_sized.bin", ["--store-records", str(SMALL_STORE_RECORDS)])):
        traces[name] = scenario.path(name)
        run = scenario.must(["trace", "read", traces[name]] + extra, timeout=300)
        with open(traces[name], "rb") as source:
            same = source.read() == newest
        scenario.expect(same and run.stdout.strip() == "trace: %d records, %d words, 1 readouts"
                        % (SMALL_STORE_RECORDS, 3 * SMALL_STORE_RECORDS),
                        "trace read %s gives the newest records from word %d: %s, %s"
                        % (" ".join(extra) or "without --store-records", oldest, run.stdout.strip(),
                           "equal to the store" if same else "not equal to the store"))
    scenario.stop_server()

    passed = sum(len(stream) for stream in ports)
    run = check_command(scenario, traces["trace.bin"], pcaps, extra=["--wrapped"])
    summary = summary_of(run)
    scenario.expect(run.returncode == 0 and summary[5] == 0 and summary[4] == 0 and summary[2] + summary[3] == passed
                    and summary[2] >= SMALL_STORE_RECORDS // 3 - 4,
                    "check --wrapped: status %d, %d paired, %d not traced, %d unpaired, %d mismatches"
                    % (run.returncode, summary[2], summary[3], summary[4], summary[5]))
    run = check_command(scenario, traces["trace.bin"], pcaps)
    scenario.expect(run.returncode == 1, "check without --wrapped takes the trace for the run start: status %d, %s"
                    % (run.returncode, run.stdout.strip().splitlines()[-1:]))


# USB PULSE IN THE MIDDLE OF A READOUT
def run_usb_pulse(scenario):
    ports = frames.plain(scenario.options.pulse_frames)
    pcaps = {}
    for port, stream in enumerate(ports):
        pcaps[port] = scenario.path("in%d.pcap" % port)
        frames.write_pcap(pcaps[port], stream)
    scenario.start_server(pcaps_in=pcaps)
    scenario.must(["load", MAP_FILE])
    scenario.must(["trace", "start"])
    scenario.server.control("play")
    scenario.server.control("wait-sent")
    scenario.must(["trace", "stop"])

    # The store word for word through the independent client first
    store = scenario.path("store.bin")
    link = hostlink.Link(scenario.server.link)
    link.echo()
    count = link.read(hostlink.RECORD_COUNT)
    with open(store, "wb") as out:
        out.write(link.trace_words(0, 3 * count))
    link.close()

    # A response cut by the pulse is found by the time-out, so a shorter one keeps the run short
    pulse_after = scenario.options.pulse_after if scenario.options.plant != "usb-pulse" else 1 << 30
    scenario.server.control("usb-pulse %d" % pulse_after)
    trace = scenario.path("trace.bin")
    run = scenario.must(["trace", "read", trace], extra=["--timeout", "20000"])
    match = re.match(r"^trace: (\d+) records, (\d+) words, (\d+) readouts$", run.stdout.strip())
    scenario.expect(match and int(match.group(3)) >= 2, "readout set up again after the pulse (%s)"
                    % run.stdout.strip())
    scenario.stop_server()

    with open(store, "rb") as first, open(trace, "rb") as second:
        same = first.read() == second.read()
    scenario.expect(same and count == 3 * sum(len(stream) for stream in ports),
                    "trace read across the pulse equals the store word for word (%d records)" % count)
    run = check_command(scenario, trace, pcaps)
    summary = summary_of(run)
    scenario.expect(run.returncode == 0 and summary[5] == 0 and summary[2] == summary[1],
                    "check after the pulse: status %d, %d paired of %d, %d mismatches"
                    % (run.returncode, summary[2], summary[1], summary[5]))


# SELFTEST
def run_selftest(scenario):
    scenario.start_server()
    loopback = ["--no-loopback"] if scenario.options.plant == "selftest" else []
    run = scenario.mapbench(["selftest", "--keep", scenario.folder] + loopback)
    scenario.expect(run.returncode == 0 and "PASS selftest" in run.stdout,
                    "selftest status %d: %s" % (run.returncode, (run.stdout + run.stderr).strip().splitlines()[-1:]))
    stats = scenario.server.control("stats")
    looped = [int(number) for number in re.findall(r"looped (\d+)", stats)]
    scenario.expect(len(looped) == 4 and min(looped) >= 64, "frames looped by the PHY models %s" % looped)
    scenario.stop_server()


# ERROR CASES
def run_errors(scenario):
    missing = scenario.path("no_such_socket")
    scenario.start_server()
    if scenario.options.plant == "errors":
        missing = scenario.server.link
    run = scenario.mapbench(["--sim", missing, "info"], sim=False, timeout=120)
    output = run.stdout + run.stderr
    scenario.expect(run.returncode == 3 and output.startswith("error: no device"),
                    "missing device: status %d, '%s'" % (run.returncode, output.strip()[:80]))

    scenario.must(["info"])
    if scenario.options.plant != "errors":
        scenario.server.process.send_signal(signal.SIGSTOP)
    started = time.monotonic()
    run = scenario.mapbench(["info"], extra=["--timeout", "2000", "--retries", "1"], timeout=120)
    elapsed = time.monotonic() - started
    scenario.server.process.send_signal(signal.SIGCONT)
    output = run.stdout + run.stderr
    scenario.expect(run.returncode == 4 and "error: timeout" in output and elapsed < 30,
                    "stopped server: status %d after %.1f s, '%s'" % (run.returncode, elapsed,
                                                                     output.strip().splitlines()[-1:]))
    scenario.stop_server()


# LONG RUN
# The SDRAM-domain reset restarts the store, so the trace holds what follows
# it. It is placed early so that most of the run is traced. The
# SDRAM model keeps 2^MODEL_WORDS_LOG2 words and returns 0xBAD0xxxx for a
# word that a later one has overwritten, so a longer trace cannot be read
# back whole.
MODEL_WORDS_LOG2 = 18


def run_long(scenario):
    options = scenario.options
    ports = frames.plain(options.long_frames)
    pcaps = {}
    for port, stream in enumerate(ports):
        pcaps[port] = scenario.path("in%d.pcap" % port)
        frames.write_pcap(pcaps[port], stream)
    loss_port = 1
    scenario.start_server(pcaps_in=pcaps)
    scenario.must(["load", MAP_FILE])
    scenario.must(["trace", "start"])
    scenario.server.control("clock-loss %d %d 20 %g" % (loss_port, options.loss_at, options.loss_frames * 0.672))
    scenario.server.control("play")

    # SDRAM-domain reset in mid-traffic, ahead of the clock loss
    scenario.server.control("run %d" % int(options.reset_at * 0.672))
    link = hostlink.Link(scenario.server.link)
    link.echo()
    link.pulse(0x2)
    link.close()

    sent = scenario.server.control("wait-sent")
    lost = [int(item.split("/")[1]) for item in sent.split()[1:]]
    scenario.expect(lost[loss_port] > 512, "port %d lost %d frames on the wire (%s)" % (loss_port, lost[loss_port],
                                                                                      sent))
    scenario.server.control("run 40")
    scenario.must(["trace", "stop"])
    trace = scenario.path("trace.bin")
    read_started = time.monotonic()
    run = scenario.must(["trace", "read", trace])
    scenario.expect(True, "trace read: %s in %.0f s" % (run.stdout.strip(), time.monotonic() - read_started))
    scenario.stop_server()

    records = records_of(trace)
    capacity = (1 << options.model_words_log2) // 3
    scenario.expect(len(records) <= capacity, "%d records within the %d that the SDRAM model keeps" % (len(records),
                                                                                                   capacity))
    firsts = [next((record for record in records if record["port"] == port), None) for port in range(4)]
    scenario.expect(all(record and record["kind"] == 3 and record["status"] & 1 for record in firsts),
                    "every port's first record is a FIFO marker after the SDRAM reset")
    loss = [record for record in records if record["kind"] == 3 and record["status"] & 4]
    scenario.expect(len(loss) == 1 and loss[0]["port"] == loss_port, "%d clock-loss markers" % len(loss))
    run = check_command(scenario, trace, pcaps)
    summary = summary_of(run)
    scenario.expect(run.returncode == 0 and summary[5] == 0, "check status %d, %d mismatches, %s"
                    % (run.returncode, summary[5], run.stdout.strip().splitlines()[-1]))

    # Frames 512 apart differ in their five-tuple, so check pairs on after the outage
    untraced = lost[loss_port] + 40 + 4 * (options.reset_at + 400)
    scenario.expect(summary[1] == sum(len(stream) for stream in ports) and summary[4] == 0
                    and summary[3] <= untraced, "%d frames passed, %d not traced (at most %d), %d unpaired"
                    % (summary[1], summary[3], untraced, summary[4]))


SCENARIOS = {
    "calls": run_calls,
    "traffic": run_traffic_and_bad_inputs,
    "outage": run_outage,
    "sdram_reset": run_sdram_reset,
    "small_store": run_small_store,
    "ring_store": run_ring_store,
    "usb_pulse": run_usb_pulse,
    "selftest": run_selftest,
    "errors": run_errors,
    "long": run_long,
}
PLANTS = ["calls", "bad-inputs", "usb-pulse", "outage", "sdram-reset", "selftest", "errors"]
SETS = {"ci": ["traffic", "calls", "usb_pulse", "outage", "sdram_reset", "small_store", "ring_store", "selftest",
              "errors"], "long": ["long"]}


def run_scenario(name, options):
    scenario = Scenario(name, options)
    try:
        SCENARIOS[name](scenario)
    except (Failure, hostlink.LinkError, OSError, ValueError) as error:
        scenario.expect(False, "stopped: %s" % error)
    finally:
        if scenario.server:
            scenario.server.stop()
    scenario.seconds = time.monotonic() - scenario.started
    return scenario


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", choices=sorted(SETS) + sorted(SCENARIOS))
    parser.add_argument("--server", required=True)
    parser.add_argument("--small-server", required=True)
    parser.add_argument("--mapbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--frames", type=int, default=100, help="frames a port in the traffic run")
    parser.add_argument("--small-frames", type=int, default=150)
    parser.add_argument("--ring-frames", type=int, default=150)
    parser.add_argument("--outage-frames", type=int, default=1100)
    parser.add_argument("--reset-frames", type=int, default=1400)
    parser.add_argument("--pulse-frames", type=int, default=300)
    parser.add_argument("--pulse-after", type=int, default=20000, help="bytes to the program before the USB pulse")
    parser.add_argument("--long-frames", type=int, default=25000)
    parser.add_argument("--loss-frames", type=int, default=700, help="frame times of the long run's clock loss")
    parser.add_argument("--loss-at", type=int, default=21000, help="frame of port 1 cut by the clock loss")
    parser.add_argument("--reset-at", type=int, default=300, help="frame time of the SDRAM-domain reset")
    parser.add_argument("--model-words-log2", type=int, default=MODEL_WORDS_LOG2)
    parser.add_argument("--plant", choices=sorted(PLANTS), help="break one expectation of the set")
    options = parser.parse_args()
    options.server = os.path.abspath(options.server)
    options.small_server = os.path.abspath(options.small_server)
    options.mapbench = os.path.abspath(options.mapbench)
    os.makedirs(options.work, exist_ok=True)

    names = SETS.get(options.set, [options.set])
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for scenario in pool.map(lambda name: run_scenario(name, options), names):
            misses = [text for ok, text in scenario.results if not ok]
            seconds = scenario.seconds
            for ok, text in scenario.results:
                print("  %s %s: %s" % ("ok  " if ok else "MISS", scenario.name, text))
            if misses or not scenario.results:
                failed += 1
                print("FAIL host-e2e %s: %d of %d checks missed (%.0f s)" % (scenario.name, len(misses),
                                                                              len(scenario.results), seconds))
            else:
                print("PASS host-e2e %s: %d checks (%.0f s)" % (scenario.name, len(scenario.results), seconds))
            sys.stdout.flush()
    print("host-e2e %s: %d of %d scenarios passed" % (options.set, len(names) - failed, len(names)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
