#!/usr/bin/env python3
"""Release 1.0's RTL from git, with every module and package renamed, for the field-update testbench."""

import argparse
import filecmp
import io
import os
import re
import shutil
import subprocess
import sys
import tarfile

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.MULTILINE)


class ReleaseError(Exception):
    pass


def git(git_dir, *args):
    location = ["--git-dir", git_dir] if git_dir else []
    result = subprocess.run(["git", *location, *args], capture_output=True, check=False)
    if result.returncode != 0:
        message = result.stderr.decode(errors="replace").strip()
        raise ReleaseError(f"git {' '.join(args)}: {message}")
    return result.stdout


def extract(git_dir, commit, out):
    archive = git(git_dir, "archive", "--format=tar", commit, "rtl", "sim/prim")
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(out, filter="data")


def release_primitives(release_prim, prim):
    """The release's primitive models that differ from today's.

    The release's RTL runs on its own copy of each of these, renamed with it,
    so that the factory role sees the models that release 1.0 was verified
    with (release 1.1 changed the PLL model). The models that are the same
    stay shared."""
    comparison = filecmp.dircmp(release_prim, prim)
    differing = list(comparison.left_only)
    differing += [name for name in comparison.common_files if not filecmp.cmp(
        os.path.join(release_prim, name), os.path.join(prim, name), shallow=False)]
    unread = comparison.common_funny + comparison.funny_files + comparison.left_only
    unread = [name for name in unread if not name.endswith((".sv", ".v"))]
    if unread:
        raise ReleaseError(f"sim/prim of the release holds {', '.join(sorted(unread))}, which is not a model")
    return sorted(os.path.join("sim", "prim", name) for name in differing)


def listed_files(root):
    with open(os.path.join(root, "rtl", "files.f"), encoding="utf-8") as handle:
        names = [line.split("#")[0].strip() for line in handle]
    names = [name for name in names if name]
    missing = [name for name in names if not os.path.isfile(os.path.join(root, name))]
    if not names or missing:
        raise ReleaseError(f"rtl/files.f of the release lists missing files: {missing}" if missing
                           else "rtl/files.f of the release is empty")
    return names


def rename(root, names, prefix):
    sources = {name: open(os.path.join(root, name), encoding="utf-8").read() for name in names}
    declared = {}
    for path, text in sources.items():
        for kind, identifier in DECLARATION.findall(text):
            if identifier in declared:
                raise ReleaseError(f"{identifier} declared in {declared[identifier][1]} and {path}")
            declared[identifier] = (kind, path)
    if "rsp_top" not in declared:
        raise ReleaseError("the release declares no rsp_top")

    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    renamed = []
    for path, text in sources.items():
        target = os.path.join(root, path)
        with open(target, "w", encoding="utf-8") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), text))
        renamed.append(os.path.abspath(target))
    return declared, renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", default="7c66995")
    parser.add_argument("--git-dir", help="the checkout's git folder, found from the current folder if not given")
    parser.add_argument("--prefix", default="r10_")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        git_dir = args.git_dir or git(None, "rev-parse", "--absolute-git-dir").decode().strip()
        try:
            commit = git(git_dir, "rev-parse", "--verify", "--quiet", args.commit + "^{commit}").decode().strip()
        except ReleaseError:
            raise ReleaseError(f"{args.commit} is not a commit of the history in {git_dir}") from None

        shutil.rmtree(args.out, ignore_errors=True)
        os.makedirs(args.out)
        extract(git_dir, commit, args.out)
        primitives = release_primitives(os.path.join(args.out, "sim", "prim"), os.path.join("sim", "prim"))

        names = listed_files(args.out) + primitives
        declared, renamed = rename(args.out, names, args.prefix)
        with open(os.path.join(args.out, "files.f"), "w", encoding="utf-8") as handle:
            handle.write("\n".join(renamed) + "\n")
        with open(os.path.join(args.out, "commit.txt"), "w", encoding="utf-8") as handle:
            handle.write(commit + "\n")
    except (ReleaseError, OSError, tarfile.TarError) as error:
        print(f"FAIL release RTL: {error}")
        return 1

    modules = sum(1 for kind, _ in declared.values() if kind == "module")
    print(f"release RTL of {commit[:7]}: {len(renamed)} files, {modules} modules and "
          f"{len(declared) - modules} packages renamed with {args.prefix}; the release's own "
          f"models of {', '.join(os.path.basename(name) for name in primitives) or 'no primitive'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
