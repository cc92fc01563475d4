# sxt_top: the search block, eight sxt_tile placements and the top logic
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top-logic estimate of 14,000

[limits]
ir_drop_pct = 2.0              # the top's share of the block's 3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# ingress: west edge, fabric router adjacent
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# egress: east edge, result DMA one block away
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# every other port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_residues_per_kcycle"
min = 990

# outline at RTL freeze: eight tiles at their 54% outline, channels and ends,
# at the strip height that the neighbors fix
[[goal]]
figure = "die_area_um2"
max = 244000

[[goal]]
figure = "die_height_um"
max = 180.0
