#!/usr/bin/env python3
# Flat setup and hold timing across the hierarchy
import argparse
import concurrent.futures
import os
import re
import sys

import flat_timing


CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}


def time_session(mode, corner, options):
    sdc = options.sdc.format(mode=mode, corner=CORNER_NAMES[corner])
    if not os.path.isfile(sdc):
        raise flat_timing.SessionError("flat_%s_%s: no SDC at %s" % (mode, corner, sdc))
    script = flat_timing.preamble(corner, sdc, options.quad_netlist, options.top_netlist, options.quad_spef,
                                  options.top_spef, options.work, options.top_module)
    script += "source %s\n" % os.path.join(flat_timing.ROOT, "scripts", "flat_slack.tcl")
    text, crossing = flat_timing.run("flat_%s_%s" % (mode, corner), script, options.work)
    results = {}
    for side, worst, total in re.findall(r"^SLACK (setup|hold) (\S+) (\S+)$", text, re.M):
        results[side] = (float(worst), float(total))
    if set(results) != {"setup", "hold"}:
        raise flat_timing.SessionError("flat_%s_%s: no slack in the log" % (mode, corner))
    paths = {}
    for side, slack, startpoint, endpoint in re.findall(r"^WORST (setup|hold) (\S+) (\S+) (\S+)$", text, re.M):
        paths[side] = (float(slack), startpoint, endpoint)
    return results, paths, crossing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--quad-spef", required=True, help="path with {corner} or {role}")
    parser.add_argument("--top-spef", required=True, help="path with {corner} or {role}")
    parser.add_argument("--sdc", required=True, help="the top's SDC, path with {mode} and maybe {corner}")
    parser.add_argument("--top-module", default="lta_top")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    print("check-flat: setup and hold slack of %s with its partitions, modes %s, corners %s"
          % (options.top_module, " ".join(options.modes), " ".join(options.corners)))
    sessions = [(mode, corner) for mode in options.modes for corner in options.corners]
    passed = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(4, len(sessions))) as pool:
        jobs = {session: pool.submit(time_session, *session, options) for session in sessions}
        print("  timing %d sessions in %s" % (len(jobs), options.work))
        for (mode, corner), job in jobs.items():
            try:
                results, paths, crossing = job.result()
            except (flat_timing.SessionError, OSError, ValueError) as error:
                print("  %-5s %-2s error: %s" % (mode, corner, error))
                passed = False
                continue
            for side in ("setup", "hold"):
                worst, total = results[side]
                # A slack past 1e29 means that nothing was timed.
                ok = 0 <= worst < 1e29
                if side not in paths:
                    where = "no path"
                    ok = False
                else:
                    slack, startpoint, endpoint = paths[side]
                    where = "at %s from %s" % (endpoint, startpoint)
                    # Fail a named path whose slack is not the worst, because it would point at the wrong place.
                    if abs(slack - worst) > 0.1:
                        where += ", whose slack %.1f ps is not the worst" % slack
                        ok = False
                print("  %-5s %-2s %-5s worst %9.1f ps, total %10.1f ps, %s %s"
                      % (mode, corner, side, worst, total, where, "ok" if ok else "FAIL"))
                passed &= ok
            print("  %-5s %-2s note: %d nets through partition pins carry the top's parasitics only" % (mode, corner, crossing))
    print("check-flat: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
