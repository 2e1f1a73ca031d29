#!/usr/bin/env python3
import argparse
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copy a manifest with the first file's checksum changed "
                                     "and the last file left out")
    parser.add_argument("manifest")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = Path(args.manifest).read_text().splitlines()
    first = 3 if lines[2].startswith("product ") else 2
    checksum, path = lines[first].split("  ", 1)
    flipped = checksum[:-1] + ("0" if checksum[-1] != "0" else "1")
    lines[first] = f"{flipped}  {path}"
    print(f"damage_manifest: checksum of {path} changed")
    print(f"damage_manifest: {lines[-1].split('  ', 1)[1]} left out")
    Path(args.out).write_text("\n".join(lines[:-1]) + "\n")


if __name__ == "__main__":
    main()
