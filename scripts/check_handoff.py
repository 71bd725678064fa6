#!/usr/bin/env python3
# Hand-off set check

import argparse
import re
import shutil
import sys
from pathlib import Path

LEVELS = ("engine", "cluster")
CORNERS = {"slow": "0.63", "typical": "0.70", "fast": "0.77"}
MODES = ("func", "shift")


def expected(level):
    name = f"tm_{level}"
    files = [f"{name}.gds", f"{name}.lef", f"{name}.v"]
    files += [f"{name}_{corner}.lib" for corner in CORNERS]
    files += [f"{name}_{corner}.spef" for corner in CORNERS]
    files += [f"{name}_{mode}.sdc" for mode in MODES]
    return files


def source_of(build, level, file, top, block):
    folder = build / (top if level == "cluster" else block)
    if file.endswith(".gds"):
        return folder / "final.gds"
    if file.endswith(".sdc"):
        return folder / "standalone" / file
    return folder / file


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def text_of(path):
    return path.read_text(encoding="latin-1")


def helper_line(path):
    for number, line in enumerate(text_of(path).splitlines(), 1):
        if re.search(r"/opt/signoff|\b(at_mean_arrival|mean_clock_arrival)\b", line):
            return f"{number}: {line.strip()}"
    return ""


def content_problem(path, level):
    name = f"tm_{level}"
    file = path.name
    if file.endswith(".lef") and not re.search(rf"^MACRO {name}\s*$", text_of(path), re.M):
        return f"holds no MACRO {name}"
    if file.endswith(".v") and not re.search(rf"^module {name}\b", text_of(path), re.M):
        return f"holds no module {name}"
    if file.endswith(".spef") and f'*DESIGN "{name}"' not in head(path):
        return f"is not parasitics of {name}"
    if file.endswith(".sdc") and "create_clock" not in text_of(path):
        return "creates no clock"
    if file.endswith(".sdc") and (line := helper_line(path)):
        return f"needs the sign-off helper at line {line}"
    if file.endswith(".lib"):
        text = text_of(path)
        corner = file[len(name) + 1:-4]
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
        if not re.search(rf'cell\s*\(\s*"?{name}"?\s*\)', text):
            return f"holds no cell {name}"
        if not voltage or f"{float(voltage.group(1)):.2f}" != CORNERS[corner]:
            return f"is not at {CORNERS[corner]} V for the {corner} corner"
    return ""


def engine_count(netlist):
    return len(re.findall(r"^\s*tm_engine\s+\S+\s*\(", text_of(netlist), re.M))


def gds_problems(folder):
    try:
        import klayout.db as db
    except ImportError:
        return ["cannot read GDS: the klayout Python module is missing"]
    problems = []
    for level in LEVELS:
        path = folder / level / f"tm_{level}.gds"
        if not path.is_file() or path.stat().st_size == 0:
            continue
        layout = db.Layout()
        layout.read(str(path))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [f"tm_{level}"]:
            problems.append(f"{level}/{path.name} has top cells {tops}, not tm_{level}")
            continue
        if level != "cluster":
            continue

        # Count the engines placed in the top, and check that their layout is merged in
        engine = layout.cell("tm_engine")
        if engine is None or engine.is_empty():
            problems.append(f"cluster/{path.name} holds the engines as empty cells")
            continue
        placed = len(list(engine.each_parent_inst()))
        netlist = folder / "cluster" / "tm_cluster.v"
        wanted = engine_count(netlist) if netlist.is_file() else 0
        print(f"check_handoff: cluster/{path.name} places tm_engine {placed} times, "
              f"{engine.child_cells()} cells below it, netlist has {wanted}")
        if placed != wanted or placed == 0:
            problems.append(f"cluster/{path.name} places tm_engine {placed} times, the netlist {wanted}")
    return problems


def collect(build, folder, top, block):
    if folder.exists():
        shutil.rmtree(folder)
    for level in LEVELS:
        (folder / level).mkdir(parents=True)
        for file in expected(level):
            source = source_of(build, level, file, top, block)
            if source.is_file():
                shutil.copyfile(source, folder / level / file)
        print(f"check_handoff: collected {level} views from {source_of(build, level, '', top, block)}")


def check(folder):
    problems = []
    for level in LEVELS:
        wanted = expected(level)
        for file in wanted:
            path = folder / level / file
            if not path.is_file():
                problems.append(f"missing {level}/{file}")
            elif path.stat().st_size == 0:
                problems.append(f"empty {level}/{file}")
            else:
                problem = content_problem(path, level)
                if problem:
                    problems.append(f"{level}/{file} {problem}")
                else:
                    print(f"check_handoff: {level}/{file} {path.stat().st_size} bytes")
        if (folder / level).is_dir():
            for path in sorted((folder / level).iterdir()):
                if path.name not in wanted:
                    problems.append(f"unexpected {level}/{path.name}")
    problems += gds_problems(folder)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Collect and check the hand-off views of both levels")
    parser.add_argument("folder", type=Path, help="hand-off folder, with engine/ and cluster/")
    parser.add_argument("--collect-from", type=Path, metavar="BUILD",
                        help="build folder to copy the views from, emptying the hand-off folder first")
    parser.add_argument("--top", default="cluster",
                        help="folder under the build folder that holds the top's views (default: cluster)")
    parser.add_argument("--block", default="engine",
                        help="folder under the build folder that holds the engine's views (default: engine)")
    args = parser.parse_args()

    if args.collect_from:
        collect(args.collect_from, args.folder, args.top, args.block)
    problems = check(args.folder)
    for problem in problems:
        print(f"check_handoff: FAIL {problem}")
    if problems:
        print(f"check_handoff: FAIL {len(problems)} problems in {args.folder}")
        return 1
    count = sum(len(expected(level)) for level in LEVELS)
    print(f"check_handoff: PASS {count} files in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
