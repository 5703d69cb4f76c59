#!/usr/bin/env python3
"""Wall time of every stage of a make signoff, from the build folder.

usage: stage_times.py [BUILD]

A stage's stamp is written when its inputs are ready and their content is new,
and its file when it ends, so the two dates bound the stage. A stage that ran
more than once shows its last run only. A stage whose file is missing, or
older than its stamp, is listed as not finished.
"""

import datetime
import os
import sys

STAGES = [
    ("lane A", "dec_lane/a/stamps/{}", "dec_lane/a/{}", [
        ("synth", "synth.v"), ("floorplan", "floorplan.odb"), ("place", "placed.odb"),
        ("cts", "cts.odb"), ("route", "routed.odb"), ("final", "final.odb"),
        ("view_slow", "dec_lane_slow.lib"), ("view_fast", "dec_lane_fast.lib"),
        ("view_typical", "dec_lane_typical.lib"), ("abstract", "dec_lane.lef")]),
    ("top A", "daffodil_dec/a/stamps/{}", "daffodil_dec/a/{}", [
        ("synth", "synth.v"), ("floorplan", "floorplan.odb"), ("place", "placed.odb"),
        ("cts", "cts.odb"), ("route", "routed.odb"), ("finish", "finish.odb"), ("eco", "final.odb")]),
    ("lane B", "dec_lane/b/stamps/{}", "dec_lane/b/{}", [
        ("round1", "round1.odb"), ("final", "final.odb"), ("view_slow", "dec_lane_slow.lib"),
        ("view_fast", "dec_lane_fast.lib"), ("view_typical", "dec_lane_typical.lib"),
        ("abstract", "dec_lane.lef")]),
    ("top B", "daffodil_dec/b/stamps/{}", "daffodil_dec/b/{}", [
        ("round1", "round1.odb"), ("final", "final.odb")]),
    ("sign-off", "stamps/signoff/{}", "signoff/{}/report.json", [
        (run, run) for run in ("lane-full", "top-full", "lane-b-full", "top-b-full",
                               "lane-release", "top-release", "lane-b-release", "top-b-release")]),
    ("checks A", "checks/{}", "checks/{}", [
        ("sta/stamps/flat", "sta/flat_shift_FF.rpt"), ("sta/stamps/slvt", "sta/slvt_share.rpt"),
        ("sta/stamps/ir", "sta/ir_sum.rpt"), ("stamps/four_state_rtl", "four_state/passed"),
        ("stamps/four_state_lane_synth", "four_state_lane_synth/passed"),
        ("stamps/four_state_lane_final", "four_state_lane_final/passed"),
        ("stamps/four_state_top_synth", "four_state_top_synth/passed"),
        ("stamps/four_state_top_final", "four_state_top_final/passed"),
        ("stamps/scan_flush_lane", "scan_flush/lane_passed"),
        ("stamps/scan_flush_top", "scan_flush/top_passed")]),
    ("checks B", "{}", "{}", [
        ("checks/sta-b/stamps/flat", "checks/sta-b/flat_shift_FF.rpt"),
        ("checks/sta-b/stamps/slvt", "checks/sta-b/slvt_share.rpt"),
        ("checks/sta-b/stamps/ir", "checks/sta-b/ir_sum.rpt"),
        ("checks-b/stamps/four_state_lane_final", "checks-b/four_state_lane_final/passed"),
        ("checks-b/stamps/four_state_top_final", "checks-b/four_state_top_final/passed"),
        ("checks-b/stamps/scan_flush_lane", "checks-b/scan_flush/lane_passed"),
        ("checks-b/stamps/scan_flush_top", "checks-b/scan_flush/top_passed")]),
]


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build"
    print(f"{'part':10} {'stage':32} {'ready':>19} {'done':>19} {'minutes':>8}")
    for part, stamp_form, file_form, stages in STAGES:
        for stamp_name, file_name in stages:
            stamp = os.path.join(build, stamp_form.format(stamp_name))
            target = os.path.join(build, file_form.format(file_name))
            if not os.path.exists(stamp):
                print(f"{part:10} {stamp_name:32} {'no stamp':>19}")
                continue
            ready = os.path.getmtime(stamp)
            start = datetime.datetime.fromtimestamp(ready).strftime("%Y-%m-%d %H:%M:%S")
            if not os.path.exists(target) or os.path.getmtime(target) < ready:
                print(f"{part:10} {stamp_name:32} {start:>19} {'not finished':>19}")
                continue
            done = os.path.getmtime(target)
            end = datetime.datetime.fromtimestamp(done).strftime("%Y-%m-%d %H:%M:%S")
            print(f"{part:10} {stamp_name:32} {start:>19} {end:>19} {(done - ready) / 60:8.1f}")


if __name__ == "__main__":
    main()
