# Correlator engine partition, as built
include = "signoff/gbb_corr.limits.toml"
design = "designs/gbb_corr.json"

[files]
synth = "build/gbb_corr/synth.v"
odb = "build/gbb_corr/final.odb"
gds = "build/gbb_corr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gbb_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbb_corr.shift.sdc"]

# Corners, with the pad library beside the cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs and pads of the top, which the partition's bench runs around it
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Port budgets
# Every input is registered once inside and every output leaves from a flop at the edge, so
# the inside needs about 1 ns (clock to output, a buffer and the pin wire). Of the 8.333 ns
# period less 0.25 ns of uncertainty, the top gets 5.5 ns for its wires, the SRAM address setup
# and the station flops, and the partition keeps 2.58 ns. The minimum times assume at least
# 0.3 ns from a top flop to the input pins and no hold need beyond the receiving flop.
# rst_n fans out to every flop inside, so its split is even: 4.0 ns outside, 4.08 ns inside.
[[timing.port]]
name = "rst_n"
input_ns = [0.3, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
input_ns = [0.3, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the partition's three chains are stitched in the flow, and its scan ports stand in the RTL with scan_out tied low"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["ctx_addr[3]"]
reason = "the engine reads context words 0 to 4 and 6 and writes words 0 to 3, so bit 3 of its word address is always 0; the port keeps the full address format of the context memory"

