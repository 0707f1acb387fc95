import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_block_arcs.py"
sys.path.insert(0, str(ROOT / "scripts"))

import check_block_arcs  # noqa: E402

BLOCK = "u_b"


def liberty(setup=0.2, hold=-0.05, output=0.8, tree=0.3, output_early=True, setup_word=None):
    setup_row = setup_word or f"{setup - 0.045:.4f}, {setup + 0.05:.4f}"
    early = f"""
      timing () {{
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (load) {{ values ("{output - 0.12:.4f}, {output + 0.12:.4f}", "{output - 0.12:.4f}, {output + 0.12:.4f}"); }}
        cell_fall (load) {{ values ("{output - 0.12:.4f}, {output + 0.12:.4f}", "{output - 0.12:.4f}, {output + 0.12:.4f}"); }}
      }}""" if output_early else ""
    return f"""library (blk_slow) {{
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  lu_table_template (check) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.01, 0.1");
    index_2 ("0.01, 0.2");
  }}
  lu_table_template (load) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 0.1");
    index_2 ("0.002, 0.026");
  }}
  lu_table_template (slew) {{
    variable_1 : input_net_transition;
    index_1 ("0.01, 0.1");
  }}
  cell ("blk") {{
    pin ("clk") {{
      direction : input;
      clock : true;
      timing () {{
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint (slew) {{ values ("0.2, 0.2"); }}
      }}
      timing () {{
        timing_type : min_clock_tree_path;
        cell_rise (slew) {{ values ("{tree}, {tree}"); }}
        cell_fall (slew) {{ values ("{tree}, {tree}"); }}
      }}
      timing () {{
        timing_type : max_clock_tree_path;
        cell_rise (slew) {{ values ("{tree + 0.02}, {tree + 0.02}"); }}
        cell_fall (slew) {{ values ("{tree + 0.02}, {tree + 0.02}"); }}
      }}
    }}
    pin ("a") {{
      direction : input;
      timing () {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check) {{ values ("{setup_row}", "{setup_row}"); }}
        fall_constraint (check) {{ values ("{setup_row}", "{setup_row}"); }}
      }}
      timing () {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check) {{ values ("{hold}, {hold}", "{hold}, {hold}"); }}
        fall_constraint (check) {{ values ("{hold}, {hold}", "{hold}, {hold}"); }}
      }}
    }}
    pin ("y") {{
      direction : output;
      capacitance : 0.002;{early}
      timing () {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (load) {{ values ("{output - 0.12:.4f}, {output + 0.12:.4f}", "{output - 0.12:.4f}, {output + 0.12:.4f}"); }}
        cell_fall (load) {{ values ("{output - 0.12:.4f}, {output + 0.12:.4f}", "{output - 0.12:.4f}, {output + 0.12:.4f}"); }}
      }}
    }}
  }}
}}
"""


def point(pin, arrival, net="", slew=0.05):
    return {"pin": pin, "net": net, "arrival": arrival * 1e-9, "slew": slew * 1e-9}


CLOCK_PATH = [point("clk_core", 0.0), point("ck_leaf/X", 0.99, "ck_n"), point(f"{BLOCK}/ckbuf/A", 1.0, "ck_n"),
              point(f"{BLOCK}/ckbuf/X", 1.2), point(f"{BLOCK}/r1/CLK", 1.3)]


# a setup or hold path from the top's register through pin a to the block's register r1
def input_check(delay, data=0.4, margin=0.1):
    return {"type": "check", "startpoint": "top_r/Q", "endpoint": f"{BLOCK}/r1/D",
            "source_clock_edge": "rise", "target_clock_edge": "rise",
            "source_clock_path": CLOCK_PATH[:2],
            "source_path": [point("top_r/Q", 2.0, "n_a"), point(f"{BLOCK}/ib/A", 2.01, "n_a", 0.1),
                            point(f"{BLOCK}/r1/D", 2.01 + data, "n_r1")],
            "target_clock_path": CLOCK_PATH,
            "data_arrival_time": (2.01 + data) * 1e-9, "margin": margin * 1e-9 if delay == "max" else -margin * 1e-9,
            "required_time": 0.0, "slack": 0.0}


