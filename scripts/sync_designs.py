#!/usr/bin/env python3
# ============================================================================
# sync_designs.py : file lists of designs/*.json from the .f lists
# ============================================================================
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_list(name):
    lines = (ROOT / name).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("#")]


def main():
    common = read_list("rtl/common.f")
    lane = read_list("rtl/lane.f")
    spine = read_list("rtl/spine.f")
    bench = read_list("tb/bench.f")
    missing = [name for name in common + lane + spine + bench if not (ROOT / name).exists()]
    if missing:
        sys.exit("missing files: " + " ".join(missing))

    top_path = ROOT / "designs/aic.json"
    top = json.loads(top_path.read_text())
    top["files"] = common + lane + spine
    top["bench"]["files"] = bench
    top_path.write_text(json.dumps(top, indent=2) + "\n")

    lane_path = ROOT / "designs/aic_lane.json"
    part = json.loads(lane_path.read_text())
    part["files"] = common + lane
    part["bench"]["files"] = spine + bench
    lane_path.write_text(json.dumps(part, indent=2) + "\n")


if __name__ == "__main__":
    main()
