#!/usr/bin/env python3
# Proofs for mutants that the bench cannot show

import argparse
import concurrent.futures
import os
import pathlib
import re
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
    "top 11": dict(
        unit="vcat_arm_control", file="au4/vcat_arm_control.sv",
        # both_clear stuck at 0 in the logic of gray_q alone: the clear keeps the old
        # Gray read count, and count_q is still cleared
        old="      gray_q <= 13'd0;\n",
        new="      gray_q <= (send_arm | step) ? count_next ^ (count_next >> 1) : gray_q;\n"),
    "top 11, no load at the arm": dict(
        unit="vcat_arm_control", file="au4/vcat_arm_control.sv",
        # gray_q skips its load at send_arm, so the line checks an old read count
        old="      gray_q <= count_next ^ (count_next >> 1);",
        new="      gray_q <= step ? count_next ^ (count_next >> 1) : gray_q;"),
    "top 93": dict(
        unit="vcat_arm_control", file="au4/vcat_arm_control.sv",
        # the clear of both resets sets the arm request instead of clearing it
        old="      req_arm_q <= 1'b0;",
        new="      req_arm_q <= 1'b1;"),
    "partition 106": dict(
        unit="vcat_config_rx", file="au4/vcat_config_rx.sv",
        # the clear of both resets sets the CONFIG acknowledge instead of clearing it
        old="      ack_toggle_q <= 1'b0;",
        new="      ack_toggle_q <= 1'b1;"),
    "partition 106, acknowledge after the core reset": dict(
        unit="vcat_config_rx", file="au4/vcat_config_rx.sv",
        # a request that meets a core reset is acknowledged once that reset has ended, so
        # the core side sees it in flight after its hold and re-sends later
        old="  assign arrived = req_sync ^ ack_toggle_q;",
        new="  assign arrived = (req_sync ^ ack_toggle_q) & ~core_in_reset;"),
    "partition 16": dict(
        unit="vcat_arm_receive", file="au4/vcat_arm_receive.sv",
        # '&own_age_q' stuck at 0 in the reset status, on the branch to member 0's receiver
        # alone: its clear of both resets never comes, so the acknowledge keeps its value
        old="    if (both_clear) begin\n      ack_toggle_q <= 1'b0;",
        new="    if (1'b0) begin\n      ack_toggle_q <= 1'b0;"),
}

# RTL units and models that a harness needs beside the mutated unit
CROSSING_UNITS = ["au4/vcat_reset_status.sv", "au4/vcat_config_tx.sv", "au4/vcat_config_rx.sv"]
HARNESS_SOURCES = {
    "arm_control_miter": dict(
        units=CROSSING_UNITS + ["au4/vcat_arm_control.sv", "au4/vcat_arm_receive.sv",
                                "au4/vcat_count_rx.sv"],
        models=["crossing_models.sv"], clock="two_clocks.v"),
    "config_rx_miter": dict(
        units=CROSSING_UNITS, models=["crossing_models.sv"], clock="two_clocks.v"),
}


# Both designs resolve a synchronizer bit alike, so each pair of synchronizers takes
# its choices from one slice of the harness input late.
def late_choices(pairs, shared):
    lines = []
    bit = 0
    for path, width in shared:
        lines.append("connect -set %s.late late[%d:%d]" % (path, bit + width - 1, bit))
        bit += width
    for path, width in pairs:
        for design in ("original", "mutant"):
            lines.append("connect -set u_%s_%s.late late[%d:%d]" % (design, path, bit + width - 1, bit))
        bit += width
    return lines


RESET_SYNCS = [("u_line_reset_status.u_other_sync", 1), ("u_core_reset_status.u_other_sync", 1)]

