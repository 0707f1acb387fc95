import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
MODES = ["func", "shift"]
SIDES = ["setup", "hold"]
DIRECTIONS = ["into", "out", "through"]
MUXES = ["u_core/u_clk_rst/u_rhcp_mux/u_cell", "u_core/u_clk_rst/u_hrx_mux/u_cell"]
GATE = "u_core/u_loop/u_gate_queue/u_cell"
GATE_COLUMNS = ["gate", "cell", "mode", "clock", "registers", "input", "mean", "least", "most"]


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def table(path, header, rows):
    lines = ["\t".join(header)] + ["\t".join(str(value) for value in row) for row in rows] + [f"end\t{len(rows)}"]
    path.write_text("\n".join(lines) + "\n")


def edit(name, old, new):
    def change(folder):
        path = folder / name
        text = path.read_text()
        assert old in text
        path.write_text(text.replace(old, new, 1))
    return change


def arrival_rows():
    rows = []
    for mode in MODES:
        shift = mode == "shift"
        rows += [
            ["u_core/a_reg/CLK", "top", "sg13g2_sdfrbpq_1", "none", 1, mode, "clk_core", 2.60, 2.40],
            ["u_core/b_reg/CLK", "top", "sg13g2_sdfrbpq_1", "none", 0, mode, "clk_core", 2.70, 2.50],
            ["u_core/u_corr/d_reg/CLK", "corr", "sg13g2_sdfrbpq_1", "none", 0, mode, "clk_core", 2.66, 2.45],
            ["u_core/u_state0/u_macro/A_CLK", "sram", "RM_IHPSG13_1P_64x64_c2_bm_bist", "none", 0, mode, "clk_core",
             2.25, 2.05],
            ["u_core/u_ingest_r/e_reg/CLK", "top", "sg13g2_sdfrbpq_1", MUXES[0], 1, mode,
             "clk_core" if shift else "clk_rhcp", 3.10 if shift else 1.50, 2.90 if shift else 1.30],
            ["u_core/u_host_rx/f_reg/CLK", "top", "sg13g2_sdfrbpq_1", MUXES[1], 0, mode,
             "clk_core" if shift else "clk_hrx", 3.40 if shift else 1.60, 3.20 if shift else 1.40],
        ]
    return rows


def slew_rows():
    rows = []
    for mode in MODES:
        rows += [
            ["u_core/a_reg/CLK", "sink", "sg13g2_sdfrbpq_1", mode, 0.08, "clk_core"],
            ["clkbuf_1/A", "tree", "sg13g2_buf_8", mode, 0.20, "clk_core"],
            ["clkbuf_1/X", "tree", "sg13g2_buf_8", mode, 0.12, "clk_core"],
            [MUXES[0] + "/X", "tree", "sg13g2_mux2_2", mode, 0.10, "clk_core" if mode == "shift" else "clk_rhcp"],
            ["u_core/u_state0/u_macro/A_CLK", "sink", "RM_IHPSG13_1P_64x64_c2_bm_bist", mode, 0.07, "clk_core"],
            ["u_core/u_corr/clk", "block", "dpsd_corr", mode, 0.09, "clk_core"],
            ["u_pad_clk_core/p2c", "tree", "sg13g2_IOPadIn", mode, 0.23, "clk_core"],
            ["u_pad_clk_core/pad", "tree", "sg13g2_IOPadIn", mode, 1.37, "clk_core"],
            [GATE + "/CLK", "sink", "sg13g2_slgcp_1", mode, 0.09, "clk_core"],
            [GATE + "/GCLK", "tree", "sg13g2_slgcp_1", mode, 0.11, "clk_core"],
        ]
    return rows


# one gate whose subtree puts its register 0.5 ns after its clock input
def gate_rows():
    return [[GATE, "sg13g2_slgcp_1", mode, "clk_core", 1, 2.10, 2.60, 2.60, 2.60] for mode in MODES]


def session(folder, slack=None, crossing=None, annotation=None, arrivals=None, slews=None, parasitics=None,
            clocks=None, muxes=None, gates=None):
    folder.mkdir(parents=True, exist_ok=True)
    table(folder / "inputs.tsv", ["file", "bytes", "modified"], [["build/chip/final.v", 10, "2026-01-01T00:00:00"]])
    table(folder / "parasitics.tsv", ["instance", "file", "picofarads"],
          parasitics if parasitics is not None else [["top", "build/chip/final_slow.spef", 1.12],
                                                     ["u_core/u_corr", "build/corr/final_slow.spef", 1.12]])
    table(folder / "annotation.tsv", ["mode", "driver", "kind", "loads"],
          annotation if annotation is not None else [["func", "clk_core", "port", 0]])
    table(folder / "slack.tsv", ["mode", "side", "wns", "tns", "failing", "endpoints"],
          slack if slack is not None else [[mode, side, 0.2, 0.0, 0, 100] for mode in MODES for side in SIDES])
    table(folder / "crossing.tsv", ["mode", "side", "direction", "slack", "startpoint", "endpoint"],
          crossing if crossing is not None else
          [[mode, side, "into", 0.3, "u_core/b_reg/Q", "u_core/u_corr/a_reg/D"] for mode in MODES for side in SIDES]
          + [[mode, side, "out", 0.4, "u_core/u_corr/a_reg/Q", "u_core/b_reg/D"] for mode in MODES for side in SIDES])
    table(folder / "clocks.tsv", ["mode", "clock", "period"],
          clocks if clocks is not None else [["func", "clk_core", 6.982], ["func", "clk_rhcp", 48.875],
                                             ["func", "clk_hrx", 20.0], ["shift", "clk_core", 50.0]])
    table(folder / "muxes.tsv", ["mux", "cell", "registers"],
          muxes if muxes is not None else [[mux, "sg13g2_mux2_2", 1] for mux in MUXES])
    table(folder / "arrivals.tsv", ["pin", "level", "cell", "mux", "port", "mode", "clock", "late", "early"],
          arrivals if arrivals is not None else arrival_rows())
    table(folder / "slews.tsv", ["pin", "kind", "cell", "mode", "slew", "clocks"],
          slews if slews is not None else slew_rows())
    table(folder / "gates.tsv", GATE_COLUMNS, gates if gates is not None else gate_rows())
    return folder
