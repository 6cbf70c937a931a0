# Hand-off views of both levels

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("cgh_partition", "cgh_top")
# Flow corner and sign-off corner
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46")


def fail(message):
    print(f"handoff: {message}")
    print("HANDOFF FAIL")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def results(build, level):
    return build / level / "results" / "asap7" / level / "base"


def sources(build, level):
    """The files that the hand-off reads for a level, by the name they are handed over as"""
    base = results(build, level)
    run = build / "signoff" / level
    found = {
        f"{level}.gds": base / "6_final.gds",
        f"{level}.v": run / "layout" / "final.v",
        f"{level}.pg.v": run / "layout" / "final.pg.v",
    }
    for flow, process in CORNERS:
        found[f"{level}_{flow}.spef"] = run / "parasitics" / f"{process}.spef"
    for mode in MODES:
        for flow, process in CORNERS:
            found[f"{level}_{mode}_{flow}.sdc"] = run / "timing" / mode / process / "effective.sdc"
    return found


def views(level):
    """The views that write_views.tcl writes into the hand-off folder, the shift views last"""
    return ([f"{level}.lef"] + [f"{level}_{flow}.lib" for flow, _ in CORNERS]
            + [f"{level}_shift_{flow}.lib" for flow, _ in CORNERS])


def recorded(build, level):
    """The sign-off run's verdict, with the checks that did not pass, and the checksums of the inputs that it judged"""
    path = build / "signoff" / level / "report.json"
    try:
        report = json.loads(path.read_text())
        missed = [f"{name} {check['status']}" for name, check in report["checks"].items()
                  if check["status"] not in ("pass", "n/a")]
        verdict = f"{report['verdict']}, signoff {report['version']}"
        if missed:
            verdict += f", not passed: {', '.join(missed)}"
        return verdict, report["inputs"]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")


def judged(build, level, inputs, relative):
    """Fail unless the file is the one that the level's sign-off run judged"""
    # The run names its inputs from the project's root, where the build is build/.
    if relative not in inputs:
        fail(f"the sign-off run of {level} lists no {relative}")
    path = build / Path(relative).relative_to("build")
    if digest(path) != inputs[relative]:
        fail(f"{path} is not the file that the sign-off run of {level} judged")


def check(build):
    print(f"handoff: checking the inputs in {build}")
    if shutil.which("openroad") is None:
        fail("no openroad on PATH")

    # Find every input
    for level in LEVELS:
        base = results(build, level)
        needed = [base / "6_final.odb", base / "6_final.spef", build / level / "plan" / "outline.mk",
                  build / "signoff" / level / "report.json"]
        needed += list(sources(build, level).values())
        for path in needed:
            if not path.is_file():
                fail(f"missing input {path}")
            if path.stat().st_size == 0:
                fail(f"empty input {path}")

    # Hold each database to the one that sign-off judged
    for level in LEVELS:
        verdict, inputs = recorded(build, level)
        for name in ("6_final.odb", "6_final.gds"):
            judged(build, level, inputs, f"build/{level}/results/asap7/{level}/base/{name}")
        print(f"handoff: {level} database and GDS are those of its sign-off run ({verdict})")

    # Hold the top's run to the partition's run
    _, inputs = recorded(build, "cgh_top")
    judged(build, "cgh_top", inputs, "build/signoff/cgh_partition/report.json")
    print("handoff: the top's sign-off run was made on the partition's sign-off run")
    print("HANDOFF INPUTS PASS")


def markers(path, level):
    """What every view of its kind must hold, so that an empty or cut view fails"""
    kind = "".join(path.suffixes)
    if kind == ".lef":
        return [f"MACRO {level}", "PIN VDD", "PIN VSS", f"END {level}"]
    if kind == ".lib":
        return [f'cell ("{level}")', "timing_type : setup_rising", "timing_type : rising_edge"]
    if kind in (".v", ".pg.v"):
        return [f"module {level}", "endmodule"]
    if kind == ".spef":
        return [f'*DESIGN "{level}"', "*D_NET", "*END"]
    if kind == ".sdc":
        return [f"current_design {level}", "create_clock", "set_input_delay", "set_output_delay"]
    fail(f"no rule to check {path}")


