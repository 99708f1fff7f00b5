#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

STAGES = [
    ("place", "3_place"),
    ("cts", "4_cts"),
    ("grt", "5_1_grt"),
]
SLACK_LINE = re.compile(r"^setup worst slack (-?\d+(?:\.\d+)?) ps, tns (-?\d+(?:\.\d+)?) ps at SS$")
WINDOW_PS = 30.0


class Failure(Exception):
    pass


def stage_slack(path):
    if not path.is_file():
        raise Failure(f"missing stage report {path}")
    for line in path.read_text().splitlines()[:12]:
        match = SLACK_LINE.match(line.strip())
        if match:
            return float(match.group(1))
    raise Failure(f"no 'setup worst slack ... at SS' line in the first lines of {path}")


def tcl_value(path, variable):
    if not path.is_file():
        return None
    pattern = re.compile(r"^\s*set\s+" + re.escape(variable) + r"\s+(\S+)\s*$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            try:
                return float(match.group(1))
            except ValueError:
                raise Failure(f"{path}: {variable} is '{match.group(1)}', not a number")
    return None


# the global route margin is read where flow/lib/grt.tcl takes it, unless the
# level's setup gives one of its own
def stage_margin(flow_dir, stage):
    setup = flow_dir / "setup.tcl"
    if not setup.is_file():
        raise Failure(f"missing {setup}")
    value = tcl_value(setup, f"flow(setup_margin,{stage})")
    if value is not None:
        return value, f"{setup} flow(setup_margin,{stage})"
    if stage == "grt":
        route = flow_dir / "route.tcl"
        value = tcl_value(route, "route(setup_margin)")
        if value is not None:
            return value, f"{route} route(setup_margin)"
    raise Failure(f"no setup margin for {stage} in {flow_dir}")


def signoff_slack(path, key):
    if not path.is_file():
        raise Failure(f"missing sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    if report.get("early"):
        raise Failure(f"{path} is an early run, which times no routed layout")
    figures = [report.get("figures", {})]
    figures += [check.get("figures", {}) for check in report.get("checks", {}).values()]
    for table in figures:
        if key in table:
            value = table[key]
            if isinstance(value, dict):
                value = value.get("value")
            if not isinstance(value, (int, float)):
                raise Failure(f"{path}: {key} is {value!r}, not a number")
            return 1000.0 * value
    raise Failure(f"{path} has no figure {key}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", type=Path, help="default build/LEVEL/reports")
    parser.add_argument("--flow", type=Path, help="default flow/LEVEL")
    parser.add_argument("--signoff", type=Path, help="default build/signoff/LEVEL_run/report.json")
    parser.add_argument("--key", default="setup_slack_func_SS_ns")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    reports = args.reports or Path("build") / args.level / "reports"
    flow_dir = args.flow or Path("flow") / args.level
    signoff = args.signoff or Path("build/signoff") / f"{args.level}_run" / "report.json"

    lines = [
        f"stage margins of {args.level}",
        "A stage repairs setup to its margin, and its report gives the plain worst slack, so the stage's "
        "WNS with its margin is the reported WNS less the margin. It must lie at most "
        f"{WINDOW_PS:.0f} ps below sign-off's WNS and never above it.",
    ]
    failures = []
    try:
        final = signoff_slack(signoff, args.key)
        lines.append(f"sign-off WNS {final:.1f} ps ({args.key} in {signoff})")
    except Failure as error:
        final = None
        failures.append(str(error))
    lines.append("")
    lines.append(f"{'stage':6} {'WNS ps':>8} {'margin':>7} {'with it':>8} {'below':>7}  result  margin from")
    for stage, report in STAGES:
        try:
            slack = stage_slack(reports / f"{report}.rpt")
            margin, source = stage_margin(flow_dir, stage)
        except Failure as error:
            failures.append(str(error))
            lines.append(f"{stage:6} {'-':>8} {'-':>7} {'-':>8} {'-':>7}  FAIL    {error}")
            continue
        estimate = slack - margin
        if final is None:
            lines.append(f"{stage:6} {slack:8.1f} {margin:7.1f} {estimate:8.1f} {'-':>7}  -       {source}")
            continue
        below = final - estimate
        if below < 0:
            verdict = "FAIL"
            failures.append(f"{stage} {estimate:.1f} ps with its margin is better than sign-off's {final:.1f} ps")
        elif below > WINDOW_PS:
            verdict = "FAIL"
            failures.append(f"{stage} {estimate:.1f} ps with its margin is {below:.1f} ps below sign-off's {final:.1f} ps")
        else:
            verdict = "PASS"
        lines.append(f"{stage:6} {slack:8.1f} {margin:7.1f} {estimate:8.1f} {below:7.1f}  {verdict:6}  {source}")
    lines.append("")
    lines.append("FAIL: " + "; ".join(failures) if failures else "PASS")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    print(text, end="")
    if failures:
        print("stage_margins: FAIL, " + "; ".join(failures))
        return 1
    print("stage_margins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
