# Kilkee-ZENC sign-off

include = "signoff/kilkee_zenc.limits.toml"
design = "design.json"

# Allow for a large flat block with 13 macros
patience = 6

# Flow results
# The layout is the ECO's of the flow run named by run. Give -D layout=base
# to read the finished layout from before the ECO, or -D run=NAME with
# -D layout=NAME_eco for another flow run.
[vars]
run = "base"
layout = "base_eco"

[files]
synth = "build/flow/results/asap7/kilkee_zenc/$run/1_2_yosys.v"
odb = "build/flow/results/asap7/kilkee_zenc/$layout/6_final.odb"
gds = "build/flow/results/asap7/kilkee_zenc/$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/kilkee_zenc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/kilkee_zenc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/kilkee_zenc_capture.sdc"]

# Scan ports in functional mode
# scan_en and scan_mode are held low by case analysis, so the chains do not
# shift in func. The SDC still gives the ports 30% of their clock period, as
# they have in shift, so that the last flop of each chain keeps a bound.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its own zenc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift", "capture"]
reason = "scan_mode routes each reset port around its synchronizer, and the tester drives it in step with the clocks"

# Config transfer, APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request_q"]
reason = "request of the config copy, sampled by u_apb.u_sync_config_request in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_transfer_q"]
reason = "held from the request until the acknowledge returns, and taken into the core shadows only when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_ack_q"]
reason = "acknowledge of the config copy, sampled by u_apb.u_sync_config_ack in the APB domain"

# Status transfer, core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_request_q"]
reason = "request of the status copy, sampled by u_apb.u_sync_status_request in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_transfer_q"]
reason = "held from the request until the acknowledge returns, and taken into the APB status registers only when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_ack_q"]
reason = "acknowledge of the status copy, sampled by u_apb.u_sync_status_ack in the core domain"

# Scan, added by the flow after floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches 17 chains after synthesis"

# Register bits that synthesis replaces by a constant
# Each of these bits has no reset, and synthesis found its next
# state to be one constant in every state: both Huffman literal modes (2 and
# 3) have bit 1 set, and stream 0's base is the constant 8, for example. It
# ties the bit's readers to that constant, which the bit holds from its first
# clock on. The registers that read them rest on the check's random runs.
[[retimed]]
registers = [
  "u_cost.second_mode[1]",
  "u_out.stream_base_q[0][3]",
  "u_cost.u_fse.e2_sum[0]", "u_cost.u_fse.e2_sum[1]", "u_cost.u_fse.e2_sum[2]",
  "u_cost.u_fse.e2_sum[3]", "u_cost.u_fse.e2_sum[4]", "u_cost.u_fse.e2_sum[5]",
  "u_huf_build.u_weight_table.e2_sum[0]", "u_huf_build.u_weight_table.e2_sum[1]",
  "u_huf_build.u_weight_table.e2_sum[2]", "u_huf_build.u_weight_table.e2_sum[3]",
  "u_huf_build.u_weight_table.e2_sum[4]", "u_huf_build.u_weight_table.e2_sum[5]",
  "u_seq_enc.state[0][6]", "u_seq_enc.state[2][6]",
]
reason = "synthesis replaces these unreset bits by the constant that their next state always is"

# Activity from the bench's sustained run
[power]
workload = "+test=workload"