# a path from the block's register r2 through pin y to the top's register
def output_check(delay, delay_ns=0.8):
    return {"type": "check", "startpoint": f"{BLOCK}/r2/Q", "endpoint": "top_s/D",
            "source_clock_edge": "rise", "target_clock_edge": "rise",
            "source_clock_path": CLOCK_PATH[:4],
            "source_path": [point(f"{BLOCK}/r2/Q", 1.5, f"{BLOCK}/q"), point(f"{BLOCK}/ob/A", 1.51, f"{BLOCK}/q"),
                            point(f"{BLOCK}/ob/X", 1.0 + delay_ns, "n_y"), point("top_s/D", 1.05 + delay_ns, "n_y")],
            "target_clock_path": CLOCK_PATH[:2],
            "data_arrival_time": 0.0, "margin": 0.0, "required_time": 0.0, "slack": 0.0}


def table(path, header, rows):
    lines = ["\t".join(header)] + ["\t".join(str(value) for value in row) for row in rows] + [f"end\t{len(rows)}"]
    path.write_text("\n".join(lines) + "\n")


# the driver of y sees 0.014 pF of its net's 0.018 pF, behind the top's wire resistance
def load_report(effective=0.014):
    text = ""
    for delay in ("max", "min"):
        text += f"load\ty\t{BLOCK}/ob/A\t{BLOCK}/ob/X\t{delay}\n"
        for symbol in ("^", "v"):
            text += f"A {symbol} -> X {symbol}\nPi model C2=0.004 Rpi=0.2 C1=0.014, Ceff={effective}\nDelay = 0.1\n\n"
    return text + "end\t2\n"


def session(folder, queries=None, tree=None, closing=True, loads=None):
    folder.mkdir(parents=True, exist_ok=True)
    table(folder / "pins.tsv", ["pin", "direction", "net", "wire", "outside_pins", "inside_pins"],
          [["clk", "input", "ck_n", 0.01, 0.001, 0.0], ["a", "input", "n_a", 0.01, 0.001, 0.001],
           ["y", "output", "n_y", 0.016, 0.002, 0.0]])
    table(folder / "inside.tsv", ["pin", "load", "capacitance"], [["a", f"{BLOCK}/ib/A", 0.001]])
    (folder / "loads.txt").write_text(loads if loads is not None else load_report())
    table(folder / "tree.tsv", ["edge", "side", "value", "slew", "register"],
          tree if tree is not None else [[edge, side, 0.3 if side == "early" else 0.32, 0.05, f"{BLOCK}/r1/CLK"]
                                         for edge in ("rise", "fall") for side in ("early", "late")])
    if queries is None:
        queries = []
        for edge in ("rise", "fall"):
            for delay in ("max", "min"):
                queries.append((["input", "a", edge, delay], [input_check(delay, margin=0.1 if delay == "max" else 0.05)]))
                queries.append((["through", "a", edge, delay], []))
                queries.append((["output", "y", edge, delay], [output_check(delay)]))
    text = "".join("path\t" + "\t".join(head) + "\n" + json.dumps({"checks": checks}, indent=1) + "\n"
                   for head, checks in queries)
    if closing:
        text += f"end\t{len(queries)}\n"
    (folder / "paths.txt").write_text(text)
    return folder


# pin a reaches the input buffer through 500 ohm, 1.5 ps with the buffer's pin
def spef(path, wire=0.002):
    path.write_text(f"""*SPEF "ieee 1481-1999"
*DESIGN "blk"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 y
*2 q
*3 a
*4 ib

*D_NET *1 {wire}
*CONN
*P y O
*END

*D_NET *2 0.004
*END

*D_NET *3 0.0025
*CONN
*P a I
*I *4:A I
*CAP
1 a 0.0005
2 *4:A 0.002
*RES
1 a *4:A 500
*END
""")


def inputs(tmp_path, model=None, **session_options):
    (tmp_path / "blk_slow.lib").write_text(model if model is not None else liberty())
    spef(tmp_path / "blk_slow.spef")
    session(tmp_path / "runs" / "slow" / "func", **session_options)
    return tmp_path


def check(folder, modes=("func",)):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "runs"), "--model", str(folder / "blk_CORNER.lib"),
                             "--block-spef", str(folder / "blk_CORNER.spef"), "--cell", "blk", "--block", BLOCK,
                             "--corners", "slow", "--modes", *modes, "--tolerance", "0.025"],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


# queries of a session in which pin a carries no data, as scan_in does in func
def queries_without_input(mode_checks=True):
    queries = []
    for edge in ("rise", "fall"):
        for delay in ("max", "min"):
            queries.append((["input", "a", edge, delay], []))
            queries.append((["through", "a", edge, delay], []))
            queries.append((["output", "y", edge, delay], [output_check(delay)] if mode_checks else []))
    return queries


def test_matching_model_passes(tmp_path):
    code, output = check(inputs(tmp_path))
    assert code == 0, output
    assert "check_block_arcs: 6 passed, 0 failed" in output


