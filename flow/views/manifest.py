import argparse
import subprocess
import sys
from pathlib import Path


def commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: no commit: {error}")
        sys.exit(1)


def main(args):
    folder = Path(args.folder)
    revision = commit()
    rows = ["file\tlevel\tdatabase\tcommit"]
    for entry in args.entry:
        name, level, database = entry.split(":")
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"manifest: {path} is missing or empty")
            sys.exit(1)
        rows.append(f"{name}\t{level}\t{database}\t{revision}")
    left = sorted(path.name for path in folder.iterdir() if path.name not in {row.split()[0] for row in rows})
    if left != ["MANIFEST.tsv"] and left:
        print(f"manifest: files not listed: {', '.join(left)}")
        sys.exit(1)
    (folder / "MANIFEST.tsv").write_text("\n".join(rows) + "\n")
    print(f"{folder / 'MANIFEST.tsv'}: {len(rows) - 1} files at {revision}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="MANIFEST.tsv of a set of views")
    parser.add_argument("folder")
    parser.add_argument("entry", nargs="+", help="FILE:LEVEL:DATABASE")
    main(parser.parse_args())
