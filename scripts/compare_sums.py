"""Sizes and SHA-256 sums of a build's hand-off files against a release's table."""

import argparse
import re
import sys

ROW = re.compile(r"^\s+\* - ``(?P<file>[^`]+)``\s*\n\s+- (?P<bytes>[0-9,]+)\s*\n\s+- ``(?P<sum>[0-9a-f]{64})``",
                 re.MULTILINE)


def release_table(text, section):
    # The table is the first list-table after the section's title.
    heading = re.search(rf"^{re.escape(section)}\n-+\n", text, re.MULTILINE)
    if heading is None:
        raise RuntimeError(f"no section '{section}' in the release's README")
    body = text[heading.end():]
    following = re.search(r"^\S.*\n-+\n", body, re.MULTILINE)
    if following is not None:
        body = body[:following.start()]
    rows = {match["file"]: (int(match["bytes"].replace(",", "")), match["sum"]) for match in ROW.finditer(body)}
    if not rows:
        raise RuntimeError(f"no file table in section '{section}'")
    return rows


def read_manifest(path):
    files = {}
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
                raise RuntimeError(f"{path}:{number}: unreadable line: {line.rstrip()}")
            files[fields[2]] = (int(fields[0]), fields[1])
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("readme", help="the release's README, as git show prints it")
    parser.add_argument("manifest", help="the build's manifest of hand-off files")
    parser.add_argument("--section", default="Release 1.3")
    args = parser.parse_args()

    with open(args.readme) as readme:
        table = release_table(readme.read(), args.section)
    built = read_manifest(args.manifest)

    moved = 0
    for name, (size, digest) in sorted(table.items()):
        if name not in built:
            print(f"missing {name}: not in the build's manifest")
            moved += 1
        elif built[name] != (size, digest):
            print(f"moved {name}: {built[name][0]:,} bytes {built[name][1]}, release {size:,} bytes {digest}")
            moved += 1
        else:
            print(f"equal {name}: {size:,} bytes {digest}")

    print(f"{len(table) - moved} of {len(table)} files equal to {args.section}'s")
    return 1 if moved else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print(f"error: {error}")
        sys.exit(2)
