import argparse
import json
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.MULTILINE)
LINE_COMMENT = re.compile(r"//.*")


def code_of(text):
    return LINE_COMMENT.sub("", text)


def rename(text, names, prefix):
    pattern = re.compile(r"(?<![\w$`])(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    lines = []
    count = 0
    for line in text.splitlines(keepends=True):
        code, marker, comment = line.partition("//")
        code, hits = pattern.subn(lambda match: prefix + match.group(1), code)
        count += hits
        lines.append(code + marker + comment)
    return "".join(lines), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of the revision (JSON)")
    parser.add_argument("prefix", help="prefix of every module and package name, e.g. lp_")
    parser.add_argument("out", help="folder of the renamed copies")
    parser.add_argument("--root", default=".", help="folder that the design's file paths start from")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = design.get("files") or []
    if not files:
        sys.exit(f"{args.design} lists no RTL files")

    # NAMES
    sources = {}
    owners = {}
    for path in files:
        full = os.path.join(args.root, path)
        if not os.path.isfile(full):
            sys.exit(f"{full} is missing")
        with open(full) as handle:
            sources[path] = handle.read()
        for _, name in DECLARATION.findall(code_of(sources[path])):
            if name in owners:
                sys.exit(f"{name} is defined in {owners[name]} and again in {path}")
            owners[name] = path
    top = design.get("top")
    if top not in owners:
        sys.exit(f"the top {top} is not defined in the design's files")

    # COPIES
    os.makedirs(args.out, exist_ok=True)
    listed = []
    total = 0
    for index, path in enumerate(files):
        text, count = rename(sources[path], owners, args.prefix)
        total += count
        target = os.path.join(args.out, f"{index:02d}_{os.path.basename(path)}")
        with open(target, "w") as handle:
            handle.write(text)
        listed.append(os.path.abspath(target))

    # Every declaration must now carry the prefix, so that no name of one revision is left to clash.
    for target in listed:
        with open(target) as handle:
            for _, name in DECLARATION.findall(code_of(handle.read())):
                if not name.startswith(args.prefix):
                    sys.exit(f"{target} still declares {name}")

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    print(f"{args.design}: {len(files)} files, {len(owners)} names, {total} references renamed with "
          f"{args.prefix}, top {args.prefix}{top}")


if __name__ == "__main__":
    main()
