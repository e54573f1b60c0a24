#!/usr/bin/env python3
import argparse
import os
import re
import signal
import shutil
import subprocess
import sys
from pathlib import Path

GATING_DIR = Path(__file__).resolve().parent
ROOT = GATING_DIR.parents[2]

TOOLS = ["sby", "yosys", "yosys-abc", "yosys-smtbmc", "z3"]

# The copies that the proofs read: the unit, its release, and whether its
# gates are kept for the latch model or turned into register enables. The
# enable copies also have their multipliers replaced.
COPIES = [
    ("hist_bank", "old", "latch"),
    ("hist_bank", "new", "latch"),
    ("bin_power", "old", "latch"),
    ("bin_power", "new", "latch"),
    ("bin_power", "new", "enable"),
    ("noise_floor", "old", "latch"),
    ("noise_floor", "new", "latch"),
    ("noise_floor", "new", "enable"),
    ("band_detect", "new", "enable"),
    ("pfb_filter", "old", "enable"),
    ("pfb_filter", "new", "enable"),
    ("fft8", "old", "enable"),
    ("fft8", "new", "enable"),
]

# Function changes since the release, applied to its copy of the unit, so that each proof
# compares the gated unit with an ungated one of the same function. Release 1.0's floor
# trackers had integer floors.
RELEASE_PATCHES = {
    "noise_floor": GATING_DIR / "noise_floor_fraction.patch",
}

GATE = re.compile(r"clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((?P<enable>.*?)\),\s*"
                  r"\.test_enable\s*\((?P<test>\w+)\),\s*\.gated_clk\s*\((?P<clock>\w+)\)\s*\);", re.S)
GATED_BLOCK = r"always_ff @\(posedge {clock} or negedge rst_n\) begin\s*if \(!rst_n\) begin"
OPERAND = r"(?:\$signed\(([^()]+)\)|([A-Za-z_]\w*(?:\[[^\]]*\])*)(?!'))"
PRODUCT = re.compile(OPERAND + r"\s*\*\s*" + OPERAND)
WORD = re.compile(r"\b(begin|end)\b")
SRAM = re.compile(r"^  sram_2p_512x16 u_sram \((.*?)\n  \);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SRAM_PORT = re.compile(r"^\s*(input|output)\s+logic\s+(\[[^\]]*\])?\s*(\w+)", re.M)
RESULT = re.compile(r"^(PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)\b")
ENGINE_START = re.compile(r"^SBY +(\d+):(\d+):(\d+) \[[^]]*\] engine_0\S*: starting process", re.M)
TASK_DONE = re.compile(r"^SBY +(\d+):(\d+):(\d+) \[[^]]*\] DONE", re.M)
FAILED_ASSERTION = re.compile(r"summary: +failed assertion \S+ at (\w+\.sv):(\d+)\.\d+-\S+ step (\d+)")


class ProofError(Exception):
    pass


def say(message):
    print(message, flush=True)


# SOURCES
def strip_assertions(text):
    while True:
        start = text.find("assert property")
        if start < 0:
            return text
        depth = 0
        position = text.index("(", start)
        while True:
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        end = text.index(";", position) + 1
        line_start = text.rfind("\n", 0, start) + 1
        text = text[:line_start] + text[end:].lstrip(" ").removeprefix("\n")


def matching_end(text, position):
    depth = 1
    for word in WORD.finditer(text, position):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return word.start()
    raise ProofError("unbalanced begin and end")


# Each gated block must read "if (!rst_n) begin ... end else begin", so that
# its else branch can take the gate's enable.
def gates_to_enables(text, name):
    clocks = [match.group("clock") for match in GATE.finditer(text)]
    text = GATE.sub(lambda m: f"logic {m.group('clock')}_enable;\n"
                              f"  assign {m.group('clock')}_enable = ({m.group('enable')}) || {m.group('test')};", text)
    for clock in set(clocks):
        header = re.compile(GATED_BLOCK.format(clock=clock))
        while match := header.search(text):
            reset_end = matching_end(text, match.end())
            tail = re.match(r"end\s+else\s+begin", text[reset_end:])
            if not tail:
                raise ProofError(f"{name}: a block on {clock} has no plain else branch")
            text = (text[:match.start()] + match.group(0).replace(f"posedge {clock}", "posedge clk")
                    + text[match.end():reset_end] + f"end else if ({clock}_enable) begin"
                    + text[reset_end + tail.end():])
        if re.search(rf"posedge {clock}\b", text):
            raise ProofError(f"{name}: {clock} still clocks a block")
    if "clock_gate" in text or not clocks:
        raise ProofError(f"{name}: clock gates not found or not all replaced")
    return text


