import pytest

from timing_tables import GATE, GATE_COLUMNS, MUXES, edit, run, session, table

ARRIVAL_COLUMNS = ["pin", "level", "cell", "mux", "port", "mode", "clock", "late", "early"]


def arrival(folder, corners=("slow",)):
    return run("check_clock_arrival.py", folder, "--corners", *corners, "--clock", "clk_core", "--lead-corner", "slow",
               "--lead-window", "0.3", "0.5", "--aim", "0.4", "--shift-mode", "shift", "--spread", "3", "0.5")


def test_good_session_passes(tmp_path):
    session(tmp_path / "slow")
    code, output = arrival(tmp_path)
    assert code == 0, output
    assert "2 pins of other clocks left out" in output
    assert "lead the top registers by 0.400 to 0.400 ns" in output
    assert "port registers: 2, mean 2.850; window 1.350 to 4.350" in output
    assert "5 of 5 registers within 1.500 ns" in output
    assert "1 clock gates, subtree latency 0.500 to 0.500 ns, their registers' means -0.050 to -0.050 ns" in output


def move(pin, mode, late):
    def change(folder):
        path = folder / "arrivals.tsv"
        lines = path.read_text().split("\n")
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == pin and len(fields) == len(ARRIVAL_COLUMNS) and fields[5] == mode:
                fields[7] = str(late)
                lines[index] = "\t".join(fields)
                break
        else:
            raise AssertionError(f"no row for {pin} in mode {mode}")
        path.write_text("\n".join(lines))
    return change


ARRIVAL_FAULTS = {
    "memory clock too early": (move("u_core/u_state0/u_macro/A_CLK", "func", 2.0), "leads by 0.650 ns"),
    "memory clock too late": (move("u_core/u_state0/u_macro/A_CLK", "func", 2.5), "leads by 0.150 ns"),
    "corr not linked": (edit("arrivals.tsv", "u_core/u_corr/d_reg/CLK\tcorr", "u_core/u_corr/d_reg/CLK\tother"),
                        "no corr registers on the clock"),
    "muxed register late in shift": (move("u_core/u_host_rx/f_reg/CLK", "shift", 4.5),
                                     "u_core/u_host_rx/f_reg/CLK at 4.500 ns, +1.650 ns from the mean"),
    "own register early in shift": (move("u_core/b_reg/CLK", "shift", 1.2),
                                    "u_core/b_reg/CLK at 1.200 ns, -1.650 ns from the mean"),
    "arrival missing": (move("u_core/u_ingest_r/e_reg/CLK", "shift", "none"),
                        "no arrival of clk_core in mode shift at u_core/u_ingest_r/e_reg/CLK"),
    "arrivals table missing": (lambda folder: (folder / "arrivals.tsv").unlink(), "arrivals.tsv is missing"),
    "clocks table missing": (lambda folder: (folder / "clocks.tsv").unlink(), "clocks.tsv is missing"),
    "muxes table missing": (lambda folder: (folder / "muxes.tsv").unlink(), "muxes.tsv is missing"),
    "no mux found": (lambda folder: table(folder / "muxes.tsv", ["mux", "cell", "registers"], []),
                     "no test clock mux found"),
    "mux with nothing behind it": (edit("muxes.tsv", f"{MUXES[1]}\tsg13g2_mux2_2\t1", f"{MUXES[1]}\tsg13g2_mux2_2\t0"),
                                   f"no register behind {MUXES[1]}"),
    "muxed domain unclocked in shift": (
        lambda folder: table(folder / "arrivals.tsv", ARRIVAL_COLUMNS,
                             [line.split("\t") for line in (folder / "arrivals.tsv").read_text().split("\n")[1:-2]
                              if not (line.startswith("u_core/u_host_rx/f_reg/CLK") and "\tshift\t" in line)]),
        f"no register of {MUXES[1]} is clocked in mode shift"),
    "no port register": (lambda folder: (folder / "arrivals.tsv").write_text(
        (folder / "arrivals.tsv").read_text().replace("\tnone\t1\t", "\tnone\t0\t").replace(f"{MUXES[0]}\t1\t", f"{MUXES[0]}\t0\t")),
        "no register lies on a port path in mode shift"),
    "shift clock unknown": (edit("clocks.tsv", "shift\tclk_core\t50.0", "shift\tclk_test\t50.0"),
                            "mode shift has 0 clocks named clk_core"),
    "gates table missing": (lambda folder: (folder / "gates.tsv").unlink(), "gates.tsv is missing"),
    "gate with nothing behind it": (edit("gates.tsv", "func\tclk_core\t1\t2.1\t2.6", "func\tclk_core\t0\t2.1\tnone"),
                                    f"{GATE} clocks no register on clk_core"),
    "gate without a clock": (edit("gates.tsv", "shift\tclk_core\t1", "shift\tnone\t1"),
                             f"{GATE} has no clock at its input"),
    "gate without an arrival": (edit("gates.tsv", "func\tclk_core\t1\t2.1", "func\tclk_core\t1\tnone"),
                                f"{GATE} has no arrival on clk_core"),
    "gate on a clock without top registers": (edit("gates.tsv", "func\tclk_core", "func\tclk_lhcp"),
                                              f"no top register of clk_lhcp for {GATE} to be compared with"),
    "gates of one mode only": (lambda folder: table(folder / "gates.tsv", GATE_COLUMNS,
                                                    [[GATE, "sg13g2_slgcp_1", "func", "clk_core", 1, 2.1, 2.6, 2.6, 2.6]]),
                               "no clock gate read in mode shift"),
}


@pytest.mark.parametrize("fault", sorted(ARRIVAL_FAULTS))
def test_arrival_fault_fails(tmp_path, fault):
    change, message = ARRIVAL_FAULTS[fault]
    change(session(tmp_path / "slow"))
    code, output = arrival(tmp_path)
    assert code == 1, output
    assert message in output, output


# The window is the larger of 3% of the period and 0.5 ns: 1.5 ns at 50 ns, 0.5 ns at 10 ns.
@pytest.mark.parametrize("period, failing", [(50.0, False), (10.0, True)])
def test_window_follows_the_shift_period(tmp_path, period, failing):
    folder = session(tmp_path / "slow")
    edit("clocks.tsv", "shift\tclk_core\t50.0", f"shift\tclk_core\t{period}")(folder)
    move("u_core/u_host_rx/f_reg/CLK", "shift", 3.40)(folder)
    code, output = arrival(tmp_path)
    assert code == (1 if failing else 0), output
    assert ("FAIL clock-arrival/slow/shift-window" in output) == failing


def test_lead_is_judged_at_its_corner_only(tmp_path):
    session(tmp_path / "slow")
    move("u_core/u_state0/u_macro/A_CLK", "func", 2.5)(session(tmp_path / "fast"))
    code, output = arrival(tmp_path, corners=("slow", "fast"))
    assert code == 0, output
    assert "(judged at the other corner)" in output


def test_shift_window_is_judged_at_every_corner(tmp_path):
    session(tmp_path / "slow")
    move("u_core/u_host_rx/f_reg/CLK", "shift", 4.5)(session(tmp_path / "fast"))
    code, output = arrival(tmp_path, corners=("slow", "fast"))
    assert code == 1, output
    assert "PASS clock-arrival/slow/shift-window" in output and "FAIL clock-arrival/fast/shift-window" in output


def test_design_without_gates_passes(tmp_path):
    session(tmp_path / "slow", gates=[])
    code, output = arrival(tmp_path)
    assert code == 0, output
    assert "corner slow: no clock gates" in output