@pytest.mark.parametrize("model, item", [
    (liberty(setup=0.26), "FAIL block-arcs/slow/setup"),
    (liberty(hold=0.0), "FAIL block-arcs/slow/hold"),
    (liberty(output=0.85), "FAIL block-arcs/slow/output"),
    (liberty(tree=0.25), "FAIL block-arcs/slow/tree"),
])
def test_arc_beyond_tolerance_fails(tmp_path, model, item):
    code, output = check(inputs(tmp_path, model=model))
    assert code == 1, output
    assert item in output


def test_arc_within_tolerance_passes(tmp_path):
    code, output = check(inputs(tmp_path, model=liberty(setup=0.22, output=0.82)))
    assert code == 0, output


def test_arc_without_its_path_fails(tmp_path):
    queries = [(["input", "a", edge, delay], [input_check(delay, margin=0.1 if delay == "max" else 0.05)])
               for edge in ("rise", "fall") for delay in ("max", "min")]
    code, output = check(inputs(tmp_path, queries=queries))
    assert code == 1, output
    assert "FAIL block-arcs/slow/found" in output
    assert "y rising_edge rise late: no such path in the flat run" in output


def test_path_without_its_arc_fails(tmp_path):
    code, output = check(inputs(tmp_path, model=liberty().replace("timing_type : hold_rising", "timing_type : min_pulse_width")))
    assert code == 1, output
    assert "FAIL block-arcs/slow/modelled" in output
    assert "hold a rise rise: timed in the flat run" in output


def test_combinational_path_through_the_block_fails_without_an_arc(tmp_path):
    through = output_check("max")
    through["startpoint"] = "top_r/Q"
    through["source_path"] = [point("top_r/Q", 2.0, "n_a"), point(f"{BLOCK}/ib/A", 2.01, "n_a"),
                              point(f"{BLOCK}/ob/X", 2.3, "n_y"), point("top_s/D", 2.35, "n_y")]
    folder = inputs(tmp_path)
    paths = folder / "runs" / "slow" / "func" / "paths.txt"
    empty = 'path\tthrough\ta\trise\tmax\n{\n "checks": []\n}'
    text = paths.read_text()
    assert empty in text
    paths.write_text(text.replace(empty, "path\tthrough\ta\trise\tmax\n" + json.dumps({"checks": [through]}), 1))
    code, output = check(folder)
    assert code == 1, output
    assert "a -> y: a combinational path of 0.292 ns that the model lacks" in output


def test_early_and_late_groups_need_a_mark(tmp_path):
    model = liberty().replace("sdf_cond : \"1'b1\";", "")
    code, output = check(inputs(tmp_path, model=model))
    assert code == 1, output
    assert "cannot be told apart" in output


@pytest.mark.parametrize("fault, message", [
    (lambda folder: (folder / "runs/slow/func/paths.txt").write_text(
        (folder / "runs/slow/func/paths.txt").read_text().rsplit("end\t", 1)[0]), "stopped early"),
    (lambda folder: (folder / "runs/slow/func/paths.txt").write_text(
        (folder / "runs/slow/func/paths.txt").read_text().replace('"checks"', '"check"', 1)), "has no list of checks"),
    (lambda folder: (folder / "runs/slow/func/pins.tsv").unlink(), "pins.tsv is missing"),
    (lambda folder: (folder / "runs/slow/func/loads.txt").unlink(), "loads.txt is missing"),
    (lambda folder: (folder / "runs/slow/func/inside.tsv").unlink(), "inside.tsv is missing"),
    (lambda folder: (folder / "runs/slow/func/loads.txt").write_text(load_report().replace("end\t2", "end\t3")),
     "2 reports, but the closing line counts 3"),
    (lambda folder: (folder / "runs/slow/func/loads.txt").write_text(load_report().replace("A v -> X v\nPi model C2=0.004 Rpi=0.2 C1=0.014, Ceff=0.014", "A v -> X v", 1)),
     "no effective capacitance for u_b/ob/A to u_b/ob/X fall max"),
    (lambda folder: (folder / "blk_slow.spef").write_text((folder / "blk_slow.spef").read_text().replace("*4:A", "*4:B")),
     "do not reach u_b/ib/A"),
    (lambda folder: (folder / "blk_slow.spef").unlink(), "blk_slow.spef is missing"),
    (lambda folder: (folder / "blk_slow.lib").write_text(liberty(setup_word="0.1, fast")), "holds a word"),
    (lambda folder: (folder / "blk_slow.lib").write_text(liberty()[:-20]), "ends inside"),
])
def test_input_that_cannot_be_read_fails(tmp_path, fault, message):
    folder = inputs(tmp_path)
    fault(folder)
    code, output = check(folder)
    assert code == 1, output
    assert "FAIL block-arcs/slow" in output
    assert message in output


