"""Drops the used spare flop from a copy of an ECO's patch list and expects flow/check_floorplan.py to fail.

Run from the project's root: python3 tests/scan/unlisted_spare.py DATABASE PATCH_LIST
"""

import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    if len(sys.argv) != 3 or not Path(sys.argv[1]).is_file() or not Path(sys.argv[2]).is_file():
        sys.exit("usage: unlisted_spare.py DATABASE PATCH_LIST")
    database, patch = sys.argv[1:]

    # The copy keeps every line but those of the spare flops
    lines = Path(patch).read_text().splitlines()
    flops = {line.split()[0] for line in lines if line.split() and line.split()[0].startswith("spare_")
             and "_flop_" in line.split()[0]}
    if not flops:
        sys.exit("unlisted_spare: the patch list uses no spare flop")
    kept = [line for line in lines if not (line.split() and line.split()[0] in flops)]

    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "patch.txt"
        copy.write_text("\n".join(kept) + "\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", "flow/check_floorplan.py",
                                 database, "--patch", str(copy)], capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    print(f"unlisted_spare: {sorted(flops)} left out of the list")
    print("\n".join(failures))
    if result.returncode == 0 or not any(line.startswith("FAIL every used spare in the patch list") for line in failures):
        sys.exit("unlisted_spare: check_floorplan passed a used spare flop that its list lacks")
    print("unlisted_spare: check_floorplan failed as it should")


main()