def check_text(path, level):
    text = path.read_text(errors="replace")
    for needed in markers(path, level):
        if needed not in text:
            fail(f"{path} holds no '{needed}'")


def check_gds(path, level):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{path} has top cells {tops}, not {level}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if set(empty) - set(SRAMS):
        fail(f"{path} has empty cells beyond the SRAM placeholders: {empty}")
    if level == "cgh_top":
        top = layout.cell(level)
        partition = layout.cell("cgh_partition")
        copies = sum(1 for instance in top.each_inst() if instance.cell.name == "cgh_partition")
        if partition is None or partition.is_empty() or copies != 8:
            fail(f"{path} does not hold the partition's layout in eight slots")
    return empty


def collect(build, out):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.strip()
    for level in LEVELS:
        folder = out / level
        print(f"handoff: collecting {level} into {folder}")
        verdict, inputs = recorded(build, level)
        database = (results(build, level) / "6_final.odb").resolve()
        run = build / "signoff" / level
        rows = []

        # Take the views that the sessions wrote
        # The top's sign-off run records the partition's views that it timed
        # the top with, so the partition's hand-off views must equal them.
        for name in views(level):
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"no view {path}")
            if "_shift_" in name:
                how = f"write_views.tcl on {database} in shift mode"
                if level == "cgh_top":
                    how += " with the hand-off partition shift views"
            elif level == "cgh_partition":
                _, top_inputs = recorded(build, "cgh_top")
                relative = f"build/cgh_partition/{name}"
                if top_inputs.get(relative) != digest(path):
                    fail(f"{path} differs from the view that the top's sign-off run timed the top with")
                how = f"write_views.tcl on {database}, equal to the view of the top's sign-off run"
            else:
                how = f"write_views.tcl on {database} with the hand-off partition views"
            rows.append((name, how))

        # Copy the rest from the database and its sign-off run
        for name, source in sources(build, level).items():
            shutil.copyfile(source, folder / name)
            rows.append((name, str(source.resolve())))

        # Check every view
        empty = []
        for name, _ in rows:
            path = folder / name
            if path.stat().st_size == 0:
                fail(f"empty view {path}")
            if path.suffix == ".gds":
                empty = check_gds(path, level)
            else:
                check_text(path, level)
        print(f"handoff: {level}: {len(rows)} views checked")

        # List the views
        lines = [
            f"Hand-off views of {level}",
            "",
            f"repository commit {commit}{' with local changes' if changed else ''}",
            f"database {database}",
            f"  sha256 {inputs[f'build/{level}/results/asap7/{level}/base/6_final.odb']}, as judged",
            f"sign-off run {run.resolve()}",
            f"  verdict {verdict}",
            "corners slow = SS 0.63 V 100 C, typical = TT 0.70 V 25 C, fast = FF 0.77 V 0 C",
            "SPEF: one extraction (OpenRCX, the platform's rules) serves every corner, since ASAP7 has one RC set",
            "SDC: the constraints as sign-off read them in each mode and corner",
        ]
        if empty:
            lines.append(f"GDS: {', '.join(empty)} are empty cells, since the kit's SRAMs have no layout")
        lines.append("")
        width = max(len(name) for name, _ in rows)
        for name, how in rows:
            path = folder / name
            lines.append(f"{name:<{width}}  {path.stat().st_size:>10}  {digest(path)}  {how}")
        (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
        print(f"handoff: {folder / 'MANIFEST'}")
    print("HANDOFF PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("check", "collect"))
    parser.add_argument("--build", default="build")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    if arguments.step == "check":
        check(build)
    else:
        collect(build, Path(arguments.out or build / "handoff"))


if __name__ == "__main__":
    main()