# The stand-in keeps both operands, so it is exactly as wide as the product.
def replace_products(text, name):
    text = PRODUCT.sub(lambda m: "{" + (m.group(1) or m.group(2)) + ", " + (m.group(3) or m.group(4)) + "}", text)
    for match in re.finditer(r"([\w\])]+)\s*\*\s*\S", re.sub(r"//.*", "", text)):
        if not match.group(1).isdigit():
            raise ProofError(f"{name}: a multiplier is left: {match.group(0)}")
    return text


# The macro's pins that carry the bank's own logic become ports, so that both
# copies share one read port and their writes can be compared. Pins on a port of
# the bank or on a constant are the same in both copies and are left out.
def expose_sram(text, sram_text, name):
    match = SRAM.search(text)
    if not match:
        raise ProofError(f"{name}: SRAM instance not found")
    directions = {port: (direction, width or "") for direction, width, port in SRAM_PORT.findall(sram_text)}
    header_end = text.index("\n);")
    bank_ports = {port for _, _, port in SRAM_PORT.findall(text[:header_end])}
    ports = []
    assigns = []
    for pin, net in CONNECTION.findall(match.group(1)):
        net = net.strip()
        if not re.fullmatch(r"\w+", net) or net in bank_ports:
            continue
        direction, width = directions[pin]
        if direction == "output":
            ports.append(f"  input  logic {width} sram_{pin}")
            assigns.append(f"  assign {net} = sram_{pin};")
        else:
            ports.append(f"  output logic {width} sram_{pin}")
            assigns.append(f"  assign sram_{pin} = {net};")
    text = text[:match.start()] + "\n".join(assigns) + "\n" + text[match.end():]
    header_end = text.index("\n);")
    return text[:header_end] + ",\n" + ",\n".join(ports) + text[header_end:]


# The candidate floors are compared beside the floors, so that the proofs hold an invariant
# close to their property.
CANDIDATES_PORT = "  output logic [7:0][31+FRACTION:0] floors\n);"


def expose_candidates(text, name):
    if text.count(CANDIDATES_PORT) != 1 or "candidate_bus" not in text:
        raise ProofError(f"{name}: floors port or candidate_bus not found")
    text = text.replace(CANDIDATES_PORT, "  output logic [7:0][31+FRACTION:0] floors,\n"
                                         "  output logic [7:0][31+FRACTION:0] candidates\n);")
    end = text.rindex("endmodule")
    return text[:end] + "  assign candidates = candidate_bus;\n\n" + text[end:]


def prepare(text, unit, release, model, sram_text):
    name = f"{unit}_{release}_{model}"
    text = strip_assertions(text)
    text, count = re.subn(rf"^module {unit}\b", f"module {name}", text, flags=re.M)
    if count != 1:
        raise ProofError(f"{name}: module {unit} not found")
    if unit == "noise_floor":
        text = expose_candidates(text, name)
    if unit == "hist_bank":
        text = expose_sram(text, sram_text, name)
    if model == "enable":
        text = replace_products(gates_to_enables(text, name), name)
    return text


def git_show(revision, path):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{revision}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"git show {revision}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def release_text(revision, unit, build):
    text = git_show(revision, f"rtl/{unit}.sv")
    patch = RELEASE_PATCHES.get(unit)
    if patch is None:
        return text
    patched = build / "release" / "rtl"
    shutil.rmtree(patched.parent, ignore_errors=True)
    patched.mkdir(parents=True)
    (patched / f"{unit}.sv").write_text(text)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(patched.parent), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"{patch} does not apply to {revision}: {(result.stdout + result.stderr).strip()}")
    return (patched / f"{unit}.sv").read_text()


