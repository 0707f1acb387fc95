import io
import os
import pathlib
import re
import subprocess
import sys
import tarfile

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Release 2.0 is the golden of every proof of revision 3.0. Release 3.1's functional changes, ported to
# its RTL, are applied to it, so that the units that 3.1 changed meet a golden with the same change.
RELEASE = "78bf6f8"
FIXES = pathlib.Path(__file__).resolve().parent / "release_2_0_with_3_1.patch"
PREFIX = "release_"


class ProofError(Exception):
    pass


def release_rtl(folder, commit=RELEASE):
    """rtl/ of the release commit with release 3.1's fixes, extracted into folder/rtl"""
    found = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    if found.returncode != 0:
        raise ProofError(f"commit {commit} is not in this clone, so the release cannot be rebuilt: "
                         "fetch the whole history (git fetch --unshallow)")
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl"], capture_output=True, check=True)
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter="data")

    # every hunk must apply exactly, or the golden is not the release with the fixes
    applied = subprocess.run(["patch", "-d", str(folder), "-p1", "--batch", "--forward", "--fuzz=0", "--quiet",
                              "-i", str(FIXES)], capture_output=True, text=True)
    if applied.returncode != 0:
        raise ProofError(f"{FIXES.name} does not apply exactly to rtl/ of {commit}: "
                         f"{(applied.stdout + applied.stderr).strip()}")
    return folder / "rtl"


def renamed(text, names, lanes=None):
    """the text with every module and package of names given the release prefix, and the lane count set"""
    for name in names:
        text = re.sub(rf"\b{name}\b", PREFIX + name, text)
    if lanes is not None:
        line = "localparam int LANES = 3;"
        if text.count(line) != 1:
            raise ProofError("the release package no longer sets LANES = 3 in one line")
        text = text.replace(line, f"localparam int LANES = {lanes};")
    return text


def write_release(source_folder, target_folder, files, names, lanes):
    """the named release files, renamed so that they sit beside the candidate in one design"""
    target_folder = pathlib.Path(target_folder)
    target_folder.mkdir(parents=True, exist_ok=True)
    written = []
    for file_name in files:
        source = pathlib.Path(source_folder) / file_name
        if not source.exists():
            raise ProofError(f"{source} is missing")
        text = source.read_text()
        target = target_folder / (PREFIX + source.name)
        target.write_text(renamed(text, names, lanes if source.name == "dpsd_pkg.sv" else None))
        written.append(target)
    return written


def cell_model(folder):
    """the clock gate's cell, modelled from the kit's Liberty"""
    liberty = (pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
               / "sg13g2_stdcell_typ_1p20V_25C.lib")
    model = subprocess.run([sys.executable, str(ROOT / "tb" / "cell_models.py"), str(liberty), "sg13g2_slgcp_1"],
                           capture_output=True, text=True, check=True)
    path = pathlib.Path(folder) / "sg13g2_slgcp_1.v"
    path.write_text(model.stdout)
    return path


def run_sby(job, folder, task, timeout):
    """runs one task of an sby job, and returns its verdict and the log's tail; no verdict is a failure"""
    try:
        run = subprocess.run(["sby", "-f", "-d", str(pathlib.Path(folder) / task), str(job)],
                             capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", f"no verdict after {timeout} s"
    verdict = re.search(r"DONE \((\w+),", run.stdout)
    return (verdict.group(1) if verdict else "ERROR"), run.stdout[-4000:] + run.stderr[-2000:]
