"""Puts faults one at a time into a copy of the gradient unit's RTL and runs the bench of the
other sizes (scripts/sizes_bench.py) on each: the fault table of the Pierre-FDEQ verification
document, section Other sizes of the partition. Every fault lies in code that only
UPDATE_FRAMES of 2 or 8 builds. Not part of make ci; on 12 cores it takes about 5 minutes.

    python3 scripts/tests/size_faults.py [--work build/size_faults] [--jobs 4] [--threads 3]

Each fault replaces text that must occur on exactly one line of the file; a fault that does
not apply fails the run. The last line gives how many faults were caught.
"""
import argparse
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
GRADIENT = "rtl/part/fdeq_gradient.sv"
# name, size, text, replacement
FAULTS = [
    ("x real part from old_word[14:0]", 8,
     "add_saturate(old_word[15:0], delta_real_hold)", "add_saturate(old_word[14:0], delta_real_hold)"),
    ("x imaginary part takes delta_real_hold", 8,
     "add_saturate(old_word[31:16], delta_imag_hold)", "add_saturate(old_word[31:16], delta_real_hold)"),
    ("y imaginary part takes delta_real[0]", 8,
     "add_saturate(old_word[63:48], delta_imag[0])", "add_saturate(old_word[63:48], delta_real[0])"),
    ("old_word selects the other way", 8,
     "assign old_word = stage_group[5][0] ?", "assign old_word = !stage_group[5][0] ?"),
    ("held old word from stage 5's group", 8,
     "old_hold        <= tap_word[write_macro(stage_group[4], 1'b0)];",
     "old_hold        <= tap_word[write_macro(stage_group[5], 1'b0)];"),
    ("lane_term swaps group and lane", 2,
     "return {wide[0], lane_high};", "return {lane_high, wide[0]};"),
    ("lane_side gives the step", 8,
     "      return group_low;", "      return step;"),
    ("write_macro takes group bits 1 and 0", 8,
     "      return wide[2:1];\n    end\n  endfunction\n\n  // an update cancelled",
     "      return wide[1:0];\n    end\n  endfunction\n\n  // an update cancelled"),
    ("stage 3 live for the other side", 8,
     "stage_group[2][0] == side[0])}};", "stage_group[2][0] != side[0])}};"),
    ("write word's side bit inverted", 8,
     "write_word_next = {stage_slot[5], stage_group[5][0]};", "write_word_next = {stage_slot[5], ~stage_group[5][0]};"),
    ("write lane 1's data for the even macros", 2,
     "tap_write_data[macro]   = new_word[(WRITE_LANES == 2) ? macro % 2 : 0];",
     "tap_write_data[macro]   = new_word[(WRITE_LANES == 2) ? (macro + 1) % 2 : 0];"),
    ("write lane 1's x real part from lane 0's old word", 2,
     "add_saturate(tap_word[write_macro(word_group, write_lane[0])][15:0]",
     "add_saturate(tap_word[write_macro(word_group, 1'b0)][15:0]"),
    ("own read of side 0 for groups of side 1", 8,
     "((UPDATE_FRAMES != 8) || !stage_group[1][0]);", "((UPDATE_FRAMES != 8) || stage_group[1][0]);"),
    ("cancel_window one stage later", 8,
     "return stage >= 3 + side;", "return stage >= 4 + side;"),
    ("write lane 1's cancellation compares lane 0's macro", 2,
     "macro = write_macro(stage_group[k], write_lane[0]);", "macro = write_macro(stage_group[k], 1'b0);"),
]


def apply(text, old, new):
    if text.count(old) != 1:
        raise ValueError(f"'{old.splitlines()[0]}' occurs {text.count(old)} times in {GRADIENT}, not once")
    return text.replace(old, new)


def one(work, threads, number, fault):
    name, size, old, new = fault
    copy = work / f"fault_{number:02d}"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copy(ROOT / "design.json", copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    path = copy / GRADIENT
    path.write_text(apply(path.read_text(), old, new))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/sizes_bench.py"), "--rtl-root", str(copy),
                             "--cases-root", str(ROOT), "--work", str(copy / "work"), "--threads", str(threads)],
                            capture_output=True, text=True, cwd=ROOT)
    (copy / "sizes_bench.txt").write_text(result.stdout + result.stderr)
    failed = sum(line.startswith("FAIL ") and not line.startswith("FAIL sizes_bench") for line in result.stdout.splitlines())
    sizes = sorted({line.split()[1] for line in result.stdout.splitlines() if line.strip().startswith("SIZE")
                    and " FAIL " in line})
    built = "built from" in result.stdout or "kept from" in result.stdout
    return name, size, failed, sizes, built, result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=str(ROOT / "build/size_faults"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    text = (ROOT / GRADIENT).read_text()
    for _, _, old, new in FAULTS:
        apply(text, old, new)
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: one(work, args.threads, *item), enumerate(FAULTS, 1)))
    caught = 0
    broken = False
    for name, size, failed, sizes, built, code in results:
        if not built:
            broken = True
            print(f"ERROR {name}: the bench was not built, see {work}")
            continue
        caught += code != 0
        print(f"{'caught  ' if code else 'survived'} {name} (UPDATE_FRAMES = {size}): {failed} of 8 cases failed, "
              f"failing sizes {', '.join(sizes) or 'none'}")
    print(f"{caught} of {len(FAULTS)} faults caught")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