# Yosys commands run after reading, by harness
CONNECTIONS = {
    "fifo_miter": ["connect -set u_%s.g_bank[%d].u_ram.rd_data bank_words[%d:%d]"
                   % (design, bank, 32 * bank + 31, 32 * bank)
                   for design in ("original", "mutant") for bank in (0, 1)],
    "arm_control_miter": late_choices(
        [("control.u_ack_sync", 1), ("receive.u_req_sync", 1), ("count.u_sync", 13)],
        RESET_SYNCS + [("u_config_tx.u_ack_sync", 1), ("u_config_rx.u_req_sync", 1)]),
    "config_rx_miter": late_choices(
        [("config_tx.u_ack_sync", 1), ("config_rx.u_req_sync", 1)], RESET_SYNCS),
}

# Each job is one run of the formal tool. A job that expects "fail" is a bad input,
# which the proof must reject. Jobs run on z3; the long comparison runs on Yices,
# which is several times faster there and meets no sum wider than 32 bits. The
# crossing harnesses need 60 to 80 clock events of two clocks and run on ABC's
# bit-level BMC. A job may have a time limit of its own.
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
    dict(name="106-bounded", mutant="partition 106", mutation="partition 106", harness="config_rx_miter",
         mode="bmc", events=60, defines=["MINIMUM=16"], engine="abc bmc3", expect="pass", timeout=600,
         says="original and mutant CONFIG handshake agree at the pair's ports"),
    dict(name="106-reach", mutant="partition 106", mutation="partition 106", harness="config_rx_miter",
         mode="cover", events=60, defines=["MINIMUM=16", "REACH"], engine="smtbmc yices", expect="pass",
         says="the depth reaches a CONFIG request taken after the acknowledges differed"),
    dict(name="106-short-reset", mutant="partition 106", mutation="partition 106", harness="config_rx_miter",
         mode="bmc", events=40, defines=["MINIMUM=2"], engine="abc bmc3", expect="fail",
         says="with resets of two cycles the mutant is told apart"),
    dict(name="11-bounded", mutant="top 11", mutation="top 11", harness="arm_control_miter",
         mode="bmc", events=60, defines=["MINIMUM=16", "MEMBER=2"], engine="abc bmc3", expect="pass",
         timeout=1200, says="original and mutant arm handshake agree at the member's ports"),
    dict(name="11-reach", mutant="top 11", mutation="top 11", harness="arm_control_miter",
         mode="cover", events=60, defines=["MINIMUM=16", "MEMBER=2", "REACH"], engine="smtbmc yices",
         expect="pass", timeout=600, says="the depth reaches an arm check after the Gray counts differed"),
    dict(name="11-visible", mutant="top 11", mutation="top 11, no load at the arm", harness="arm_control_miter",
         mode="bmc", events=60, defines=["MINIMUM=16", "MEMBER=2"], engine="abc bmc3", expect="fail",
         says="a Gray count that misses its load at the arm is told apart"),
    dict(name="93-bounded", mutant="top 93", mutation="top 93", harness="arm_control_miter",
         mode="bmc", events=80, defines=["MINIMUM=16", "MEMBER=0", "START_WAIT=40"], engine="abc bmc3",
         expect="pass", timeout=1200,
         says="original and mutant arm handshake agree when starts wait after a core reset"),
    dict(name="93-reach", mutant="top 93", mutation="top 93", harness="arm_control_miter",
         mode="cover", events=80, defines=["MINIMUM=16", "MEMBER=0", "START_WAIT=40", "REACH"],
         engine="smtbmc yices", expect="pass", timeout=1200,
         says="the depth reaches an arm check after the arm requests differed and a start waited"),
    dict(name="93-early-start", mutant="top 93", mutation="top 93", harness="arm_control_miter",
         mode="bmc", events=80, defines=["MINIMUM=16", "MEMBER=0", "START_WAIT=24"], engine="abc bmc3",
         expect="fail", says="a start 24 core cycles after the hold is told apart"),
    dict(name="93-no-wait", mutant="top 93", mutation="top 93", harness="arm_control_miter",
         mode="bmc", events=60, defines=["MINIMUM=16", "MEMBER=0"], engine="abc bmc3", expect="fail",
         says="a start soon after a core reset is told apart"),
]

