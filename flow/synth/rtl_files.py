#!/usr/bin/env python3
import argparse
import os
import re


# One module a file, named as the file: a level's files are its own and
# those of every module that it instantiates, the package first.
def hierarchy(directory, top):
    modules = {name[:-3]: os.path.join(directory, name) for name in os.listdir(directory) if name.endswith(".sv")}
    found = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in found or name not in modules:
            continue
        found.append(name)
        with open(modules[name]) as handle:
            text = re.sub(r"//.*", "", handle.read())
        for word in re.findall(r"^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()", text, re.MULTILINE):
            if word in modules and word != name:
                pending.append(word)
    files = [modules[name] for name in sorted(found)]
    package = modules.get("exu_pkg")
    return ([package] if package else []) + files


def main():
    parser = argparse.ArgumentParser(description="RTL files of one level, the package first.")
    parser.add_argument("top")
    parser.add_argument("--dir", default="rtl")
    args = parser.parse_args()
    print(" ".join(hierarchy(args.dir, args.top)))


if __name__ == "__main__":
    main()