def write_sources(source, revision, rtl, patch, build):
    if patch:
        patched = build / "patched"
        shutil.rmtree(patched, ignore_errors=True)
        shutil.copytree(rtl, patched / "rtl")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(patched), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise ProofError(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")
        say(f"patched with {patch}")
        rtl = patched / "rtl"
    sram_text = (rtl / "sram_2p_512x16.sv").read_text()
    for unit, release, model in COPIES:
        if release == "old":
            text = release_text(revision, unit, build)
        else:
            text = (rtl / f"{unit}.sv").read_text()
        (source / f"{unit}_{release}_{model}.sv").write_text(prepare(text, unit, release, model, sram_text))
    for path in GATING_DIR.glob("*.sv"):
        shutil.copy(path, source)
    shutil.copy(GATING_DIR / "gating.sby", source)


# PROOFS
def task_names(source):
    result = subprocess.run(["sby", "--dumptasks", "gating.sby"], cwd=source, capture_output=True, text=True)
    names = result.stdout.split()
    if result.returncode != 0 or not names:
        raise ProofError(f"no tasks in gating.sby: {result.stderr.strip()}")
    return names


# Wall time from the first engine's start to the result, since the task's own
# clock also counts the time it waited for a free job.
def engine_time(logfile):
    stamps = []
    for pattern in (ENGINE_START, TASK_DONE):
        match = pattern.search(logfile)
        if not match:
            return "time unknown"
        hours, minutes, seconds = (int(part) for part in match.groups())
        stamps.append(3600 * hours + 60 * minutes + seconds)
    return f"{(stamps[1] - stamps[0]) % 86400} s"


def run_proofs(build, source, tasks, jobs, timeout):
    command = ["sby", "-f", "-j", str(jobs), "--prefix", str(build / "gating"), "gating.sby"] + tasks
    for task in tasks:
        shutil.rmtree(build / f"gating_{task}", ignore_errors=True)
    say(f"running {' '.join(tasks)}, {jobs} at a time, log in {build / 'sby.log'}")
    with open(build / "sby.log", "w") as log:
        process = subprocess.Popen(command, cwd=source, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            say(f"ERROR: the proofs did not finish in {timeout} s")
    failed = 0
    for task in tasks:
        workdir = build / f"gating_{task}"
        status = workdir / "status"
        words = status.read_text().split() if status.exists() else []
        if not words or not RESULT.match(words[0]):
            say(f"ERROR {task}: no result, see {workdir}/logfile.txt")
            failed += 1
            continue
        logfile = (workdir / "logfile.txt").read_text()
        spent = engine_time(logfile)
        if words[0] == "PASS":
            say(f"PROVED {task} ({spent})")
            continue
        failed += 1
        say(f"{'FAILED' if words[0] == 'FAIL' else 'NOT PROVED'} {task}: {words[0]} ({spent})")
        for name, line, step in FAILED_ASSERTION.findall(logfile):
            text = (source / name).read_text().splitlines()[int(line) - 1].strip()
            say(f"  {name}:{line} at step {step}: {text}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("tasks", nargs="*")
    args = parser.parse_args()

    try:
        missing = [tool for tool in TOOLS if shutil.which(tool) is None]
        if missing:
            raise ProofError("not found on PATH: " + " ".join(missing))
        build = args.build.absolute()
        source = build / "src"
        shutil.rmtree(source, ignore_errors=True)
        source.mkdir(parents=True)
        write_sources(source, args.release, ROOT / "rtl", args.patch and args.patch.absolute(), build)
        tasks = args.tasks or task_names(source)
        failed = run_proofs(build, source, tasks, args.jobs, args.timeout)
    except (ProofError, OSError) as error:
        say(f"ERROR: {error}")
        return 2
    if failed:
        say(f"GATING FAIL: {failed} of {len(tasks)} proofs not proved")
        return 1
    say(f"GATING PASS: {len(tasks)} proofs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