# Runs that only ECO 2's RTL carries. With --eco 2 every run above runs too, on ECO 2's RTL.
JOBS += [
    dict(name="106-resent-visible", eco=2, mutant="partition 106",
         mutation="partition 106, acknowledge after the core reset", harness="config_rx_miter",
         mode="bmc", events=60, defines=["MINIMUM=16", "RESENT_ONLY"], engine="abc bmc3",
         expect="fail", says="a late acknowledge is told apart by the re-send alone"),
    dict(name="16-bounded", eco=2, mutant="partition 16", mutation="partition 16", harness="arm_control_miter",
         mode="bmc", events=56, defines=["MINIMUM=16", "MEMBER=0", "MUTANT_RECEIVE", "START_WAIT=1"],
         engine="abc bmc3", expect="pass", timeout=1800,
         says="original and mutant arm handshake agree when no start comes before a core reset's hold ends"),
    dict(name="16-reach", eco=2, mutant="partition 16", mutation="partition 16", harness="arm_control_miter",
         mode="cover", events=60, defines=["MINIMUM=16", "MEMBER=0", "MUTANT_RECEIVE", "START_WAIT=1", "REACH"],
         engine="smtbmc yices", expect="pass", timeout=1200,
         says="the depth reaches an arm check after the acknowledges differed and a start waited"),
    dict(name="16-start-in-hold", eco=2, mutant="partition 16", mutation="partition 16",
         harness="arm_control_miter", mode="bmc", events=52, defines=["MINIMUM=16", "MEMBER=0", "MUTANT_RECEIVE"],
         engine="abc bmc3", expect="fail", timeout=1200,
         says="a start taken in the hold after a core reset is told apart"),
]

# ECO 2's draws number some survivors of release 1.1 anew
DRAW_NAMES = {2: {"top 11": "top 10"}, 3: {"top 11": "top 10", "partition 106": "partition 105"},
              4: {"top 11": "top 10", "partition 106": "partition 105"}}

# what each mutant's jobs add up to
VERDICTS = {
    "top 29": "not visible under the frame credit, proved at the output FIFO",
    "top 23": "visible only after 16,776,960 events of one counter, shown at the counter unit",
    "top 11": "not visible within 60 clock events from power-up, bounded at one member's arm handshake",
    "top 93": "not visible within 80 clock events if starts wait 40 core cycles after a core reset, "
              "bounded at one member's arm handshake, and visible with an earlier start",
    "partition 106": "not visible within 60 clock events for resets of the specified length, "
                     "bounded at the CONFIG handshake",
    "partition 16": "not visible within 56 clock events if no start comes before a core reset's hold ends, "
                    "bounded at member 0's arm handshake, and visible with a start in that hold",
}


def apply_mutation(source, mutation):
    text = source.read_text()
    count = text.count(mutation["old"])
    if count != 1:
        raise RuntimeError("mutation text found %d times in %s" % (count, source))
    # the module name ends the line or is followed by its port list
    unit = re.compile(r"^module %s(?=\s|\(|#)" % mutation["unit"], re.MULTILINE)
    if len(unit.findall(text)) != 1:
        raise RuntimeError("module %s not found once in %s" % (mutation["unit"], source))
    text = text.replace(mutation["old"], mutation["new"])
    return unit.sub("module %s_mutant" % mutation["unit"], text)


