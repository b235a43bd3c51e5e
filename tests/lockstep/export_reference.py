import argparse
import io
import json
import re
import shutil
import subprocess
import sys
import tarfile
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="ref_")
    args = parser.parse_args()

    found = subprocess.run(["git", "cat-file", "-e", f"{args.commit}^{{commit}}"], capture_output=True)
    if found.returncode != 0:
        print(f"lockstep: reference commit {args.commit} is not in this clone")
        return 1

    # FILE LIST AND EXPORT
    design = json.loads(git("show", f"{args.commit}:design.json"))
    files = design["files"]
    archive = tarfile.open(fileobj=io.BytesIO(git("archive", "--format=tar", args.commit, *files)))
    sources = {}
    for name in files:
        sources[name] = archive.extractfile(name).read().decode()

    # MODULE RENAMING
    # Every module that the reference defines is renamed wherever its name stands
    # as a whole word. Kit cells and macros are defined elsewhere and keep their names.
    defined = sorted({name for text in sources.values() for name in MODULE.findall(text)})
    if design["top"] not in defined:
        print(f"lockstep: the reference top {design['top']} is defined in none of its files")
        return 1
    pattern = re.compile(r"\b(" + "|".join(defined) + r")\b")

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    listed = []
    for name, text in sources.items():
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        listed.append(str(target))
    (out / "files.f").write_text("\n".join(listed) + "\n")

    print(f"lockstep: reference {args.commit[:7]}, {len(files)} files, {len(defined)} modules renamed to {args.prefix}*")
    return 0


if __name__ == "__main__":
    sys.exit(main())
