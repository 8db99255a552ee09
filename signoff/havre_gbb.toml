# Havre-GBB die, as built
include = ["signoff/havre_gbb.limits.toml", "signoff/havre_gbb.sources.toml"]
design = "design.json"
# A full die: every tool gets three times its usual time-out
patience = 3

[files]
synth = "build/havre_gbb/synth.v"
odb = "build/havre_gbb/final.odb"
gds = "build/havre_gbb/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/havre_gbb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/havre_gbb.shift.sdc"]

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

# SRAMs (nine instances of five kit masters)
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

# Correlator engine partition
[[macro]]
name = "gbb_corr"
lef = "build/gbb_corr/place_views/gbb_corr.lef"
gds = "build/gbb_corr/final.gds"
lib = { slow = "build/gbb_corr/gbb_corr_slow.lib", typical = "build/gbb_corr/gbb_corr_typ.lib", fast = "build/gbb_corr/gbb_corr_fast.lib" }

# Ports that the specification leaves to the implementation
[[timing.port]]
name = "pps"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "out_clk"
modes = ["func"]
load_ff = 10000

# In shift every port is timed against clk_scan with the scan port budget
[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_latch"
modes = ["shift"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [-1.0, 7.0]
load_ff = 10000

[[timing.port]]
name = "out_clk"
modes = ["shift"]
output_ns = [-1.0, 7.0]
load_ff = 10000

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [-1.0, 7.0]
load_ff = 10000

[[timing.port]]
name = "pps"
modes = ["shift"]
output_ns = [-1.0, 7.0]
load_ff = 10000

# Board drivers of the clock, reset and test pins

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "if_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tmark"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# Output pads carry the 10 pF board load
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_pps/pad", "u_pad_ring_out/pad"]
reason = "the board load of 10 pF lies beyond the output pad's own capacitance limit but inside its delay tables"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.*capture_run"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a synchronizer in each domain, and capture_run clear holds the IF domain in reset through the IF unit synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and rst_n drives every reset pin directly, and it is held high through shift"

# Asynchronous input
[[crossing]]
scheme = "synchroniser"
from = ["tmark"]
reason = "time-mark pin from the board, sampled by a two-flop synchronizer in the IF domain"

# Register names are those of the netlist, where each crossing flop takes the name of the
# net that it drives in gbb_core

# IF to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.half_toggle_reg", "u_core.tmark_toggle_reg", "u_core.if_ready_reg"]
reason = "half and time-mark events cross as toggles, and if_ready as a level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.half_index_reg", "u_core.half_time[*]_reg", "u_core.tmark_time[*]_reg"]
reason = "the half index, block start time and time-mark stamp are held from one toggle to the next and read only after the toggle has been synchronized"

# Core to IF
[[crossing]]
scheme = "synchroniser"
from = ["u_core.settings_toggle_reg"]
reason = "the IF settings event crosses as a toggle through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.pps_enable_reg", "u_core.pps_offset[*]_reg", "u_core.settings_time_id_reg", "u_core.settings_time_sample[*]_reg", "u_core.settings_time_seconds[*]_reg"]
reason = "PPS and time settings are fields of the configuration word, held from one accepted latch to the next, which the IF domain loads only on the synchronized settings toggle that follows the latch"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.latch_toggle_reg", "u_core.status_request_reg"]
reason = "the accepted latch and the status request cross as toggles through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.shadow[*]_reg"]
reason = "the shadow register is held until the next accepted latch, at least one ring transfer later, and the core copies it only on the synchronized latch toggle"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core.status_ack_reg"]
reason = "the status acknowledge crosses as a toggle through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.status_word[*]_reg"]
reason = "the status snapshot is held from the acknowledge until the next request, and the ring loads it only on the synchronized acknowledge"

# Partition constant
[[crossing]]
scheme = "other"
from = ["u_core.u_corr.ctx_addr[3]"]
reason = "bit 3 of the partition's context address is tied low inside it (a listed constant output of gbb_corr), so it never changes"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["stitch_lockup_*"]
reason = "a chain that passes from one clock tree to another gets a lockup latch on the launching tree's clock, open while that clock is low, so that shift holds across the trees' skew"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the top's scan chains are stitched in the flow, so the netlists are compared in functional mode"

# Test mode: every tree on scan_clk in the capture cycle
[[extra_bench]]
top = "havre_gbb_test_tb"
files = ["tb/havre_gbb_test_tb.sv"]
plusargs = ["+test=test_mode"]

# The kit's extra rules are left out of the die's whole run, as at a release of over
# 10,000 cells: flat on the die, one of their decks ran for over 105 minutes without
# ending (run top-r11). They run in a run of their own on each layout (see the run records).
[decks]
extra_rules = false
