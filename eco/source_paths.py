"""Write the patched copy's design description with its paths from the project's root."""
import argparse
import json
import os


def rebase(path, source):
    moved = os.path.join(source, path)
    return moved if os.path.exists(moved) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [rebase(path, args.source) for path in design["files"]]
    design["bench"]["files"] = [rebase(path, args.source) for path in design["bench"]["files"]]
    design["bench"]["data"] = [rebase(path, args.source) for path in design["bench"]["data"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
