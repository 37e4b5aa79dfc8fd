kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Eight-macro derivative: the search plane in two 1024x64 memories and one
# 512x64. Every figure but the outline is that of the full-size block.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["s_axis_plane_*", "s_axis_frame_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = ["clk_core", "hclk", "rst_core_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[goal]]
figure = "bench_analysis_cycles"
max = 3800000

[[goal]]
figure = "bench_feature_cycles"
max = 16

# Outline of the eight-macro derivative: 1.5:1 at 45% starting utilization,
# from the released RTL's 781,981 um2 of cells with scan twins, which the plane
# change only lowers, and the 1,428,507 um2 of two 1024x64 and six 512x64
# macros, on the row and track grids.
[[goal]]
figure = "die_area_um2"
max = 5023000

# Power recovery of release 1.1: workload power of the final netlist at the
# typical corner, at most 24 mW (34.8 mW at release 1.0).
[[goal]]
figure = "power_mw"
max = 24.0
