#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re


def settings(config, sections):
    lines = []
    for line in pathlib.Path(config).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\(", line)
        if match and match.group(1) in sections:
            lines.append(line.strip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--sections", nargs="*", default=[])
    parser.add_argument("--text", nargs="*", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    args = parser.parse_args()

    lines = [f"text {text}" for text in args.text]
    lines += [f"setting {line}" for line in settings(args.config, args.sections)]
    for name in args.files:
        digest = hashlib.sha256(pathlib.Path(name).read_bytes()).hexdigest()
        lines.append(f"file {name} {digest}")
    content = "\n".join(lines) + "\n"

    # an unchanged key keeps its date, so make reruns only what changed
    key = pathlib.Path(args.key)
    if key.exists() and key.read_text() == content:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(content)


if __name__ == "__main__":
    main()
