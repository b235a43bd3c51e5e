# Uvarovite-FBC frame-buffer block compressor, one flat hard macro on ASAP7,
# in the compact outline of its derivative. Everything but the outline is
# as in fbc.limits.toml.
# Corners are the kit's defaults (SS, TT, FF) with the default 5% OCV derates.
kind = "block"
kit = "asap7"
cells = 47000                      # planned size: about 47,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeram7_64x256 = 5.0 }   # per active macro

# CLOCKS

[[timing.clock]]
name = ["clk"]                     # core clock, the 4K120 pixel clock
modes = ["func"]
period_ns = 0.8417                 # 1.188 GHz
uncertainty_ns = [0.008, 0.025]    # hold, setup

[[timing.clock]]
name = ["ring_clk"]                # register ring, asynchronous to the core
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]                       # every clock during scan shift
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORTS

[[timing.port]]
name = ["s_axis_*"]                # pixel input, west edge; the blender abuts
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["m_axis_*"]                # compressed output, east edge; the DMA sits across a channel
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"] # register ring, north edge
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]                       # scan ports in functional mode, and every port in shift mode
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT

[[goal]]
figure = "bench_pixels_per_cycle"  # FIGURE pixels_per_cycle of the sustained workload run
min = 1.0

# OUTLINE
# 13% below the standard part's 21,959 um2, at about 1.6:1, wide east-west:
# about 64% starting utilization by the standard part's formula.

[[goal]]
figure = "die_area_um2"
max = 19100