def write_job(job, rtl, folder, eco):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # copy the package, the models, the harness and the units
    sources = HARNESS_SOURCES.get(job["harness"], {})
    clock = sources.get("clock", "step_clock.v")
    shutil.copy(rtl / PACKAGE, folder / "vcat_pkg.sv")
    names = ["vcat_pkg.sv", "models.sv"] + sources.get("models", [])
    for name in names[1:] + [clock]:
        shutil.copy(HERE / name, folder / name)
    mutation = MUTATIONS[job["mutation"]] if job["mutation"] else MUTATIONS[job["mutant"]]
    for unit in [mutation["file"]] + [unit for unit in sources.get("units", []) if unit != mutation["file"]]:
        unit_file = rtl / unit
        shutil.copy(unit_file, folder / unit_file.name)
        names.append(unit_file.name)
    unit_file = rtl / mutation["file"]
    if job["mutation"]:
        (folder / "mutant.sv").write_text(apply_mutation(unit_file, mutation))
        names.append("mutant.sv")
    shutil.copy(HERE / (job["harness"] + ".sv"), folder / (job["harness"] + ".sv"))
    names.append(job["harness"] + ".sv")

    # Two solver steps make one core cycle, or one clock event of two clocks, because
    # the harness runs the clocks.
    defines = " ".join("-D " + define for define in job["defines"] + (["ECO2"] if eco >= 2 else []))
    steps = 2 * job.get("cycles", job.get("events", 0)) + 1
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
        "read_verilog -formal %s %s" % (defines, clock),
        "read_slang %s %s --top %s" % (defines, " ".join(names), job["harness"]),
        "cd " + job["harness"],
    ] + CONNECTIONS.get(job["harness"], []) + [
        "cd",
        "prep -flatten -top " + job["harness"],
        "",
        "[files]",
    ] + names + [clock]
    (folder / "proof.sby").write_text("\n".join(lines) + "\n")
    return steps


def run_job(job, rtl, out, prefix, timeout, eco):
    folder = out / job["name"]
    steps = write_job(job, rtl, folder, eco)
    if "cycles" in job:
        length = "%d core cycles" % job["cycles"]
    else:
        length = "%d clock events" % job["events"]
    print("mutant-proofs: %s: %s, %s to %d steps (%s)"
          % (job["name"], job["says"], job["mode"], steps, length), flush=True)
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
    parser.add_argument("--timeout", type=int, default=300, help="seconds for a job without a limit of its own")
    parser.add_argument("--only", nargs="*", help="job names")
    parser.add_argument("--eco", type=int, choices=(1, 2, 3, 4), default=1, help="the ECO whose RTL and draws are proved")
    parser.add_argument("--jobs", type=int, default=1, help="solver runs at a time")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl).resolve()
    out = pathlib.Path(args.out).resolve()
    if not (rtl / PACKAGE).exists():
        print("mutant-proofs: FAIL, no RTL in %s" % rtl)
        return 1

    # Refuse the other ECO's RTL, whose ports the harnesses would leave open or miss. ECO 3's RTL is
    # ECO 2's with the H4 capture changed, and ECO 4's ECO 3's with the LCAS check changed, which no
    # harness reads.
    eco2_rtl = "output logic resent" in (rtl / "au4/vcat_config_tx.sv").read_text()
    if eco2_rtl != (args.eco >= 2):
        print("mutant-proofs: FAIL, %s is not the RTL of ECO %d" % (rtl, args.eco))
        return 1
    prefix = args.prefix.split()
    jobs = [job for job in JOBS if job.get("eco", 1) <= args.eco and (not args.only or job["name"] in args.only)]
    if not jobs:
        print("mutant-proofs: FAIL, no job selected")
        return 1

    # run every job, several at a time, then sum up by mutant
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(job, pool.submit(run_job, job, rtl, out, prefix, job.get("timeout", args.timeout), args.eco))
                   for job in jobs]
    results = {}
    for job, future in futures:
        results.setdefault(job["mutant"], []).append(future.result())
    names = DRAW_NAMES.get(args.eco, {})
    for mutant, passed in results.items():
        word = "PASS" if all(passed) else "FAIL"
        label = "%s (%s in release 1.1)" % (names[mutant], mutant) if mutant in names else mutant
        print("mutant-proofs: %s %s: %s (%d of %d runs as expected)"
              % (word, label, VERDICTS[mutant], sum(passed), len(passed)))
    return 0 if all(all(passed) for passed in results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
