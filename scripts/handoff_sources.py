import argparse
import os
import re
import sys
import tomllib


def expanded(path, names):
    for _ in range(len(names) + 1):
        path = re.sub(r"\$(\w+)", lambda match: names.get(match[1], match[0]), path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--inputs", default="")
    parser.add_argument("--run", required=True)
    parser.add_argument("--run-files", default="")
    args = parser.parse_args()

    with open(os.path.join(args.root, args.config), "rb") as file:
        config = tomllib.load(file)
    names = config.get("vars", {})
    files = config.get("files", {})
    wrong = []

    # the level's own database and GDS
    for key, given in (("odb", args.odb), ("gds", args.gds)):
        if key not in files:
            wrong.append(f"{args.config} names no [files] {key}")
        elif os.path.realpath(given) != os.path.realpath(os.path.join(args.root, expanded(files[key], names))):
            wrong.append(f"reads {given} as its {key}, and {args.config} reads {expanded(files[key], names)}")

    # views of hardened blocks, which the level is timed and fed on
    inputs = {os.path.realpath(path) for path in args.inputs.split()}
    for macro in config.get("macro", []):
        views = [macro["lef"]] if "lef" in macro else []
        views += macro.get("lib", {}).values()
        for view in (expanded(path, names) for path in views):
            if os.path.realpath(os.path.join(args.root, view)) not in inputs:
                wrong.append(f"does not read {view}, the view of {macro['name']} in {args.config}")

    # parasitics and activity of the configuration's own sign-off run
    run = os.path.realpath(args.run)
    for path in args.run_files.split():
        if not os.path.realpath(path).startswith(run + os.sep):
            wrong.append(f"reads {path}, which is not an output of the sign-off run in {args.run}")

    for line in wrong:
        print(f"handoff: {args.level} {line}", file=sys.stderr)
    sys.exit(1 if wrong else 0)


main()
