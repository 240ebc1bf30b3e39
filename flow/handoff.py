import argparse
import csv
import hashlib
import shutil
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

LEVELS = ("ktex_pixel", "ktex_top")
PARTITION = "ktex_pixel"
CORNERS = (("SS", "slow"), ("TT", "typ"), ("FF", "fast"))
TARGETS = {"ktex_pixel": "pixel", "ktex_top": "top"}


@dataclass
class View:
    name: str
    source: Path
    view: str
    stage: str
    target: str | None
    after_final: bool


def level_views(level, root, build, checks, signoff):
    flow = build / level
    short = TARGETS[level]
    views = [
        View(f"{level}.odb", flow / "8_final.odb", "routed database", "8_eco, flow/eco.tcl", f"final-{short}", False),
        View(f"{level}.gds", flow / "8_final.gds", "GDS", "8_gds, def2stream of 8_final.def", f"final-{short}", True),
        View(f"{level}.lef", flow / f"{level}.lef", "abstract LEF", "abstract_slow, flow/abstract.tcl",
             f"views-{short}", True),
    ]
    for corner, view in CORNERS:
        views.append(View(f"{level}_{view}.lib", flow / f"{level}_{view}.lib", f"Liberty {corner}",
                          f"abstract_{view}, flow/abstract.tcl", f"views-{short}", True))
    views.append(View(f"{level}.v", flow / "8_final.v", "final netlist", "8_final, flow/final.tcl",
                      f"final-{short}", True))

    # TT takes the flow's own extraction of the final database, as the own checks do.
    for corner, _ in CORNERS:
        if corner == "TT":
            views.append(View(f"{level}_TT.spef", flow / "8_final.spef", "SPEF TT, flow extraction",
                              "8_eco, flow/eco.tcl", f"final-{short}", False))
        else:
            views.append(View(f"{level}_{corner}.spef", signoff / level / "parasitics" / f"{corner}.spef",
                              f"SPEF {corner}, sign-off extraction of 8_final.odb", "signoff, parasitics step",
                              "signoff", True))

    for mode in ("func", "shift"):
        views.append(View(f"{level}.{mode}.sdc", root / "constraints" / f"{level}.{mode}.sdc", f"SDC {mode} mode",
                          "constraints, written by hand", None, False))

    # The SDC sources the set-up by this path, so it keeps it inside the level's folder.
    views.append(View(f"build/automotive/{level}.tcl", root / "build/automotive" / f"{level}.tcl",
                      "automotive set-up sourced by both SDC", "automotive, flow/automotive.tcl", "automotive",
                      False))
    views.append(View(f"{level}_clock_routing.rpt", checks / f"{level}_clock_routing.rpt", "clock-routing report",
                      "check-clock-routing, checks/clock_routing.tcl", f"check-clock-routing-{level}", True))
    return views


def shown(path, root):
    try:
        return str(Path(path).relative_to(root))
    except ValueError:
        return str(path)


def checkout_commit(root):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"handoff: no commit for {root}: {head.stderr.strip()}")
    changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], capture_output=True, text=True)
    if changes.returncode != 0:
        sys.exit(f"handoff: git status failed in {root}: {changes.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_with_checksum(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    with open(source, "rb") as reading, open(target, "wb") as writing:
        for block in iter(lambda: reading.read(1 << 20), b""):
            digest.update(block)
            writing.write(block)
    shutil.copystat(source, target)
    return digest.hexdigest()


def check_views(level, views, root, problems):
    final = next(view.source for view in views if view.name == f"{level}.odb")
    final_time = final.stat().st_mtime if final.is_file() else None
    for view in views:
        label = f"{view.view}, made by make {view.target}" if view.target else view.view
        if not view.source.is_file():
            problems.append(f"handoff: {level}: missing {shown(view.source, root)} ({label})")
        elif view.source.stat().st_size == 0:
            problems.append(f"handoff: {level}: empty {shown(view.source, root)} ({label})")
        elif view.after_final and final_time is not None and view.source.stat().st_mtime <= final_time:
            problems.append(f"handoff: {level}: {shown(view.source, root)} is older than {shown(final, root)}, "
                            f"so it does not describe that database ({label})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--checks", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    root = arguments.root.resolve()

    commit = checkout_commit(root)
    views = {level: level_views(level, root, arguments.build, arguments.checks, arguments.signoff)
             for level in LEVELS}

    # INPUT CHECKS
    # Both levels are checked before anything is copied, and the old folders go first, so that a
    # failed collection leaves no hand-off that looks finished.
    for level in LEVELS:
        shutil.rmtree(arguments.output / level, ignore_errors=True)
    problems = []
    for level in LEVELS:
        check_views(level, views[level], root, problems)

    # The top was placed, routed and modelled on the partition's views, so it must be newer than them.
    partition_views = [view for view in views[PARTITION] if view.name.endswith((".lef", ".lib"))]
    built_on = [view for view in views["ktex_top"] if view.name.endswith((".odb", ".lef", ".lib"))]
    for partition_view in partition_views:
        for view in built_on:
            if partition_view.source.is_file() and view.source.is_file() \
                    and view.source.stat().st_mtime <= partition_view.source.stat().st_mtime:
                problems.append(f"handoff: ktex_top: {shown(view.source, root)} is older than the partition view "
                                f"{shown(partition_view.source, root)} it is built on")
    if problems:
        print("\n".join(problems), file=sys.stderr)
        sys.exit(f"handoff: FAIL, {len(problems)} problem(s), nothing handed over")

    # COLLECTION
    handed = {}
    for level in LEVELS:
        folder = arguments.output / level
        rows = []
        for view in views[level]:
            digest = copy_with_checksum(view.source, folder / view.name)
            handed[folder / view.name] = digest
            rows.append([view.name, view.view, (folder / view.name).stat().st_size, digest, view.stage, commit])

        # A partition view that changed after its own copy was made would leave the top naming
        # another file than the partition's folder holds.
        if level != PARTITION:
            for partition_view in partition_views:
                copy = arguments.output / PARTITION / partition_view.name
                digest = checksum(partition_view.source)
                if digest != handed[copy]:
                    sys.exit(f"handoff: ktex_top: partition view {shown(partition_view.source, root)} differs from "
                             f"its hand-off copy {shown(copy, root)}")
                rows.append([f"../{PARTITION}/{partition_view.name}",
                             f"partition view it is built on, {partition_view.view}",
                             copy.stat().st_size, digest, f"{partition_view.stage} of {PARTITION}", commit])

        with open(folder / "manifest.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["file", "view", "bytes", "sha256", "stage", "commit"])
            writer.writerows(rows)
        print(f"handoff: {level}: {len(rows)} files in {shown(folder, root)}, commit {commit}")


if __name__ == "__main__":
    main()
