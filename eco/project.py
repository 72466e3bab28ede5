#!/usr/bin/env python3
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    arguments = sys.argv[1:]
    split = arguments.index("--")
    project, design, *patches = arguments[:split]
    sources = arguments[split + 1:]
    project = pathlib.Path(project)

    if project.exists():
        shutil.rmtree(project)
    for name in sources:
        target = project / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    for patch in patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--quiet"],
                                    cwd=project, stdin=stream, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco1: {patch} does not apply\n{result.stdout}{result.stderr}")
        rejects = list(project.rglob("*.rej")) + list(project.rglob("*.orig"))
        if rejects:
            sys.exit(f"eco1: {patch} left {rejects[0]}")

    # the sign-off command reads every path from the checkout's root
    table = json.loads((project / "design.json").read_text())
    root = project.as_posix()
    table["files"] = [f"{root}/{name}" for name in table["files"]]
    bench = table["bench"]
    bench["files"] = [f"{root}/{name}" for name in bench["files"]]
    bench["data"] = [f"{root}/{name}" for name in bench["data"]]
    if table.get("model"):
        table["model"] = f"{root}/{table['model']}"
    table["flow"]["sdc"] = [f"{root}/{name}" for name in table["flow"]["sdc"]]
    pathlib.Path(design).write_text(json.dumps(table, indent=2) + "\n")


if __name__ == "__main__":
    main()
