import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_base.py"
FIGURES = ROOT / "runs" / "release_1_0.sha256"


def run(figures, *folders):
    arguments = [sys.executable, str(SCRIPT), str(figures)]
    for folder in folders:
        arguments += ["--folder", folder]
    result = subprocess.run(arguments, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def release(tmp_path):
    chip = tmp_path / "chip_1_0"
    corr = tmp_path / "corr"
    chip.mkdir()
    corr.mkdir()
    (chip / "final.def").write_text("DESIGN dpsd_chip ;\n")
    (corr / "dpsd_corr.lef").write_text("MACRO dpsd_corr\n")
    lines = ["# release under test"]
    for path, name in [(chip / "final.def", "chip/final.def"), (corr / "dpsd_corr.lef", "corr/dpsd_corr.lef")]:
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    figures = tmp_path / "release.sha256"
    figures.write_text("\n".join(lines) + "\n")
    return figures, f"chip={chip}", f"corr={corr}"


def test_same_files_pass(tmp_path):
    code, output = run(*release(tmp_path))
    assert code == 0, output
    assert "check_base: 2 passed, 0 failed" in output


def test_a_changed_file_fails_with_both_checksums(tmp_path):
    figures, chip, corr = release(tmp_path)
    (tmp_path / "chip_1_0" / "final.def").write_text("DESIGN dpsd_chip ;\n# changed\n")
    code, output = run(figures, chip, corr)
    assert code == 1, output
    assert "FAIL base/chip/final.def" in output
    assert "the release's " + figures.read_text().split("\n")[1].split()[0] in output


def test_a_missing_file_fails(tmp_path):
    figures, chip, corr = release(tmp_path)
    (tmp_path / "corr" / "dpsd_corr.lef").unlink()
    code, output = run(figures, chip, corr)
    assert code == 1, output
    assert "FAIL base/corr/dpsd_corr.lef" in output and "is missing" in output


def test_a_level_without_folder_fails(tmp_path):
    figures, chip, _ = release(tmp_path)
    code, output = run(figures, chip)
    assert code == 1, output
    assert "no --folder for level corr" in output


def test_an_unparsed_line_fails(tmp_path):
    figures, chip, corr = release(tmp_path)
    figures.write_text(figures.read_text() + "final.gds 1234\n")
    code, output = run(figures, chip, corr)
    assert code == 1, output
    assert "line 4 is not a checksum" in output


def test_missing_or_empty_figures_fail(tmp_path):
    code, output = run(tmp_path / "none.sha256", f"chip={tmp_path}")
    assert code == 1 and "is missing" in output, output
    empty = tmp_path / "empty.sha256"
    empty.write_text("# nothing\n")
    code, output = run(empty, f"chip={tmp_path}")
    assert code == 1 and "holds no checksum" in output, output


def test_release_figures_name_the_ten_views():
    lines = [line for line in FIGURES.read_text().splitlines() if line and not line.startswith("#")]
    names = sorted(line.split()[1] for line in lines)
    assert names == sorted(["chip/final.gds", "chip/final.def", "chip/final.v", "corr/final.gds", "corr/final.def",
                            "corr/final.v", "corr/dpsd_corr.lef", "corr/dpsd_corr_slow.lib",
                            "corr/dpsd_corr_typ.lib", "corr/dpsd_corr_fast.lib"])
    assert all(len(line.split()[0]) == 64 for line in lines)
