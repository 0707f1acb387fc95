include = "signoff/chip.limits.toml"
design = "designs/chip.json"

[files]
synth = "build/chip/synth.v"
def = "build/chip/final.def"
gds = "build/chip/final.gds"

# the workload's power at the typical corner, with the clock gates of revision 2.0
[[goal]]
figure = "power_mw"
max = 72.0

# cells at synthesis after the area recovery of revision 3.0 (36,906 at release 2.0)
[[goal]]
figure = "synth_cells"
max = 35500

# outline of revision 3.0, set from its first routed layout: core 1,659.84 x 1,663.20 um, die 2,424 x 2,424 um
[[goal]]
figure = "die_area_um2"
max = 5875776

# the kit's cells and its pad ring
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chip_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/chip_bist.sdc"]

# memories, bond pads and the correlator partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = "signoff/views/bondpad_70x70.lib"
model = "signoff/views/bondpad_70x70.v"

[[macro]]
name = "dpsd_corr"
lef = "build/corr/dpsd_corr.lef"
gds = "build/corr/final.gds"
lib = { slow = "build/corr/dpsd_corr_slow.lib", typical = "build/corr/dpsd_corr_typ.lib", fast = "build/corr/dpsd_corr_fast.lib" }

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted at once and released through a sync2 in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester changes rst_n only while clk_core is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["pps", "spare_e", "spare_n"]
reason = "outside pins with no clock, each caught by a sync2 on clk_core"

# sample and host receive fifos
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_ingest_r/write_gray", "u_core/u_ingest_l/write_gray", "u_core/u_host_rx/u_fifo/write_gray"]
reason = "Gray write pointers of the asynchronous fifos, each stepping at most one count a write clock cycle and each bit caught by a sync2 on clk_core; a sample port's soft reset clears its pointer at once while the core holds that port's occupancy at zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_ingest_r/read_gray", "u_core/u_ingest_l/read_gray", "u_core/u_host_rx/u_fifo/read_gray"]
reason = "Gray read pointers of the asynchronous fifos, each stepping at most one count a core cycle so that it changes in one bit, and each bit caught by a sync2 in the writer's domain"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_ingest_r/fifo_data*", "u_core/u_ingest_l/fifo_data*", "u_core/u_host_rx/u_fifo/words*"]
reason = "fifo words, read on clk_core only once the synchronized write pointer shows them written"

# soft resets of the sample ports
[[crossing]]
scheme = "reset"
from = ["u_core/u_clk_rst/u_rhcp_stretch/hold", "u_core/u_clk_rst/u_lhcp_stretch/hold"]
modes = ["func", "bist"]
reason = "soft reset of one sample port, held 64 core cycles and released through that domain's sync2"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches, one where a chain passes between clock domains and one at each end of its pass through corr"

# scan outputs drive the same board load as the other outputs
[[timing.port]]
name = ["scan_out*"]
load_ff = 10000.0

# shift-mode budgets at the tester, against clk_core at its pin
[[timing.port]]
name = ["scan_en", "scan_in*", "rhcp_i*", "rhcp_q*", "lhcp_i*", "lhcp_q*", "host_rx_d*", "host_rx_frame"]
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["scan_out*", "host_tx_clk", "host_tx_d*", "host_tx_frame", "alarm", "irq", "bist_status"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# output pads into the board load
[[timing.macro_pin]]
name = ["u_pad_host_tx_clk/pad", "u_pad_host_tx_d*/pad", "u_pad_host_tx_frame/pad", "u_pad_alarm/pad", "u_pad_irq/pad", "u_pad_bist_status/pad", "u_pad_scan_out*/pad"]
reason = "the output pads drive a 10 pF board load, above the 2.1 pF and 1.2 ns limits of their Liberty view, which their delay tables cover up to 15 pF"
