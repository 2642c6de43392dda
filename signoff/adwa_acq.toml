# Adwa-ACQ sign-off configuration
include = "signoff/adwa_acq.limits.toml"
design = "design.json"

# About 60,000 cells and 4 mm2: each tool gets four times its default time
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adwa_acq_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/adwa_acq_scan.sdc"]

# Scan shift: every functional port at a fifth of the 40 ns period
[[timing.port]]
name = ["replay_*", "replica_*", "result_*"]
modes = ["scan"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["reg_*", "irq", "capture_*"]
modes = ["scan"]
input_pct = [0, 20]
output_pct = [0, 20]

# Scan ports, in both modes, at a fifth of their chain's clock period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "scan"]
input_pct = [0, 20]
output_pct = [0, 20]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains and joins the clock gates' test enables after synthesis"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Clock crossings of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_bridge/request*"]
reason = "register request, level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_bridge/ack*"]
reason = "register acknowledge, level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_file/irq_level*"]
reason = "interrupt level from the compute side"

[[crossing]]
scheme = "synchroniser"
from = ["u_compute_reset/second_stage*"]
reason = "the compute reset, sampled as data so that the fabric side sees the compute domain running"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_bridge/held_*"]
reason = "request fields held from accept until acknowledged, sampled once the request is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_bridge/rdata_held*"]
reason = "read data held until acknowledged, sampled once the acknowledge is synchronized"

# Resets
[[crossing]]
scheme = "reset"
from = ["compute_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["compute_rst_n", "fabric_rst_n"]
modes = ["scan"]
reason = "test_mode hands the raw reset ports to every flop for scan"

# Power of the workload run, over the window that the bench prints for it
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
