#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, type=Path, help="the base revision's results folder of the level")
    parser.add_argument("--final", required=True, type=Path, help="the final revision's results folder of the level")
    parser.add_argument("files", nargs="+", help="file names that both folders must hold byte for byte alike")
    arguments = parser.parse_args()

    print(f"base {arguments.base}, final {arguments.final}")
    failed = 0
    for name in arguments.files:
        base = arguments.base / name
        final = arguments.final / name
        missing = [str(path) for path in (base, final) if not path.is_file()]
        if missing:
            print(f"FAIL {name}: missing {', '.join(missing)}")
            failed += 1
            continue
        base_digest = digest(base)
        final_digest = digest(final)
        if base_digest == final_digest:
            print(f"same {name} sha256 {base_digest[:16]}")
        else:
            print(f"FAIL {name} differs: base {base_digest[:16]}, final {final_digest[:16]}")
            failed += 1
    if failed:
        print(f"FAIL {failed} of {len(arguments.files)} files differ or are missing")
        return 1
    print(f"PASS the final revision's level equals the base revision's in {len(arguments.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
