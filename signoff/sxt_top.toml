include = "signoff/sxt_top.limits.toml"
design = "designs/sxt_top.json"

[vars]
results = "build/flow/sxt_top/results"
tile_results = "build/flow/sxt_tile/results"
tile_views = "build/flow/sxt_tile/abstract"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sxt_top_func.sdc", "constraints/sxt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxt_top_shift.sdc", "constraints/sxt_top.sdc"]

# the test controller drives scan and test ports with 30% of the period, so
# the spine to the far tile fits in front of the tile's own port budget
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ingress and egress keep their functional budgets while the chains shift
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[macro]]
name = "sxt_tile"
lef = "$tile_views/sxt_tile.lef"
gds = "$tile_results/6_final.gds"
lib = { slow = "$tile_views/sxt_tile_slow.lib", typical = "$tile_views/sxt_tile_typical.lib", fast = "$tile_views/sxt_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"

# the kit's model has the single-port pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement, so only the layout has the chains."

# In shift, test_mode bypasses the reset synchronizers and the chains only
# shift, so the reset entry is for func alone.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset inputs, synchronized into both domains with asynchronous assertion"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo*wr_gray*", "u_ingress_fifo*rd_gray*", "u_egress_fifo*wr_gray*", "u_egress_fifo*rd_gray*"]
reason = "Gray-coded FIFO pointers, of which one bit changes per write or read, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_alive_*", "u_ingress_reset*fabric_ready*", "u_egress_reset*fabric_ready*"]
reason = "reset handshake levels, each held for many cycles of either clock, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo*g_entry*", "u_egress_fifo*g_entry*"]
reason = "a FIFO entry is written before the write pointer that exposes it moves, and is read only under the synchronized pointer"