def test_session_that_never_ran_fails(tmp_path):
    folder = inputs(tmp_path)
    for path in (folder / "runs" / "slow" / "func").iterdir():
        path.unlink()
    code, output = check(folder)
    assert code == 1, output
    assert "no session ran" in output


def test_figures_are_counted_from_the_clock_pin(tmp_path):
    folder = inputs(tmp_path)
    pins = {row["pin"]: row for row in check_block_arcs.read_table(
        folder / "runs/slow/func/pins.tsv", ("pin", "direction", "net", "wire", "outside_pins", "inside_pins"))}
    queries = check_block_arcs.read_paths(folder / "runs/slow/func/paths.txt")
    loads = check_block_arcs.read_loads(folder / "runs/slow/func/loads.txt")
    wires = check_block_arcs.port_nets(folder / "blk_slow.spef")
    inside = {"a": {"ib:A": 0.001}}
    figures, combinational = check_block_arcs.flat_figures(queries, pins, wires, loads, inside, BLOCK, "func")
    wire = 500 * (0.002 + 0.001) * 1e-3
    assert figures[("setup", "a", "rise", "rise")].value == pytest.approx(0.4 + wire + 0.1 - 0.3)
    assert figures[("hold", "a", "rise", "rise")].value == pytest.approx(0.05 + 0.3 - 0.4 - wire)
    output = figures[("output", "y", "rise", "late", "rise")]
    assert output.value == pytest.approx(0.8)
    assert output.conditions["total_output_net_capacitance"] == pytest.approx(0.014)
    assert output.total == pytest.approx(0.016 + 0.002)
    assert not combinational


def test_tables_interpolate_and_extrapolate():
    assert check_block_arcs.interpolate([0.0, 1.0], [1.0, 3.0], 0.25) == pytest.approx(1.5)
    assert check_block_arcs.interpolate([0.0, 1.0, 2.0], [1.0, 3.0, 4.0], 3.0) == pytest.approx(5.0)
    assert check_block_arcs.interpolate([0.0, 1.0], [1.0, 3.0], -1.0) == pytest.approx(-1.0)


def test_make_target_runs_the_check():
    result = subprocess.run(["make", "-n", "check-block-arcs"], cwd=ROOT, capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stderr
    assert "scripts/check_block_arcs.py" in result.stdout
    assert "scripts/block_arcs.tcl" in result.stdout


def test_output_is_read_at_the_effective_load(tmp_path):
    code, output = check(inputs(tmp_path))
    assert code == 0, output
    (tmp_path / "total").mkdir()
    code, output = check(inputs(tmp_path / "total", loads=load_report(effective=0.018)))
    assert code == 1, output
    assert "FAIL block-arcs/slow/output" in output
    assert "0.0180 pF effective of 0.0180 pF" in output


def test_arc_missing_from_func_is_compared_in_shift(tmp_path):
    folder = inputs(tmp_path, queries=queries_without_input())
    session(folder / "runs" / "slow" / "shift")
    code, output = check(folder, modes=("func",))
    assert code == 1, output
    assert "a setup_rising rise rise: no such path in the flat run" in output
    code, output = check(folder, modes=("func", "shift"))
    assert code == 0, output
    assert "compared in func 8, shift 4" in output


def test_arc_compared_in_shift_is_held_to_the_tolerance(tmp_path):
    folder = inputs(tmp_path, queries=queries_without_input())
    shifted = [(["input", "a", edge, delay], [input_check(delay, data=0.45, margin=0.1 if delay == "max" else 0.05)])
               for edge in ("rise", "fall") for delay in ("max", "min")]
    session(folder / "runs" / "slow" / "shift", queries=shifted)
    code, output = check(folder, modes=("func", "shift"))
    assert code == 1, output
    assert "FAIL block-arcs/slow/setup" in output
    assert "(shift, u_b/r1/D" in output


def test_arc_missing_from_every_mode_fails(tmp_path):
    folder = inputs(tmp_path, queries=queries_without_input())
    session(folder / "runs" / "slow" / "shift", queries=queries_without_input(mode_checks=False))
    code, output = check(folder, modes=("func", "shift"))
    assert code == 1, output
    assert "FAIL block-arcs/slow/found" in output
    assert "a hold_rising fall rise: no such path in the flat run" in output
