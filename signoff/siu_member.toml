include = "signoff/siu_member.limits.toml"
design = "designs/siu_member.json"
# The final netlist's gate-level model ran the workload at about 0.04 us of simulated time a
# second on the tree stage's netlist of run 33, against 1.03 us for the synthesized netlist, and
# the longest bench run simulates about 60 us, past the 20-minute time-out
patience = 3

[vars]
# The partition's results; -D member_results=... judges a copy built in another folder.
member_results = "build/flow/siu_member/results/asap7/siu_member/base"

[files]
synth = "$member_results/1_2_yosys.v"
odb = "$member_results/6_final.odb"
gds = "$member_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/siu_member_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/siu_member_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["rx_data*", "rx_valid"]
input_ns = [0.060, 0.570]

[[timing.port]]
name = ["tx_*"]
output_ns = [0.0, 0.400]
load_ff = 4

[[timing.port]]
name = ["core_rst_n", "egr_*", "cfg_*", "ing_*", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# scan_en is held by case analysis in func, and timed into the clock gates in shift
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
# The top's SRAMs stand in the bench around the partition.
[[macro]]
name = "fakeram_256x128"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["egr_mark[9]"]
reason = "the lock bit travels with every buffered word for the delay unit's use, while the egress path reads marker bits 8 to 0 only, so synthesis drops the register that carried bit 9"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray"]
to = ["u_rx_fifo.u_write_sync.stage1"]
gated_by = ["u_member_resets.u_rx_reset_core_sync.*"]
reason = "the FIFO's Gray-coded write pointer, whose second stage is cleared by the core side's reset"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage"]
to = ["u_rx_fifo.rd_data"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "the asynchronous receive reset pin, synchronized on the receive clock and on core_clk"

[[crossing]]
scheme = "reset"
from = ["u_member_resets.u_rx_reset_sync.*", "u_member_resets.u_core_reset_rx_sync.*", "u_member_resets.u_rx_reset_core_sync.*"]
modes = ["func"]
reason = "each side's reset enters the other side through its own reset synchronizer, so that either reset flushes both FIFO sides"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_member_resets.u_core_reset_rx_sync.*", "u_member_resets.u_core_side_rx_sync.*"]
modes = ["func"]
reason = "the core reset, synchronous on the core side, enters the receive side only through reset synchronizers"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the flow after the floorplan, where the inferred clock gates also get scan_en as test enable; the RTL leaves scan_in unused and scan_out low"

# The top bench locks each member at a few random offsets, so this bench locks every bit offset in turn
[[extra_bench]]
top = "member_offsets_tb"
files = ["tests/bench/member_offsets_tb.sv"]
plusargs = ["+seed=1"]
