import pathlib
import shutil

ROOT = pathlib.Path(__file__).resolve().parents[2]

HOLD_PATH = """        end else if (wrap_fix && epoch) begin
            chip_out <= chip_out + 10'd1;
            epoch_out <= epoch_out + 8'd1;
        end
"""


def hold_path(change):
    # the change is made in every cycle without a write-back
    return HOLD_PATH, """        end else begin
            if (wrap_fix && epoch) begin
                chip_out <= chip_out + 10'd1;
                epoch_out <= epoch_out + 8'd1;
            end
""" + change + "        end\n"


# level and number in the sign-off mutant check's draw, then the file, its text and the replacement
MUTANTS = {
    "corr_1": ("corr_nco.sv", "            phase <= '0;\n            rate <= '0;\n", "            phase <= '0;\n"),
    "corr_5": ("corr_code.sv",) + hold_path("            frac_out[22] <= ~frac_out[22];\n"),
    "corr_96": ("corr_code.sv",) + hold_path("            epoch <= ~epoch;\n"),
    "corr_107": ("corr_code.sv",) + hold_path(
        "            chip_out <= ((wrap_fix && epoch) ? chip_out + 10'd1 : chip_out) ^ 10'd1;\n"),
    "corr_108": ("corr_code.sv", "            epoch <= 1'b0;\n            chip_out <= '0;\n",
                 "            chip_out <= '0;\n"),
    "chip_31": ("loop_eng.sv", "pick_result_lower = slot_free && !want_read", "pick_result_lower = slot_free && want_read"),
    # the follower's gate of entry 7 in half 0 alone, open whenever scan_en is low
    "chip_22": ("ingest.sv", "(scan_en),\n                .gclk       (block_clock[h][s])",
                "((!REFERENCE && h == 0 && s == 7) ? !scan_en : scan_en),\n                .gclk       (block_clock[h][s])"),
    # a dump in the cycle of the READ_SUMS taken for the channel being armed
    "sums_early": ("sums_read.sv", "assign capture = armed & dump_valid & (dump_ch == rep_ch);",
                   "assign capture = dump_valid & ((armed & (dump_ch == rep_ch)) | (arm & (dump_ch == channel)));"),
}


def mutated_rtl(name, folder):
    """a copy of rtl/ in folder with one mutant applied, never rtl/ itself"""
    file_name, text, replacement = MUTANTS[name]
    rtl = pathlib.Path(folder) / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / file_name
    source = path.read_text()
    if source.count(text) != 1:
        raise ValueError(f"{name}: the text to change occurs {source.count(text)} times in {file_name}")
    path.write_text(source.replace(text, replacement))
    return rtl
