# Power window of a sign-off run

import json
import re
from pathlib import Path

# The bench's figures that bound the sustained iterations
START_FIGURE = "bench_busy_start_ns"
END_FIGURE = "bench_busy_end_ns"
NOTE = re.compile(r"activity is counted from (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns")


def figure(figures, name):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) else None


def busy_window(report_path):
    """The busy window of a run's power as (start, end) in ns, or a reason why there is none."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        return None, f"{report_path} can't be read ({error})"
    start = figure(report.get("figures", {}), START_FIGURE)
    end = figure(report.get("figures", {}), END_FIGURE)
    if start is None or end is None or end <= start:
        return None, f"{report_path} gives no busy window ({START_FIGURE}, {END_FIGURE})"

    # Compare the window that the power check counted with the bench's
    checks = report.get("checks", {})
    power = checks.get("power") if isinstance(checks, dict) else None
    if not isinstance(power, dict) or power.get("status") != "pass":
        return None, f"{report_path} has no passed power check"
    counted = [NOTE.search(note) for note in power.get("notes", [])]
    counted = [match for match in counted if match]
    if len(counted) != 1:
        return None, f"{report_path} does not say which part of the run its power counts"
    low, high = (float(value) for value in counted[0].groups())
    length = figure(power.get("figures", {}), "workload_ns")
    if abs(low - start) > 1 or abs(high - end) > 1 or length is None or abs(length - (end - start)) > 1:
        return None, (f"{report_path} counts power from {low:g} to {high:g} ns, "
                      f"not over the busy window {start:g} to {end:g} ns")
    return (start, end), None
