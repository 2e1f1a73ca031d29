#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(repository, *arguments):
    return subprocess.run(["git", "-C", str(repository), *arguments], check=True, capture_output=True,
                          text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="list every hand-off file with its checksum and the commit")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--repository", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--product", help="the product whose views these are, where it is not release 1.1")
    parser.add_argument("--drawn", action="append", default=[],
                        help="a folder of the work tree that the build itself writes (the layout pictures); "
                             "changes there do not make the tree dirty, and are listed in the log")
    args = parser.parse_args()

    commit = git(args.repository, "rev-parse", "HEAD").strip()
    status = git(args.repository, "status", "--porcelain", "--untracked-files=all").splitlines()
    drawn = [line for line in status if any(line[3:].startswith(folder.rstrip("/") + "/") for folder in args.drawn)]
    changed = [line for line in status if line not in drawn]
    for line in drawn:
        print(f"write_manifest: drawn by the build, not counted: {line[3:]}")
    for line in changed:
        print(f"write_manifest: changed in the work tree: {line[3:]}")

    root = Path(args.root)
    out = Path(args.out)
    temporary = out.with_name(out.name + ".tmp")
    left_out = {out.resolve(), temporary.resolve()}
    files = sorted(path for path in root.rglob("*") if path.is_file() and path.resolve() not in left_out)
    if not files:
        sys.exit(f"write_manifest: {root} holds no file")

    # sha256sum -c reads the lines after the header: two lines, three with a product
    lines = [f"commit {commit}", f"tree {'dirty' if changed else 'clean'}"]
    if args.product:
        lines.append(f"product {args.product}")
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.relative_to(root)}")

    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(out)
    print(f"write_manifest: {len(files)} files, commit {commit[:12]}, tree {lines[1].split()[1]}"
          + (f" ({len(changed)} paths changed)" if changed else "")
          + (f", product {args.product}" if args.product else ""))


if __name__ == "__main__":
    main()
