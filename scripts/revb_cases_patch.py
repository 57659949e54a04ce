#!/usr/bin/env python3
# ==========================================================================
# revb_cases_patch.py: revision B's case patches from its model
# ==========================================================================
"""Writes eco/eco1/cases.patch and eco/eco2/cases.patch from the cases that
revision B's model generates, or with --check compares them with the
patches in the tree. The cases README of each patch is written by hand, so
its hunks are taken from the patch in the tree."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ECOS = ("eco1", "eco2")
HEADER = "Cases of revision B's model, written by scripts/revb_cases_patch.py\n"


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    allowed = (0, 1) if command[0] == "diff" else (0,)
    if result.returncode not in allowed:
        sys.exit(f"FAIL {' '.join(command)} in {cwd}: {result.stderr.strip() or result.stdout.strip()}")
    return result.stdout


def readme_hunks(patch):
    parts = re.split(r"(?m)^(?=diff -ruN )", patch.read_text())
    return "".join(part for part in parts if part.startswith("diff -ruN") and "/README.rst" in part.split("\n")[0])


def apply(patch_text, folder):
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-s"],
                            cwd=folder, input=patch_text, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL patch in {folder}: {result.stdout.strip()} {result.stderr.strip()}")


def case_patch(before, after, work):
    """Unified diff of two case folders, with the file dates left out so
    that the patch depends on the contents alone."""
    for side, folder in (("a", before), ("b", after)):
        target = work / side / "tests" / "cases"
        shutil.rmtree(work / side, ignore_errors=True)
        shutil.copytree(folder, target)
    text = run(["diff", "-ruN", "-x", "__pycache__", "-x", "*.pyc", "a/tests/cases", "b/tests/cases"], work)
    text = re.sub(r"(?m)^((?:---|\+\+\+) \S+)\t.*$", r"\1", text)
    return HEADER + text


def body(text):
    return [line for line in text.splitlines() if not line.startswith(("---", "+++"))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the patches in the tree")
    parser.add_argument("--out", default="build/revb-cases", help="work folder")
    args = parser.parse_args()
    work = ROOT / args.out
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    before = ROOT / "tests" / "cases"
    copy = work / "copy"
    copy.mkdir()
    shutil.copytree(ROOT / "model", copy / "model", ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(before, copy / "tests" / "cases")
    shutil.copytree(ROOT / "tests" / "fixtures", copy / "tests" / "fixtures")
    status = 0
    for eco in ECOS:
        patch_path = ROOT / "eco" / eco / "cases.patch"
        apply((ROOT / "eco" / eco / "model.patch").read_text(), copy)
        apply(readme_hunks(patch_path), copy)
        run([sys.executable, "model/gen_cases.py"], copy)
        after = work / f"{eco}_cases"
        shutil.copytree(copy / "tests" / "cases", after)
        text = case_patch(before, after, work / f"{eco}_diff")
        if args.check:
            if body(text) != body(patch_path.read_text()):
                print(f"FAIL {patch_path.relative_to(ROOT)} differs from the cases of revision B's model")
                status = 1
            else:
                print(f"PASS {patch_path.relative_to(ROOT)}")
        else:
            patch_path.write_text(text)
            print(f"wrote {patch_path.relative_to(ROOT)}")
        before = after
    return status


if __name__ == "__main__":
    sys.exit(main())
