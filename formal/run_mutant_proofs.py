#!/usr/bin/env python3
import argparse
import os
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FORMAL = ROOT / "formal"
RTL = ROOT / "rtl"

# Each task with the status that it must end in. A proof passes; a strict task must fail,
# which shows that the mutation is in the model.
TASKS = [
    ("mutant_abort_request", "proof", "PASS"),
    ("mutant_abort_request", "strict", "FAIL"),
    ("mutant_job_commit", "proof", "PASS"),
    ("mutant_job_commit", "strict", "FAIL"),
    ("mutant_step_gate", "proof", "PASS"),
    ("mutant_step_gate", "strict", "FAIL"),
    ("mutant_final_carry", "exact", "FAIL"),
    ("mutant_final_carry", "rounded", "FAIL"),
]


# The abort that still requests a pass is a change of one constant, made on a copy.
def write_sequencer_mutant(work):
    text = (RTL / "tansy_sequencer.sv").read_text()
    abort_block = "        if (abort & in_update) begin\n            pass_request = 1'b0;\n"
    header = "module tansy_sequencer #("
    if text.count(abort_block) != 1 or text.count(header) != 1:
        raise SystemExit("tansy_sequencer.sv: the abort block or the module header is not found once")
    text = text.replace(abort_block, abort_block.replace("1'b0", "1'b1"))
    text = text.replace(header, "module tansy_sequencer_mutant #(")
    (work / "tansy_sequencer_mutant.sv").write_text(text)


# The mutant check compares the state with PASS instead of JOB where it selects JOB's arm for
# commit_done alone, so in JOB commit_done takes the value of the default arm, COMMIT_WAIT's.
def write_job_commit_mutant(work):
    text = (RTL / "tansy_sequencer.sv").read_text()
    job_arm = "            JOB: begin\n"
    job_first = "                if (solver_done) begin\n"
    default_arm = ("            default: begin\n                if (commit_pulse) begin\n"
                   "                    next_state = IDLE;\n                    commit_done = commit_update;\n")
    header = "module tansy_sequencer #("
    if any(text.count(part) != 1 for part in (job_arm + job_first, default_arm, header)) or text.count("commit_done =") != 2:
        raise SystemExit("tansy_sequencer.sv: the JOB arm, the default arm, the module header or the two "
                         "assignments of commit_done are not found once")
    commit = "                if (commit_pulse) begin\n                    commit_done = commit_update;\n                end\n"
    text = text.replace(job_arm + job_first, job_arm + commit + job_first)
    text = text.replace(header, "module tansy_sequencer_mutant #(")
    (work / "tansy_sequencer_mutant.sv").write_text(text)


def prepare(name, output):
    work = output / name
    work.mkdir(parents=True, exist_ok=True)
    for source in RTL.glob("*.sv"):
        shutil.copy(source, work)
    for source in [FORMAL / f"{name}.sv", FORMAL / f"{name}.sby", FORMAL / "mutant_clock_gate_cell.sv"]:
        shutil.copy(source, work)
    if name == "mutant_abort_request":
        write_sequencer_mutant(work)
    if name == "mutant_job_commit":
        write_job_commit_mutant(work)
    return work


def run(name, task, output, timeout):
    work = output / name
    folder = work / task
    command = ["sby", "-f", "-d", str(folder), f"{name}.sby", task]
    # The solvers run as children of sby, so a time-out ends the whole process group.
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                               start_new_session=True)
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return "TIMEOUT"
    status = folder / "status"
    if not status.exists():
        return "ERROR"
    words = status.read_text().split()
    return words[0] if words else "ERROR"


def main():
    parser = argparse.ArgumentParser(description="Run the proofs on the surviving mutants.")
    parser.add_argument("--output", type=Path, default=ROOT / "build" / "formal")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each task")
    arguments = parser.parse_args()
    output = arguments.output.resolve()

    for name in sorted({name for name, _, _ in TASKS}):
        if (output / name).exists():
            shutil.rmtree(output / name)
        prepare(name, output)

    misses = 0
    for name, task, expected in TASKS:
        status = run(name, task, output, arguments.timeout)
        verdict = "ok" if status == expected else "MISS"
        misses += verdict != "ok"
        print(f"{name:24} {task:8} {status:8} expected {expected:5} {verdict}", flush=True)
    if misses:
        print(f"{misses} tasks did not end as expected")
        return 1
    print("all tasks ended as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
