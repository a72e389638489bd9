#!/usr/bin/env python3
# Proofs for mutants that the bench cannot show

import argparse
import os
import pathlib
import shutil
import signal
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
PACKAGE = "common/vcat_pkg.sv"

# Each mutation is an exact text edit of one unit, which must match once. The edited
# copy is renamed to UNIT_mutant so that both designs can stand in one harness.
MUTATIONS = {
    "top 29": dict(
        unit="vcat_frame_fifo", file="top/vcat_frame_fifo.sv",
        # 'end_valid || restart' stuck at 1 in the logic of overrun only: the branch
        # that sets the flag is never taken, so the flag takes the cleared value
        old="      overrun <= overrun | (write_valid & ~space);",
        new="      overrun <= 1'b0;"),
    "top 29, write pointer": dict(
        unit="vcat_frame_fifo", file="top/vcat_frame_fifo.sv",
        # the same condition stuck at 1 in the logic of write_pointer instead
        old="      write_pointer <= write_pointer_next;\n      overrun <= overrun",
        new="      write_pointer <= commit_pointer;\n      overrun <= overrun"),
    "top 23": dict(
        unit="vcat_member_counters", file="au4/vcat_member_counters.sv",
        # count_q[8] stuck at 1 in the carry into byte 3 of member 0's counter 4
        old="assign byte_carry[b] = &byte_full[b-1:0];",
        new="assign byte_carry[b] = (m == 0 && i == 4 && b == 3) ? &{count_q[23:9], 1'b1, count_q[7:0]}\n"
            "                                                               : &byte_full[b-1:0];"),
}

# Yosys commands run after reading, by harness
CONNECTIONS = {
    "fifo_miter": ["connect -set u_%s.g_bank[%d].u_ram.rd_data bank_words[%d:%d]"
                   % (design, bank, 32 * bank + 31, 32 * bank)
                   for design in ("original", "mutant") for bank in (0, 1)],
}

# Each job is one run of the formal tool. A job that expects "fail" is a bad input,
# which the proof must reject. Jobs run on z3; the long comparison runs on Yices,
# which is several times faster there and meets no sum wider than 32 bits.
JOBS = [
    dict(name="29-bounded", mutant="top 29", mutation="top 29", harness="fifo_miter", mode="bmc",
         cycles=24, defines=["CREDIT"], engine="smtbmc yices", expect="pass",
         says="original and mutant FIFO agree at every port for 24 cycles from reset"),
    dict(name="29-unbounded", mutant="top 29", mutation="top 29", harness="fifo_miter", mode="prove",
         cycles=2, defines=["CREDIT"], expect="pass",
         says="original and mutant FIFO agree at every port in every reachable state"),
    dict(name="29-flag", mutant="top 29", mutation=None, harness="fifo_overrun", mode="prove",
         cycles=2, defines=["CREDIT"], expect="pass",
         says="the original's overrun flag stays 0 in every reachable state"),
    dict(name="29-bounded-visible", mutant="top 29", mutation="top 29, write pointer", harness="fifo_miter",
         mode="bmc", cycles=24, defines=["CREDIT"], expect="fail",
         says="a visible mutation of the same condition is told apart"),
    dict(name="29-bounded-no-credit", mutant="top 29", mutation="top 29", harness="fifo_miter", mode="bmc",
         cycles=8, defines=[], expect="fail",
         says="without the credit the mutant is told apart"),
    dict(name="29-unbounded-visible", mutant="top 29", mutation="top 29, write pointer", harness="fifo_miter",
         mode="prove", cycles=2, defines=["CREDIT"], expect="fail",
         says="the visible mutation fails the unbounded comparison too"),
    dict(name="29-flag-no-credit", mutant="top 29", mutation=None, harness="fifo_overrun", mode="bmc",
         cycles=8, defines=[], expect="fail",
         says="without the credit the overrun flag rises"),
    dict(name="23-step", mutant="top 23", mutation=None, harness="counter_step", mode="bmc",
         cycles=1, defines=["UNIT=vcat_member_counters"], expect="pass",
         says="the original's counter steps by one from every count"),
    dict(name="23-step-mutant", mutant="top 23", mutation="top 23", harness="counter_step", mode="bmc",
         cycles=1, defines=["UNIT=vcat_member_counters_mutant"], expect="fail",
         says="the mutant's counter misses a step"),
    dict(name="23-step-mutant-trigger", mutant="top 23", mutation="top 23", harness="counter_step", mode="bmc",
         cycles=1, defines=["UNIT=vcat_member_counters_mutant", "TRIGGER"], expect="pass",
         says="it misses only from counts that end in FFFEFF below bit 24"),
]

