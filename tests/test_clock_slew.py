import pytest

from timing_tables import GATE, MODES, MUXES, ROOT, run, session

PROJECT_SDC = [ROOT / "constraints" / f"chip_{mode}.sdc" for mode in ("func", "shift", "bist")]
LIMIT = "set_max_transition {value} -clock_path [all_clocks]\n"


def constraints(folder, limits):
    pairs = []
    for mode in MODES:
        sdc = folder / f"{mode}.sdc"
        text = "create_clock -name clk_core -period 7 [get_ports clk_core]\nset_max_transition 5.5 [all_outputs]\n"
        if limits.get(mode) is not None:
            text += limits[mode]
        sdc.write_text(text)
        pairs += [mode, sdc]
    return pairs


def slew(folder, pairs):
    return run("check_clock_slew.py", folder, "--corners", "slow", "--modes", *pairs)


def raise_slew(pin, mode, value):
    def change(folder):
        path = folder / "slews.tsv"
        lines = path.read_text().split("\n")
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == pin and len(fields) == 6 and fields[3] == mode:
                fields[4] = str(value)
                lines[index] = "\t".join(fields)
                break
        else:
            raise AssertionError(f"no row for {pin} in mode {mode}")
        path.write_text("\n".join(lines))
    return change


def test_limit_met_in_every_mode_passes(tmp_path):
    session(tmp_path / "slow")
    code, output = slew(tmp_path, constraints(tmp_path, {mode: LIMIT.format(value=0.5) for mode in MODES}))
    assert code == 0, output
    assert "PASS clock-slew/slow/func: 9 clock path pins against 0.5 ns; 1 board-side pad pins not judged" in output
    assert "corr's clock pins" in output and "0.230 u_pad_clk_core/p2c" in output
    assert f"clock gates                 2 pins   0.110 at {GATE}/GCLK" in output


@pytest.mark.parametrize("pin", ["clkbuf_1/A", "u_core/a_reg/CLK", "u_core/u_state0/u_macro/A_CLK", "u_core/u_corr/clk",
                                 MUXES[0] + "/X", "u_pad_clk_core/p2c", GATE + "/CLK", GATE + "/GCLK"])
def test_slew_over_the_limit_fails(tmp_path, pin):
    raise_slew(pin, "shift", 0.62)(session(tmp_path / "slow"))
    code, output = slew(tmp_path, constraints(tmp_path, {mode: LIMIT.format(value=0.5) for mode in MODES}))
    assert code == 1, output
    assert "FAIL clock-slew/slow/shift" in output and f"{pin} 0.620 ns over 0.5 ns" in output
    assert "PASS clock-slew/slow/func" in output


def test_mode_without_a_limit_fails(tmp_path):
    session(tmp_path / "slow")
    code, output = slew(tmp_path, constraints(tmp_path, {"func": LIMIT.format(value=0.5)}))
    assert code == 1, output
    assert "shift.sdc sets no set_max_transition -clock_path" in output
    assert "FAIL clock-slew/slow/shift: the constraints of mode shift set no clock path limit" in output
    assert "PASS clock-slew/slow/func" in output


def test_limit_on_one_clock_judges_its_pins(tmp_path):
    session(tmp_path / "slow")
    pairs = constraints(tmp_path, {"func": "set_max_transition 0.05 -clock_path [get_clocks {clk_rhcp}]\n",
                                   "shift": LIMIT.format(value=0.5)})
    code, output = slew(tmp_path, pairs)
    assert code == 1, output
    assert f"{MUXES[0]}/X 0.100 ns over 0.05 ns" in output
    assert "8 on clocks that no limit names" in output


def test_limit_in_a_sourced_file_is_found(tmp_path):
    session(tmp_path / "slow")
    pairs = constraints(tmp_path, {"func": "source [file join [file dirname [info script]] limits.tcl]\n",
                                   "shift": LIMIT.format(value=0.5)})
    (tmp_path / "limits.tcl").write_text("set_max_transition 0.15 -clock_path [all_clocks]\n")
    code, output = slew(tmp_path, pairs)
    assert code == 1, output
    assert "clkbuf_1/A 0.200 ns over 0.15 ns" in output and "u_pad_clk_core/p2c 0.230 ns over 0.15 ns" in output


def test_board_side_pad_pins_are_reported_only(tmp_path):
    session(tmp_path / "slow")
    code, output = slew(tmp_path, constraints(tmp_path, {mode: LIMIT.format(value=0.5) for mode in MODES}))
    assert code == 0, output
    assert "1.370 at u_pad_clk_core/pad" in output


def test_constraints_that_cannot_be_followed_fail(tmp_path):
    session(tmp_path / "slow")
    pairs = constraints(tmp_path, {mode: LIMIT.format(value=0.5) for mode in MODES})
    pairs[1].write_text("source [file join [file dirname [info script]] missing.tcl]\n")
    code, output = slew(tmp_path, pairs)
    assert code == 1
    assert "missing.tcl is missing" in output


def test_limit_without_a_number_fails(tmp_path):
    session(tmp_path / "slow")
    code, output = slew(tmp_path, constraints(tmp_path, {mode: LIMIT.format(value="$limit") for mode in MODES}))
    assert code == 1
    assert "no number for the limit" in output


def test_project_constraints_can_be_followed(tmp_path):
    session(tmp_path / "slow")
    code, output = slew(tmp_path, [item for mode, sdc in zip(("func", "shift", "bist"), PROJECT_SDC) for item in (mode, sdc)])
    assert "clock-slew/constraints/func" in output and "clock-slew/constraints/bist" in output
    assert "cannot follow" not in output and "is missing" not in output


@pytest.mark.parametrize("rows, message", [([], "no clock network pin read in mode func"),
                                           (None, "slews.tsv is missing")])
def test_empty_or_missing_table_fails(tmp_path, rows, message):
    folder = session(tmp_path / "slow", slews=rows)
    if rows is None:
        (folder / "slews.tsv").unlink()
    code, output = slew(tmp_path, constraints(tmp_path, {mode: LIMIT.format(value=0.5) for mode in MODES}))
    assert code == 1
    assert message in output
