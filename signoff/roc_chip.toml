include = ["signoff/roc_chip.limits.toml", "signoff/crossings.toml"]
design = "design.json"

# The full chip takes several times the tools' usual time
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/roc_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/roc_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/roc_chip/base/roc_chip_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board loads from the interface specification (Pads and board)
[[timing.port]]
name = ["lane_data*", "lane_clk"]
load_ff = 3000

[[timing.port]]
name = ["cmd_out*", "spi_miso", "scan_out*"]
load_ff = 10000

# Scan shift at 20 MHz: the tester changes every input 10 to 15 ns after the
# falling edge of bunch_clk and strobes every output 12.5 ns before the next
# rising edge (interface specification, Scan test)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 15.0]
output_ns = [0.0, 12.5]

# Scan flops replace plain ones at the floorplan, and the chains are stitched
# after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement; scan_in pads drive nothing and scan_out pads are tied low until then"

# Lockup latches join chain segments of different clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while the launching clock is low, where a chain passes from one clock tree to another"

# The output pads drive the board's loads, which lie above their Liberty limits
# but inside their tables (interface specification, Pads and board)
[[timing.macro_pin]]
name = ["g_lane_data[*].u_pad/pad", "u_pad_lane_clk/pad", "g_cmd_out[*].u_pad/pad", "u_pad_spi_miso/pad", "g_scan_out[*].u_pad/pad"]
reason = "board loads of 3 pF on the lanes and 10 pF on cmd_out, spi_miso and scan_out, inside the pads' delay tables"

# Bench runs beyond the twelve of design.json, for coverage and mutants
[[extra_bench]]
top = "roc_tb"
files = ["tb/roc_tb_pkg.sv", "tb/roc_tb_link.sv", "tb/roc_tb_lanes.sv", "tb/roc_tb_command.sv", "tb/roc_tb.sv"]
plusargs = ["+test=trigger_lock", "+test=bcr_hits", "+test=bist_event", "+test=late_hit", "+test=enable_write", "+test=bcr_pending",
            "+test=bcr_trigger_early", "+test=reset_bunch_event", "+test=bcr_wait_orbits", "+test=bcr_wait_close",
            "+test=bcr_backlog", "+test=bcr_flush_end"]

# Upsets of single copies of a triplicated register, each made by dropping one edge at the copy's own
# clock gate. The bench binds into every gate cell and so reaches inside the chip, which the bench of
# design.json may not. Like every extra bench it counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "roc_tb"
files = ["tb/roc_tb_pkg.sv", "tb/roc_tb_link.sv", "tb/roc_tb_lanes.sv", "tb/roc_tb_command.sv", "tb/roc_tb.sv",
         "tests/upset/roc_tb_upset.sv"]
plusargs = ["+test=upset +strike=queue_written"]