# what each mutant's jobs add up to
VERDICTS = {
    "top 29": "not visible under the frame credit, proved at the output FIFO",
    "top 23": "visible only after 16,776,960 events of one counter, shown at the counter unit",
}


def apply_mutation(source, mutation):
    text = source.read_text()
    count = text.count(mutation["old"])
    if count != 1:
        raise RuntimeError("mutation text found %d times in %s" % (count, source))
    unit = "module " + mutation["unit"]
    if text.count(unit + "\n") != 1:
        raise RuntimeError("module %s not found once in %s" % (mutation["unit"], source))
    text = text.replace(mutation["old"], mutation["new"])
    return text.replace(unit + "\n", unit + "_mutant\n")


def write_job(job, rtl, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # copy the package, the models, the harness and the unit
    shutil.copy(rtl / PACKAGE, folder / "vcat_pkg.sv")
    names = ["vcat_pkg.sv", "models.sv"]
    shutil.copy(HERE / "models.sv", folder / "models.sv")
    shutil.copy(HERE / "step_clock.v", folder / "step_clock.v")
    mutation = MUTATIONS[job["mutation"]] if job["mutation"] else MUTATIONS[job["mutant"]]
    unit_file = rtl / mutation["file"]
    shutil.copy(unit_file, folder / unit_file.name)
    names.append(unit_file.name)
    if job["mutation"]:
        (folder / "mutant.sv").write_text(apply_mutation(unit_file, mutation))
        names.append("mutant.sv")
    shutil.copy(HERE / (job["harness"] + ".sv"), folder / (job["harness"] + ".sv"))
    names.append(job["harness"] + ".sv")

    # Two solver steps make one core cycle, because the harness runs the clock.
    defines = " ".join("-D " + define for define in job["defines"])
    steps = 2 * job["cycles"] + 1
    lines = [
        "[options]",
        "mode " + job["mode"],
        "depth %d" % steps,
        "multiclock on",
        "",
        "[engines]",
        job.get("engine", "smtbmc z3"),
        "",
        "[script]",
        "read_verilog -formal step_clock.v",
        "read_slang %s %s --top %s" % (defines, " ".join(names), job["harness"]),
        "cd " + job["harness"],
    ] + CONNECTIONS.get(job["harness"], []) + [
        "cd",
        "prep -flatten -top " + job["harness"],
        "",
        "[files]",
    ] + names + ["step_clock.v"]
    (folder / "proof.sby").write_text("\n".join(lines) + "\n")
    return steps


def run_job(job, rtl, out, prefix, timeout):
    folder = out / job["name"]
    steps = write_job(job, rtl, folder)
    print("mutant-proofs: %s: %s, %s to %d steps (%d core cycles)"
          % (job["name"], job["says"], job["mode"], steps, job["cycles"]), flush=True)
    started = time.time()
    try:
        run = subprocess.Popen(prefix + ["sby", "-f", "proof.sby"], cwd=folder, start_new_session=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = run.communicate(timeout=timeout)[0]
    except subprocess.TimeoutExpired:
        # stop the solvers too, which run in the tool's own process group
        os.killpg(run.pid, signal.SIGTERM)
        log = run.communicate()[0] + "timed out after %d s\n" % timeout
    (folder / "run.log").write_text(log)
    seconds = time.time() - started

    # Read the verdict from the tool's own status file; none is no answer.
    status_file = folder / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "NONE"
    status = {"PASS": "pass", "FAIL": "fail"}.get(status, "undecided (%s)" % status)
    good = status == job["expect"]
    print("mutant-proofs: %s: %s, expected %s, %.1f s%s"
          % (job["name"], status, job["expect"], seconds, "" if good else ", WRONG"), flush=True)
    if not good:
        for line in log.splitlines():
            if any(word in line for word in ("summary", "ERROR", "error", "timed out")):
                print("    " + line)
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the patched RTL folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="", help="a command that each run starts under")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", nargs="*", help="job names")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl).resolve()
    out = pathlib.Path(args.out).resolve()
    if not (rtl / PACKAGE).exists():
        print("mutant-proofs: FAIL, no RTL in %s" % rtl)
        return 1
    prefix = args.prefix.split()
    jobs = [job for job in JOBS if not args.only or job["name"] in args.only]
    if not jobs:
        print("mutant-proofs: FAIL, no job selected")
        return 1

    # run every job, then sum up by mutant
    results = {}
    for job in jobs:
        results.setdefault(job["mutant"], []).append(run_job(job, rtl, out, prefix, args.timeout))
    for mutant, passed in results.items():
        word = "PASS" if all(passed) else "FAIL"
        print("mutant-proofs: %s %s: %s (%d of %d runs as expected)"
              % (word, mutant, VERDICTS[mutant], sum(passed), len(passed)))
    return 0 if all(all(passed) for passed in results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
