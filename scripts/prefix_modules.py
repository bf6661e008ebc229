#!/usr/bin/env python3
"""Copy of an RTL folder with every module and package name prefixed, to elaborate two versions of a design together."""

import argparse
import re
import sys
from pathlib import Path

SUFFIXES = (".sv", ".v")
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def declared_names(text):
    return DECLARATION.findall(COMMENT.sub("", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="RTL folder")
    parser.add_argument("destination", type=Path, help="folder for the renamed copy, emptied of sources first")
    parser.add_argument("--prefix", required=True, help="prefix of every module and package name, such as b0_")
    parser.add_argument("--list", type=Path, help="file list to write, packages first")
    args = parser.parse_args()

    sources = sorted(path for path in args.source.iterdir() if path.suffix in SUFFIXES)
    if not sources:
        sys.exit(f"{args.source}: no Verilog or SystemVerilog sources")
    texts = {path: path.read_text() for path in sources}

    names = {}
    for path, text in texts.items():
        for name in declared_names(text):
            if name in names:
                sys.exit(f"{name} is declared in both {names[name].name} and {path.name}")
            names[name] = path
    if not names:
        sys.exit(f"{args.source}: no module or package declared")
    clashes = sorted(name for name in names if args.prefix + name in names)
    if clashes:
        sys.exit(f"prefixed names already declared: {', '.join(clashes)}")

    # Names are replaced as whole identifiers, so rri does not touch rri_pkg, and a hierarchical
    # or escaped name that contains one of them is left alone.
    pattern = re.compile(r"(?<![\w$\\.])(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")

    args.destination.mkdir(parents=True, exist_ok=True)
    for stale in args.destination.iterdir():
        if stale.suffix in SUFFIXES:
            stale.unlink()

    packages = []
    others = []
    for path, text in texts.items():
        target = args.destination / (args.prefix + path.name)
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        is_package = re.search(r"^\s*package\s", COMMENT.sub("", text), re.MULTILINE)
        (packages if is_package else others).append(target)

    if args.list:
        args.list.write_text("".join(f"{path}\n" for path in packages + others))
    print(f"{len(names)} names in {len(sources)} files of {args.source} copied to {args.destination} with prefix {args.prefix}")


if __name__ == "__main__":
    main()
