include = "signoff/siu_top.limits.toml"
design = "designs/siu_top.json"

[vars]
member_views = "build/flow/siu_member/results/asap7/siu_member/base"
# The top's results; -D top_results=... judges a kept copy while the flow builds the next one.
top_results = "build/flow/siu_top/results/asap7/siu_top/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/siu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/siu_top_shift.sdc"]

# PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tx_*"]
load_ff = 4

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The registers that the host inputs reach are clocked about 100 ps (SS) before the mean by the
# skew schedule (ports/core_clk/host_in), so that the host input window holds at both corners: the
# budgets count from the mean, and the reference's early clock path against a port register's late
# one takes 10% of the insertion from the window.
[[timing.offset]]
name = ["u_host_if/port_beat*", "u_host_if/port_valid*", "u_host_if/port_ready*"]
reason = "host input registers clocked early for the host input window (skew schedule, ports/core_clk/host_in)"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "siu_member"
lef = "$member_views/siu_member.lef"
gds = "build/flow/siu_member/results/asap7/siu_member/base/6_final.gds"
# The partition's own whole run, as `make signoff` writes it (the levels check reads its verdict).
report = "build/signoff-full/siu_member/report.json"
lib = { slow = "$member_views/siu_member_slow.lib", typical = "$member_views/siu_member_typical.lib", fast = "$member_views/siu_member_fast.lib" }
model = [
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/member_resets.sv",
  "rtl/rx_port.sv",
  "rtl/rx_fifo.sv",
  "rtl/am_lock.sv",
  "rtl/aligner.sv",
  "rtl/oh_extract.sv",
  "rtl/ing_port.sv",
  "rtl/egr_port.sv",
  "rtl/member_cfg.sv",
  "rtl/pattern_table.sv",
  "rtl/overwrite.sv",
  "rtl/oh_crc.sv",
  "rtl/rs_parity.sv",
  "rtl/siu_member.sv",
]

# STRUCTURE
# The host packets of the Plinth-SIU interface (Host packets) fix these bits: a response's header
# has zero in [39:16] and a status of 0 to 2 in [47:40], its data beat zero in [63:32], and its
# opcode is 0x80 to 0x82, so [62:58] are zero in every beat; a request's header has zero in
# [47:16] and its data beat's [63:32] are ignored, so [47:32] are read in neither beat.
[[allow]]
what = "constant_output"
names = ["host_out_data[32]", "host_out_data[33]", "host_out_data[34]", "host_out_data[35]", "host_out_data[36]", "host_out_data[37]", "host_out_data[38]", "host_out_data[39]", "host_out_data[42]", "host_out_data[43]", "host_out_data[44]", "host_out_data[45]", "host_out_data[46]", "host_out_data[47]", "host_out_data[58]", "host_out_data[59]", "host_out_data[60]", "host_out_data[61]", "host_out_data[62]"]
reason = "bits that the host packets fix at zero in every response beat: header [39:32] and [47:42] (status 0 to 2), opcode [62:58] (0x80 to 0x82), and the data beat's [63:32]"

[[allow]]
what = "unread_input"
names = ["host_in_data[32]", "host_in_data[33]", "host_in_data[34]", "host_in_data[35]", "host_in_data[36]", "host_in_data[37]", "host_in_data[38]", "host_in_data[39]", "host_in_data[40]", "host_in_data[41]", "host_in_data[42]", "host_in_data[43]", "host_in_data[44]", "host_in_data[45]", "host_in_data[46]", "host_in_data[47]"]
reason = "bits that the host packets leave unused in every request beat: the header's [47:16] is zero and the data beat's [63:32] is ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, released through u_core_reset_sync"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
modes = ["func"]
reason = "each receive reset pin goes straight to its partition, whose own run checks the reset synchronizers behind it"

[[crossing]]
scheme = "other"
from = ["g_member_reset*"]
to = ["u_member*.core_rst_n"]
modes = ["func"]
reason = "the distributed core reset, registered on core_clk, enters each partition's receive side only through reset synchronizers, which the partition's own run checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_member*.scan_in"]
modes = ["func"]
reason = "scan data into the partitions' chains, which is neither launched nor captured while scan_en is low"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the flow after the floorplan, where the inferred clock gates also get scan_en as test enable; the RTL leaves scan_in unused and scan_out low"
