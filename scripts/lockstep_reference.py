#!/usr/bin/env python3
# RTL copies for the lockstep simulation

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)


def say(text):
    print(text, flush=True)


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"lockstep: git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def read_sources(commit):
    """Return {path: text} of the RTL files that design.json names, at a commit or in the work tree."""
    if commit:
        design = json.loads(git_show(commit, "design.json"))
        return {path: git_show(commit, path) for path in design["files"]}
    design = json.loads((ROOT / "design.json").read_text())
    return {path: (ROOT / path).read_text() for path in design["files"]}


def apply_patch(sources, patch):
    """Apply a patch to copies of the sources and return the patched texts."""
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        for path, text in sources.items():
            (folder / path).parent.mkdir(parents=True, exist_ok=True)
            (folder / path).write_text(text)
        result = subprocess.run(["git", "apply", "--verbose", str(patch.resolve())], cwd=folder,
                                capture_output=True, text=True)
        say(result.stdout.strip() + result.stderr.strip())
        if result.returncode != 0:
            raise SystemExit(f"lockstep: {patch} does not apply")
        return {path: (folder / path).read_text() for path in sources}


def rename_modules(sources, prefix):
    """Prefix every module that the sources define, at its definition and at each instance."""
    names = set()
    for text in sources.values():
        names.update(MODULE.findall(text))
    if not names:
        raise SystemExit("lockstep: no module found in the sources")
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    definition = re.compile(rf"^(\s*module\s+)({alternatives})\b", re.M)
    instance = re.compile(rf"^(\s*)({alternatives})(\s*(?:#\s*\(|[A-Za-z_]\w*\s*\())", re.M)
    renamed = {}
    for path, text in sources.items():
        text, definitions = definition.subn(rf"\g<1>{prefix}\g<2>", text)
        text, instances = instance.subn(rf"\g<1>{prefix}\g<2>\g<3>", text)
        renamed[path] = text
        say(f"lockstep: {path}: {definitions} modules and {instances} instances renamed")
    return renamed, names


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with every module renamed.")
    parser.add_argument("--commit", help="take the RTL of this commit (default: the work tree)")
    parser.add_argument("--prefix", required=True, help="prefix of every module name")
    parser.add_argument("--patch", type=Path, help="patch to apply before renaming")
    parser.add_argument("--out", type=Path, required=True, help="folder of the copies and their file list")
    args = parser.parse_args()

    sources = read_sources(args.commit)
    say(f"lockstep: {len(sources)} files from {args.commit or 'the work tree'}")
    if args.patch:
        sources = apply_patch(sources, args.patch)
    renamed, names = rename_modules(sources, args.prefix)

    # Write the copies and a file list of absolute paths
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    listed = []
    for path, text in renamed.items():
        target = args.out / Path(path).name
        target.write_text(text)
        listed.append(str(target.resolve()))
    (args.out / "files.f").write_text("\n".join(listed) + "\n")

    # Check that no unrenamed definition or instance is left
    for path, text in renamed.items():
        for name in names:
            if re.search(rf"^\s*(module\s+)?{name}\s*(#\s*\(|[A-Za-z_]\w*\s*\()", text, re.M):
                raise SystemExit(f"lockstep: {path} still uses module {name} without the prefix")
    say(f"lockstep: {len(names)} modules renamed with prefix {args.prefix} in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
