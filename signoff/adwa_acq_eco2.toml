# Adwa-ACQ release 1.3 sign-off configuration: the waiting-bin ECO on release 1.2's routed database
include = "signoff/adwa_acq_eco2.limits.toml"
design = "eco/adwa_acq_eco2.json"

# About 60,000 cells and 4 mm2: each tool gets four times its default time
patience = 4

[files]
synth = "build/eco2/flow/1_synth.v"
odb = "build/eco2/flow/final.odb"
gds = "build/eco2/flow/final.gds"

# Release 1.2's routed database, which the ECO edits
[frozen]
start = "build/eco/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Written from make eco2-changes (scripts/eco_changes.py) on run release_1_3_j's final database:
# the start cells that the functional stage removes (the old next-state logic of the changed
# registers and the buffers in front of it), and the clock tree's changes (the new registers, new
# leaf buffers and copies of the scheduler's clock gate that give them leaves within reach, the
# gate-skew buffers of the rounds and the start sinks moved behind them, and clock drivers sized up)
except = [
  "eco_cell_25", "eco_cell_27", "eco_cell_35", "eco_cell_39", "eco_cell_41", "eco_tap_buffer_12",
  "u_engine.sequencer._2942_", "u_scheduler._07230_", "u_scheduler._07361_", "u_scheduler._07393_",
  "u_scheduler._07593_", "u_scheduler._07598_", "u_scheduler._07747_", "u_scheduler._07753_",
  "u_scheduler._07934_", "u_scheduler._07936_", "u_scheduler._08058_", "u_scheduler._08065_",
  "u_scheduler._08206_", "u_scheduler._08208_", "u_scheduler._08366_", "u_scheduler._08373_",
  "u_scheduler.fanout8446", "u_scheduler.fanout8529", "u_scheduler.fanout8530",
  "u_scheduler.fanout8531", "u_scheduler.fanout8532", "u_scheduler.fanout8533",
  "u_scheduler.fanout8534", "u_scheduler.fanout8535", "u_scheduler.fanout8536",
  "u_scheduler.fanout8537", "u_scheduler.fanout8538", "u_scheduler.fanout8539",
  "u_scheduler.fanout8540", "u_scheduler.fanout8541", "u_scheduler.fanout8542",
  "u_scheduler.fanout8543", "u_scheduler.fanout8544", "u_scheduler.fanout8545",
  "u_scheduler.fanout8546", "u_scheduler.fanout8547", "u_scheduler.fanout8567",
  "u_scheduler.fanout8568", "u_scheduler.fanout8569", "u_scheduler.fanout8570",
  "u_scheduler.fanout8571", "u_scheduler.fanout8572",
  "clktier3_1750", "eco2_repair1_clock_gate_1", "eco2_repair1_clock_gate_2",
  "eco2_repair1_clock_gate_7", "eco2_repair1_clock_leaf_3", "eco2_repair1_clock_leaf_4",
  "eco2_repair1_clock_leaf_5", "eco2_repair1_clock_leaf_6", "eco2_repair1_clock_leaf_8",
  "eco2_repair1_clock_leaf_9", "eco2_repair1_gate_skew_1", "eco2_repair1_gate_skew_10",
  "eco2_repair1_gate_skew_11", "eco2_repair1_gate_skew_12", "eco2_repair1_gate_skew_13",
  "eco2_repair1_gate_skew_14", "eco2_repair1_gate_skew_15", "eco2_repair1_gate_skew_16",
  "eco2_repair1_gate_skew_17", "eco2_repair1_gate_skew_18", "eco2_repair1_gate_skew_19",
  "eco2_repair1_gate_skew_2", "eco2_repair1_gate_skew_20", "eco2_repair1_gate_skew_21",
  "eco2_repair1_gate_skew_22", "eco2_repair1_gate_skew_23", "eco2_repair1_gate_skew_24",
  "eco2_repair1_gate_skew_25", "eco2_repair1_gate_skew_26", "eco2_repair1_gate_skew_27",
  "eco2_repair1_gate_skew_3", "eco2_repair1_gate_skew_4", "eco2_repair1_gate_skew_5",
  "eco2_repair1_gate_skew_6", "eco2_repair1_gate_skew_7", "eco2_repair1_gate_skew_8",
  "eco2_repair1_gate_skew_9", "u_engine.replica.gate.latch_gate", "u_engine.samples._10789_",
  "u_engine.samples._10789__copy81", "u_engine.sequencer._4056_", "u_engine.sequencer._4059_",
  "u_engine.sequencer._4059__copy103", "u_engine.sequencer._4059__copy104",
  "u_engine.sequencer._4060_", "u_scheduler.bin_waiting[0]$_DFFE_PN0P_",
  "u_scheduler.bin_waiting[10]$_DFFE_PN0P_", "u_scheduler.bin_waiting[11]$_DFFE_PN0P_",
  "u_scheduler.bin_waiting[12]$_DFFE_PN0P_", "u_scheduler.bin_waiting[13]$_DFFE_PN0P_",
  "u_scheduler.bin_waiting[14]$_DFFE_PN0P_", "u_scheduler.bin_waiting[15]$_DFFE_PN0P_",
  "u_scheduler.bin_waiting[1]$_DFFE_PN0P_", "u_scheduler.bin_waiting[2]$_DFFE_PN0P_",
  "u_scheduler.bin_waiting[3]$_DFFE_PN0P_", "u_scheduler.bin_waiting[4]$_DFFE_PN0P_",
  "u_scheduler.bin_waiting[5]$_DFFE_PN0P_", "u_scheduler.bin_waiting[6]$_DFFE_PN0P_",
  "u_scheduler.bin_waiting[7]$_DFFE_PN0P_", "u_scheduler.bin_waiting[8]$_DFFE_PN0P_",
  "u_scheduler.bin_waiting[9]$_DFFE_PN0P_", "u_scheduler.clear_applied[0]$_DFF_PN0_",
  "u_scheduler.clear_applied[10]$_DFF_PN0_", "u_scheduler.clear_applied[11]$_DFF_PN0_",
  "u_scheduler.clear_applied[12]$_DFF_PN0_", "u_scheduler.clear_applied[13]$_DFF_PN0_",
  "u_scheduler.clear_applied[14]$_DFF_PN0_", "u_scheduler.clear_applied[15]$_DFF_PN0_",
  "u_scheduler.clear_applied[1]$_DFF_PN0_", "u_scheduler.clear_applied[2]$_DFF_PN0_",
  "u_scheduler.clear_applied[3]$_DFF_PN0_", "u_scheduler.clear_applied[4]$_DFF_PN0_",
  "u_scheduler.clear_applied[5]$_DFF_PN0_", "u_scheduler.clear_applied[6]$_DFF_PN0_",
  "u_scheduler.clear_applied[7]$_DFF_PN0_", "u_scheduler.clear_applied[8]$_DFF_PN0_",
  "u_scheduler.clear_applied[9]$_DFF_PN0_", "u_scheduler.drain_pipe[0]$_DFF_PN0_",
  "u_scheduler.drain_pipe[1]$_DFF_PN0_", "u_scheduler.drain_pipe[2]$_DFF_PN0_",
  "u_scheduler.rename_applied[0]$_DFF_PN0_", "u_scheduler.rename_applied[10]$_DFF_PN0_",
  "u_scheduler.rename_applied[11]$_DFF_PN0_", "u_scheduler.rename_applied[12]$_DFF_PN0_",
  "u_scheduler.rename_applied[13]$_DFF_PN0_", "u_scheduler.rename_applied[14]$_DFF_PN0_",
  "u_scheduler.rename_applied[15]$_DFF_PN0_", "u_scheduler.rename_applied[1]$_DFF_PN0_",
  "u_scheduler.rename_applied[2]$_DFF_PN0_", "u_scheduler.rename_applied[3]$_DFF_PN0_",
  "u_scheduler.rename_applied[4]$_DFF_PN0_", "u_scheduler.rename_applied[5]$_DFF_PN0_",
  "u_scheduler.rename_applied[6]$_DFF_PN0_", "u_scheduler.rename_applied[7]$_DFF_PN0_",
  "u_scheduler.rename_applied[8]$_DFF_PN0_", "u_scheduler.rename_applied[9]$_DFF_PN0_",
  "u_scheduler.take_drain$_DFF_PN0_", "u_scheduler.take_waiting$_DFF_PN0_"
]
reason = "release 1.3 changes only the pick's candidates and adds a waiting-bin register per slot, placed in free sites of release 1.2's layout and clocked from the scheduler's gate; the cells excepted are those that the functional stage removes (the old next-state logic of the changed registers), the new registers and the clock cells that give them leaves within reach (new leaf buffers, copies of the scheduler's clock gate), the rounds' gate-skew buffers with the start sinks behind them, and clock drivers sized up for slew"

# The cleared-enable hand-off, from the testbench's FIGURE line; the detection hand-off's goal is in the limits
[[goal]]
figure = "bench_max_abort_handoff_cycles"
max = 6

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
# Feed points where TopMetal2 straps at a 200 um pitch a net cross the TopMetal1 stripes
# (generated by scripts/ir_sources.py)
sources.VDD = [["TopMetal1", 57.96, 100.0], ["TopMetal1", 108.36, 100.0], ["TopMetal1", 158.76, 100.0], ["TopMetal1", 209.16, 100.0], ["TopMetal1", 259.56, 100.0], ["TopMetal1", 309.96, 100.0], ["TopMetal1", 360.36, 100.0], ["TopMetal1", 410.76, 100.0], ["TopMetal1", 461.16, 100.0], ["TopMetal1", 511.56, 100.0], ["TopMetal1", 561.96, 100.0], ["TopMetal1", 612.36, 100.0], ["TopMetal1", 662.76, 100.0], ["TopMetal1", 713.16, 100.0], ["TopMetal1", 763.56, 100.0], ["TopMetal1", 813.96, 100.0], ["TopMetal1", 864.36, 100.0], ["TopMetal1", 914.76, 100.0], ["TopMetal1", 965.16, 100.0], ["TopMetal1", 1015.56, 100.0], ["TopMetal1", 1065.96, 100.0], ["TopMetal1", 1116.36, 100.0], ["TopMetal1", 1166.76, 100.0], ["TopMetal1", 1217.16, 100.0], ["TopMetal1", 1267.56, 100.0], ["TopMetal1", 1317.96, 100.0], ["TopMetal1", 1368.36, 100.0], ["TopMetal1", 1418.76, 100.0], ["TopMetal1", 1469.16, 100.0], ["TopMetal1", 1519.56, 100.0], ["TopMetal1", 1569.96, 100.0], ["TopMetal1", 1620.36, 100.0], ["TopMetal1", 1670.76, 100.0], ["TopMetal1", 1721.16, 100.0], ["TopMetal1", 1771.56, 100.0], ["TopMetal1", 1821.96, 100.0], ["TopMetal1", 1872.36, 100.0], ["TopMetal1", 1922.76, 100.0], ["TopMetal1", 1973.16, 100.0], ["TopMetal1", 2023.56, 100.0], ["TopMetal1", 2073.96, 100.0], ["TopMetal1", 2124.36, 100.0], ["TopMetal1", 2174.76, 100.0], ["TopMetal1", 2225.16, 100.0], ["TopMetal1", 2275.56, 100.0], ["TopMetal1", 2325.96, 100.0], ["TopMetal1", 2376.36, 100.0], ["TopMetal1", 57.96, 300.0], ["TopMetal1", 108.36, 300.0], ["TopMetal1", 158.76, 300.0], ["TopMetal1", 209.16, 300.0], ["TopMetal1", 259.56, 300.0], ["TopMetal1", 309.96, 300.0], ["TopMetal1", 360.36, 300.0], ["TopMetal1", 410.76, 300.0], ["TopMetal1", 461.16, 300.0], ["TopMetal1", 511.56, 300.0], ["TopMetal1", 561.96, 300.0], ["TopMetal1", 612.36, 300.0], ["TopMetal1", 662.76, 300.0], ["TopMetal1", 713.16, 300.0], ["TopMetal1", 763.56, 300.0], ["TopMetal1", 813.96, 300.0], ["TopMetal1", 864.36, 300.0], ["TopMetal1", 914.76, 300.0], ["TopMetal1", 965.16, 300.0], ["TopMetal1", 1015.56, 300.0], ["TopMetal1", 1065.96, 300.0], ["TopMetal1", 1116.36, 300.0], ["TopMetal1", 1166.76, 300.0], ["TopMetal1", 1217.16, 300.0], ["TopMetal1", 1267.56, 300.0], ["TopMetal1", 1317.96, 300.0], ["TopMetal1", 1368.36, 300.0], ["TopMetal1", 1418.76, 300.0], ["TopMetal1", 1469.16, 300.0], ["TopMetal1", 1519.56, 300.0], ["TopMetal1", 1569.96, 300.0], ["TopMetal1", 1620.36, 300.0], ["TopMetal1", 1670.76, 300.0], ["TopMetal1", 1721.16, 300.0], ["TopMetal1", 1771.56, 300.0], ["TopMetal1", 1821.96, 300.0], ["TopMetal1", 1872.36, 300.0], ["TopMetal1", 1922.76, 300.0], ["TopMetal1", 1973.16, 300.0], ["TopMetal1", 2023.56, 300.0], ["TopMetal1", 2073.96, 300.0], ["TopMetal1", 2124.36, 300.0], ["TopMetal1", 2174.76, 300.0], ["TopMetal1", 2225.16, 300.0], ["TopMetal1", 2275.56, 300.0], ["TopMetal1", 2325.96, 300.0], ["TopMetal1", 2376.36, 300.0], ["TopMetal1", 57.96, 500.0], ["TopMetal1", 108.36, 500.0], ["TopMetal1", 158.76, 500.0], ["TopMetal1", 209.16, 500.0], ["TopMetal1", 259.56, 500.0], ["TopMetal1", 309.96, 500.0], ["TopMetal1", 360.36, 500.0], ["TopMetal1", 410.76, 500.0], ["TopMetal1", 461.16, 500.0], ["TopMetal1", 511.56, 500.0], ["TopMetal1", 561.96, 500.0], ["TopMetal1", 612.36, 500.0], ["TopMetal1", 662.76, 500.0], ["TopMetal1", 713.16, 500.0], ["TopMetal1", 763.56, 500.0], ["TopMetal1", 813.96, 500.0], ["TopMetal1", 864.36, 500.0], ["TopMetal1", 914.76, 500.0], ["TopMetal1", 965.16, 500.0], ["TopMetal1", 1015.56, 500.0], ["TopMetal1", 1065.96, 500.0], ["TopMetal1", 1116.36, 500.0], ["TopMetal1", 1166.76, 500.0], ["TopMetal1", 1217.16, 500.0], ["TopMetal1", 1267.56, 500.0], ["TopMetal1", 1317.96, 500.0], ["TopMetal1", 1368.36, 500.0], ["TopMetal1", 1418.76, 500.0], ["TopMetal1", 1469.16, 500.0], ["TopMetal1", 1519.56, 500.0], ["TopMetal1", 1569.96, 500.0], ["TopMetal1", 1620.36, 500.0], ["TopMetal1", 1670.76, 500.0], ["TopMetal1", 1721.16, 500.0], ["TopMetal1", 1771.56, 500.0], ["TopMetal1", 1821.96, 500.0], ["TopMetal1", 1872.36, 500.0], ["TopMetal1", 1922.76, 500.0], ["TopMetal1", 1973.16, 500.0], ["TopMetal1", 2023.56, 500.0], ["TopMetal1", 2073.96, 500.0], ["TopMetal1", 2124.36, 500.0], ["TopMetal1", 2174.76, 500.0], ["TopMetal1", 2225.16, 500.0], ["TopMetal1", 2275.56, 500.0], ["TopMetal1", 2325.96, 500.0], ["TopMetal1", 2376.36, 500.0], ["TopMetal1", 57.96, 700.0], ["TopMetal1", 108.36, 700.0], ["TopMetal1", 158.76, 700.0], ["TopMetal1", 209.16, 700.0], ["TopMetal1", 259.56, 700.0], ["TopMetal1", 309.96, 700.0], ["TopMetal1", 360.36, 700.0], ["TopMetal1", 410.76, 700.0], ["TopMetal1", 461.16, 700.0], ["TopMetal1", 511.56, 700.0], ["TopMetal1", 561.96, 700.0], ["TopMetal1", 612.36, 700.0], ["TopMetal1", 662.76, 700.0], ["TopMetal1", 713.16, 700.0], ["TopMetal1", 763.56, 700.0], ["TopMetal1", 813.96, 700.0], ["TopMetal1", 864.36, 700.0], ["TopMetal1", 914.76, 700.0], ["TopMetal1", 965.16, 700.0], ["TopMetal1", 1015.56, 700.0], ["TopMetal1", 1065.96, 700.0], ["TopMetal1", 1116.36, 700.0], ["TopMetal1", 1166.76, 700.0], ["TopMetal1", 1217.16, 700.0], ["TopMetal1", 1267.56, 700.0], ["TopMetal1", 1317.96, 700.0], ["TopMetal1", 1368.36, 700.0], ["TopMetal1", 1418.76, 700.0], ["TopMetal1", 1469.16, 700.0], ["TopMetal1", 1519.56, 700.0], ["TopMetal1", 1569.96, 700.0], ["TopMetal1", 1620.36, 700.0], ["TopMetal1", 1670.76, 700.0], ["TopMetal1", 1721.16, 700.0], ["TopMetal1", 1771.56, 700.0], ["TopMetal1", 1821.96, 700.0], ["TopMetal1", 1872.36, 700.0], ["TopMetal1", 1922.76, 700.0], ["TopMetal1", 1973.16, 700.0], ["TopMetal1", 2023.56, 700.0], ["TopMetal1", 2073.96, 700.0], ["TopMetal1", 2124.36, 700.0], ["TopMetal1", 2174.76, 700.0], ["TopMetal1", 2225.16, 700.0], ["TopMetal1", 2275.56, 700.0], ["TopMetal1", 2325.96, 700.0], ["TopMetal1", 2376.36, 700.0], ["TopMetal1", 57.96, 900.0], ["TopMetal1", 108.36, 900.0], ["TopMetal1", 158.76, 900.0], ["TopMetal1", 209.16, 900.0], ["TopMetal1", 259.56, 900.0], ["TopMetal1", 309.96, 900.0], ["TopMetal1", 360.36, 900.0], ["TopMetal1", 410.76, 900.0], ["TopMetal1", 461.16, 900.0], ["TopMetal1", 511.56, 900.0], ["TopMetal1", 561.96, 900.0], ["TopMetal1", 612.36, 900.0], ["TopMetal1", 662.76, 900.0], ["TopMetal1", 713.16, 900.0], ["TopMetal1", 763.56, 900.0], ["TopMetal1", 813.96, 900.0], ["TopMetal1", 864.36, 900.0], ["TopMetal1", 914.76, 900.0], ["TopMetal1", 965.16, 900.0], ["TopMetal1", 1015.56, 900.0], ["TopMetal1", 1065.96, 900.0], ["TopMetal1", 1116.36, 900.0], ["TopMetal1", 1166.76, 900.0], ["TopMetal1", 1217.16, 900.0], ["TopMetal1", 1267.56, 900.0], ["TopMetal1", 1317.96, 900.0], ["TopMetal1", 1368.36, 900.0], ["TopMetal1", 1418.76, 900.0], ["TopMetal1", 1469.16, 900.0], ["TopMetal1", 1519.56, 900.0], ["TopMetal1", 1569.96, 900.0], ["TopMetal1", 1620.36, 900.0], ["TopMetal1", 1670.76, 900.0], ["TopMetal1", 1721.16, 900.0], ["TopMetal1", 1771.56, 900.0], ["TopMetal1", 1821.96, 900.0], ["TopMetal1", 1872.36, 900.0], ["TopMetal1", 1922.76, 900.0], ["TopMetal1", 1973.16, 900.0], ["TopMetal1", 2023.56, 900.0], ["TopMetal1", 2073.96, 900.0], ["TopMetal1", 2124.36, 900.0], ["TopMetal1", 2174.76, 900.0], ["TopMetal1", 2225.16, 900.0], ["TopMetal1", 2275.56, 900.0], ["TopMetal1", 2325.96, 900.0], ["TopMetal1", 2376.36, 900.0], ["TopMetal1", 57.96, 1100.0], ["TopMetal1", 108.36, 1100.0], ["TopMetal1", 158.76, 1100.0], ["TopMetal1", 209.16, 1100.0], ["TopMetal1", 259.56, 1100.0], ["TopMetal1", 309.96, 1100.0], ["TopMetal1", 360.36, 1100.0], ["TopMetal1", 410.76, 1100.0], ["TopMetal1", 461.16, 1100.0], ["TopMetal1", 511.56, 1100.0], ["TopMetal1", 561.96, 1100.0], ["TopMetal1", 612.36, 1100.0], ["TopMetal1", 662.76, 1100.0], ["TopMetal1", 713.16, 1100.0], ["TopMetal1", 763.56, 1100.0], ["TopMetal1", 813.96, 1100.0], ["TopMetal1", 864.36, 1100.0], ["TopMetal1", 914.76, 1100.0], ["TopMetal1", 965.16, 1100.0], ["TopMetal1", 1015.56, 1100.0], ["TopMetal1", 1065.96, 1100.0], ["TopMetal1", 1116.36, 1100.0], ["TopMetal1", 1166.76, 1100.0], ["TopMetal1", 1217.16, 1100.0], ["TopMetal1", 1267.56, 1100.0], ["TopMetal1", 1317.96, 1100.0], ["TopMetal1", 1368.36, 1100.0], ["TopMetal1", 1418.76, 1100.0], ["TopMetal1", 1469.16, 1100.0], ["TopMetal1", 1519.56, 1100.0], ["TopMetal1", 1569.96, 1100.0], ["TopMetal1", 1620.36, 1100.0], ["TopMetal1", 1670.76, 1100.0], ["TopMetal1", 1721.16, 1100.0], ["TopMetal1", 1771.56, 1100.0], ["TopMetal1", 1821.96, 1100.0], ["TopMetal1", 1872.36, 1100.0], ["TopMetal1", 1922.76, 1100.0], ["TopMetal1", 1973.16, 1100.0], ["TopMetal1", 2023.56, 1100.0], ["TopMetal1", 2073.96, 1100.0], ["TopMetal1", 2124.36, 1100.0], ["TopMetal1", 2174.76, 1100.0], ["TopMetal1", 2225.16, 1100.0], ["TopMetal1", 2275.56, 1100.0], ["TopMetal1", 2325.96, 1100.0], ["TopMetal1", 2376.36, 1100.0], ["TopMetal1", 57.96, 1300.0], ["TopMetal1", 108.36, 1300.0], ["TopMetal1", 158.76, 1300.0], ["TopMetal1", 209.16, 1300.0], ["TopMetal1", 259.56, 1300.0], ["TopMetal1", 309.96, 1300.0], ["TopMetal1", 360.36, 1300.0], ["TopMetal1", 410.76, 1300.0], ["TopMetal1", 461.16, 1300.0], ["TopMetal1", 511.56, 1300.0], ["TopMetal1", 561.96, 1300.0], ["TopMetal1", 612.36, 1300.0], ["TopMetal1", 662.76, 1300.0], ["TopMetal1", 713.16, 1300.0], ["TopMetal1", 763.56, 1300.0], ["TopMetal1", 813.96, 1300.0], ["TopMetal1", 864.36, 1300.0], ["TopMetal1", 914.76, 1300.0], ["TopMetal1", 965.16, 1300.0], ["TopMetal1", 1015.56, 1300.0], ["TopMetal1", 1065.96, 1300.0], ["TopMetal1", 1116.36, 1300.0], ["TopMetal1", 1166.76, 1300.0], ["TopMetal1", 1217.16, 1300.0], ["TopMetal1", 1267.56, 1300.0], ["TopMetal1", 1317.96, 1300.0], ["TopMetal1", 1368.36, 1300.0], ["TopMetal1", 1418.76, 1300.0], ["TopMetal1", 1469.16, 1300.0], ["TopMetal1", 1519.56, 1300.0], ["TopMetal1", 1569.96, 1300.0], ["TopMetal1", 1620.36, 1300.0], ["TopMetal1", 1670.76, 1300.0], ["TopMetal1", 1721.16, 1300.0], ["TopMetal1", 1771.56, 1300.0], ["TopMetal1", 1821.96, 1300.0], ["TopMetal1", 1872.36, 1300.0], ["TopMetal1", 1922.76, 1300.0], ["TopMetal1", 1973.16, 1300.0], ["TopMetal1", 2023.56, 1300.0], ["TopMetal1", 2073.96, 1300.0], ["TopMetal1", 2124.36, 1300.0], ["TopMetal1", 2174.76, 1300.0], ["TopMetal1", 2225.16, 1300.0], ["TopMetal1", 2275.56, 1300.0], ["TopMetal1", 2325.96, 1300.0], ["TopMetal1", 2376.36, 1300.0], ["TopMetal1", 57.96, 1500.0], ["TopMetal1", 108.36, 1500.0], ["TopMetal1", 158.76, 1500.0], ["TopMetal1", 209.16, 1500.0], ["TopMetal1", 259.56, 1500.0], ["TopMetal1", 309.96, 1500.0], ["TopMetal1", 360.36, 1500.0], ["TopMetal1", 410.76, 1500.0], ["TopMetal1", 461.16, 1500.0], ["TopMetal1", 511.56, 1500.0], ["TopMetal1", 561.96, 1500.0], ["TopMetal1", 612.36, 1500.0], ["TopMetal1", 662.76, 1500.0], ["TopMetal1", 713.16, 1500.0], ["TopMetal1", 763.56, 1500.0], ["TopMetal1", 813.96, 1500.0], ["TopMetal1", 864.36, 1500.0], ["TopMetal1", 914.76, 1500.0], ["TopMetal1", 965.16, 1500.0], ["TopMetal1", 1015.56, 1500.0], ["TopMetal1", 1065.96, 1500.0], ["TopMetal1", 1116.36, 1500.0], ["TopMetal1", 1166.76, 1500.0], ["TopMetal1", 1217.16, 1500.0], ["TopMetal1", 1267.56, 1500.0], ["TopMetal1", 1317.96, 1500.0], ["TopMetal1", 1368.36, 1500.0], ["TopMetal1", 1418.76, 1500.0], ["TopMetal1", 1469.16, 1500.0], ["TopMetal1", 1519.56, 1500.0], ["TopMetal1", 1569.96, 1500.0], ["TopMetal1", 1620.36, 1500.0], ["TopMetal1", 1670.76, 1500.0], ["TopMetal1", 1721.16, 1500.0], ["TopMetal1", 1771.56, 1500.0], ["TopMetal1", 1821.96, 1500.0], ["TopMetal1", 1872.36, 1500.0], ["TopMetal1", 1922.76, 1500.0], ["TopMetal1", 1973.16, 1500.0], ["TopMetal1", 2023.56, 1500.0], ["TopMetal1", 2073.96, 1500.0], ["TopMetal1", 2124.36, 1500.0], ["TopMetal1", 2174.76, 1500.0], ["TopMetal1", 2225.16, 1500.0], ["TopMetal1", 2275.56, 1500.0], ["TopMetal1", 2325.96, 1500.0], ["TopMetal1", 2376.36, 1500.0]]
sources.VSS = [["TopMetal1", 32.76, 200.0], ["TopMetal1", 83.16, 200.0], ["TopMetal1", 133.56, 200.0], ["TopMetal1", 183.96, 200.0], ["TopMetal1", 234.36, 200.0], ["TopMetal1", 284.76, 200.0], ["TopMetal1", 335.16, 200.0], ["TopMetal1", 385.56, 200.0], ["TopMetal1", 435.96, 200.0], ["TopMetal1", 486.36, 200.0], ["TopMetal1", 536.76, 200.0], ["TopMetal1", 587.16, 200.0], ["TopMetal1", 637.56, 200.0], ["TopMetal1", 687.96, 200.0], ["TopMetal1", 738.36, 200.0], ["TopMetal1", 788.76, 200.0], ["TopMetal1", 839.16, 200.0], ["TopMetal1", 889.56, 200.0], ["TopMetal1", 939.96, 200.0], ["TopMetal1", 990.36, 200.0], ["TopMetal1", 1040.76, 200.0], ["TopMetal1", 1091.16, 200.0], ["TopMetal1", 1141.56, 200.0], ["TopMetal1", 1191.96, 200.0], ["TopMetal1", 1242.36, 200.0], ["TopMetal1", 1292.76, 200.0], ["TopMetal1", 1343.16, 200.0], ["TopMetal1", 1393.56, 200.0], ["TopMetal1", 1443.96, 200.0], ["TopMetal1", 1494.36, 200.0], ["TopMetal1", 1544.76, 200.0], ["TopMetal1", 1595.16, 200.0], ["TopMetal1", 1645.56, 200.0], ["TopMetal1", 1695.96, 200.0], ["TopMetal1", 1746.36, 200.0], ["TopMetal1", 1796.76, 200.0], ["TopMetal1", 1847.16, 200.0], ["TopMetal1", 1897.56, 200.0], ["TopMetal1", 1947.96, 200.0], ["TopMetal1", 1998.36, 200.0], ["TopMetal1", 2048.76, 200.0], ["TopMetal1", 2099.16, 200.0], ["TopMetal1", 2149.56, 200.0], ["TopMetal1", 2199.96, 200.0], ["TopMetal1", 2250.36, 200.0], ["TopMetal1", 2300.76, 200.0], ["TopMetal1", 2351.16, 200.0], ["TopMetal1", 2401.56, 200.0], ["TopMetal1", 32.76, 400.0], ["TopMetal1", 83.16, 400.0], ["TopMetal1", 133.56, 400.0], ["TopMetal1", 183.96, 400.0], ["TopMetal1", 234.36, 400.0], ["TopMetal1", 284.76, 400.0], ["TopMetal1", 335.16, 400.0], ["TopMetal1", 385.56, 400.0], ["TopMetal1", 435.96, 400.0], ["TopMetal1", 486.36, 400.0], ["TopMetal1", 536.76, 400.0], ["TopMetal1", 587.16, 400.0], ["TopMetal1", 637.56, 400.0], ["TopMetal1", 687.96, 400.0], ["TopMetal1", 738.36, 400.0], ["TopMetal1", 788.76, 400.0], ["TopMetal1", 839.16, 400.0], ["TopMetal1", 889.56, 400.0], ["TopMetal1", 939.96, 400.0], ["TopMetal1", 990.36, 400.0], ["TopMetal1", 1040.76, 400.0], ["TopMetal1", 1091.16, 400.0], ["TopMetal1", 1141.56, 400.0], ["TopMetal1", 1191.96, 400.0], ["TopMetal1", 1242.36, 400.0], ["TopMetal1", 1292.76, 400.0], ["TopMetal1", 1343.16, 400.0], ["TopMetal1", 1393.56, 400.0], ["TopMetal1", 1443.96, 400.0], ["TopMetal1", 1494.36, 400.0], ["TopMetal1", 1544.76, 400.0], ["TopMetal1", 1595.16, 400.0], ["TopMetal1", 1645.56, 400.0], ["TopMetal1", 1695.96, 400.0], ["TopMetal1", 1746.36, 400.0], ["TopMetal1", 1796.76, 400.0], ["TopMetal1", 1847.16, 400.0], ["TopMetal1", 1897.56, 400.0], ["TopMetal1", 1947.96, 400.0], ["TopMetal1", 1998.36, 400.0], ["TopMetal1", 2048.76, 400.0], ["TopMetal1", 2099.16, 400.0], ["TopMetal1", 2149.56, 400.0], ["TopMetal1", 2199.96, 400.0], ["TopMetal1", 2250.36, 400.0], ["TopMetal1", 2300.76, 400.0], ["TopMetal1", 2351.16, 400.0], ["TopMetal1", 2401.56, 400.0], ["TopMetal1", 32.76, 600.0], ["TopMetal1", 83.16, 600.0], ["TopMetal1", 133.56, 600.0], ["TopMetal1", 183.96, 600.0], ["TopMetal1", 234.36, 600.0], ["TopMetal1", 284.76, 600.0], ["TopMetal1", 335.16, 600.0], ["TopMetal1", 385.56, 600.0], ["TopMetal1", 435.96, 600.0], ["TopMetal1", 486.36, 600.0], ["TopMetal1", 536.76, 600.0], ["TopMetal1", 587.16, 600.0], ["TopMetal1", 637.56, 600.0], ["TopMetal1", 687.96, 600.0], ["TopMetal1", 738.36, 600.0], ["TopMetal1", 788.76, 600.0], ["TopMetal1", 839.16, 600.0], ["TopMetal1", 889.56, 600.0], ["TopMetal1", 939.96, 600.0], ["TopMetal1", 990.36, 600.0], ["TopMetal1", 1040.76, 600.0], ["TopMetal1", 1091.16, 600.0], ["TopMetal1", 1141.56, 600.0], ["TopMetal1", 1191.96, 600.0], ["TopMetal1", 1242.36, 600.0], ["TopMetal1", 1292.76, 600.0], ["TopMetal1", 1343.16, 600.0], ["TopMetal1", 1393.56, 600.0], ["TopMetal1", 1443.96, 600.0], ["TopMetal1", 1494.36, 600.0], ["TopMetal1", 1544.76, 600.0], ["TopMetal1", 1595.16, 600.0], ["TopMetal1", 1645.56, 600.0], ["TopMetal1", 1695.96, 600.0], ["TopMetal1", 1746.36, 600.0], ["TopMetal1", 1796.76, 600.0], ["TopMetal1", 1847.16, 600.0], ["TopMetal1", 1897.56, 600.0], ["TopMetal1", 1947.96, 600.0], ["TopMetal1", 1998.36, 600.0], ["TopMetal1", 2048.76, 600.0], ["TopMetal1", 2099.16, 600.0], ["TopMetal1", 2149.56, 600.0], ["TopMetal1", 2199.96, 600.0], ["TopMetal1", 2250.36, 600.0], ["TopMetal1", 2300.76, 600.0], ["TopMetal1", 2351.16, 600.0], ["TopMetal1", 2401.56, 600.0], ["TopMetal1", 32.76, 800.0], ["TopMetal1", 83.16, 800.0], ["TopMetal1", 133.56, 800.0], ["TopMetal1", 183.96, 800.0], ["TopMetal1", 234.36, 800.0], ["TopMetal1", 284.76, 800.0], ["TopMetal1", 335.16, 800.0], ["TopMetal1", 385.56, 800.0], ["TopMetal1", 435.96, 800.0], ["TopMetal1", 486.36, 800.0], ["TopMetal1", 536.76, 800.0], ["TopMetal1", 587.16, 800.0], ["TopMetal1", 637.56, 800.0], ["TopMetal1", 687.96, 800.0], ["TopMetal1", 738.36, 800.0], ["TopMetal1", 788.76, 800.0], ["TopMetal1", 839.16, 800.0], ["TopMetal1", 889.56, 800.0], ["TopMetal1", 939.96, 800.0], ["TopMetal1", 990.36, 800.0], ["TopMetal1", 1040.76, 800.0], ["TopMetal1", 1091.16, 800.0], ["TopMetal1", 1141.56, 800.0], ["TopMetal1", 1191.96, 800.0], ["TopMetal1", 1242.36, 800.0], ["TopMetal1", 1292.76, 800.0], ["TopMetal1", 1343.16, 800.0], ["TopMetal1", 1393.56, 800.0], ["TopMetal1", 1443.96, 800.0], ["TopMetal1", 1494.36, 800.0], ["TopMetal1", 1544.76, 800.0], ["TopMetal1", 1595.16, 800.0], ["TopMetal1", 1645.56, 800.0], ["TopMetal1", 1695.96, 800.0], ["TopMetal1", 1746.36, 800.0], ["TopMetal1", 1796.76, 800.0], ["TopMetal1", 1847.16, 800.0], ["TopMetal1", 1897.56, 800.0], ["TopMetal1", 1947.96, 800.0], ["TopMetal1", 1998.36, 800.0], ["TopMetal1", 2048.76, 800.0], ["TopMetal1", 2099.16, 800.0], ["TopMetal1", 2149.56, 800.0], ["TopMetal1", 2199.96, 800.0], ["TopMetal1", 2250.36, 800.0], ["TopMetal1", 2300.76, 800.0], ["TopMetal1", 2351.16, 800.0], ["TopMetal1", 2401.56, 800.0], ["TopMetal1", 32.76, 1000.0], ["TopMetal1", 83.16, 1000.0], ["TopMetal1", 133.56, 1000.0], ["TopMetal1", 183.96, 1000.0], ["TopMetal1", 234.36, 1000.0], ["TopMetal1", 284.76, 1000.0], ["TopMetal1", 335.16, 1000.0], ["TopMetal1", 385.56, 1000.0], ["TopMetal1", 435.96, 1000.0], ["TopMetal1", 486.36, 1000.0], ["TopMetal1", 536.76, 1000.0], ["TopMetal1", 587.16, 1000.0], ["TopMetal1", 637.56, 1000.0], ["TopMetal1", 687.96, 1000.0], ["TopMetal1", 738.36, 1000.0], ["TopMetal1", 788.76, 1000.0], ["TopMetal1", 839.16, 1000.0], ["TopMetal1", 889.56, 1000.0], ["TopMetal1", 939.96, 1000.0], ["TopMetal1", 990.36, 1000.0], ["TopMetal1", 1040.76, 1000.0], ["TopMetal1", 1091.16, 1000.0], ["TopMetal1", 1141.56, 1000.0], ["TopMetal1", 1191.96, 1000.0], ["TopMetal1", 1242.36, 1000.0], ["TopMetal1", 1292.76, 1000.0], ["TopMetal1", 1343.16, 1000.0], ["TopMetal1", 1393.56, 1000.0], ["TopMetal1", 1443.96, 1000.0], ["TopMetal1", 1494.36, 1000.0], ["TopMetal1", 1544.76, 1000.0], ["TopMetal1", 1595.16, 1000.0], ["TopMetal1", 1645.56, 1000.0], ["TopMetal1", 1695.96, 1000.0], ["TopMetal1", 1746.36, 1000.0], ["TopMetal1", 1796.76, 1000.0], ["TopMetal1", 1847.16, 1000.0], ["TopMetal1", 1897.56, 1000.0], ["TopMetal1", 1947.96, 1000.0], ["TopMetal1", 1998.36, 1000.0], ["TopMetal1", 2048.76, 1000.0], ["TopMetal1", 2099.16, 1000.0], ["TopMetal1", 2149.56, 1000.0], ["TopMetal1", 2199.96, 1000.0], ["TopMetal1", 2250.36, 1000.0], ["TopMetal1", 2300.76, 1000.0], ["TopMetal1", 2351.16, 1000.0], ["TopMetal1", 2401.56, 1000.0], ["TopMetal1", 32.76, 1200.0], ["TopMetal1", 83.16, 1200.0], ["TopMetal1", 133.56, 1200.0], ["TopMetal1", 183.96, 1200.0], ["TopMetal1", 234.36, 1200.0], ["TopMetal1", 284.76, 1200.0], ["TopMetal1", 335.16, 1200.0], ["TopMetal1", 385.56, 1200.0], ["TopMetal1", 435.96, 1200.0], ["TopMetal1", 486.36, 1200.0], ["TopMetal1", 536.76, 1200.0], ["TopMetal1", 587.16, 1200.0], ["TopMetal1", 637.56, 1200.0], ["TopMetal1", 687.96, 1200.0], ["TopMetal1", 738.36, 1200.0], ["TopMetal1", 788.76, 1200.0], ["TopMetal1", 839.16, 1200.0], ["TopMetal1", 889.56, 1200.0], ["TopMetal1", 939.96, 1200.0], ["TopMetal1", 990.36, 1200.0], ["TopMetal1", 1040.76, 1200.0], ["TopMetal1", 1091.16, 1200.0], ["TopMetal1", 1141.56, 1200.0], ["TopMetal1", 1191.96, 1200.0], ["TopMetal1", 1242.36, 1200.0], ["TopMetal1", 1292.76, 1200.0], ["TopMetal1", 1343.16, 1200.0], ["TopMetal1", 1393.56, 1200.0], ["TopMetal1", 1443.96, 1200.0], ["TopMetal1", 1494.36, 1200.0], ["TopMetal1", 1544.76, 1200.0], ["TopMetal1", 1595.16, 1200.0], ["TopMetal1", 1645.56, 1200.0], ["TopMetal1", 1695.96, 1200.0], ["TopMetal1", 1746.36, 1200.0], ["TopMetal1", 1796.76, 1200.0], ["TopMetal1", 1847.16, 1200.0], ["TopMetal1", 1897.56, 1200.0], ["TopMetal1", 1947.96, 1200.0], ["TopMetal1", 1998.36, 1200.0], ["TopMetal1", 2048.76, 1200.0], ["TopMetal1", 2099.16, 1200.0], ["TopMetal1", 2149.56, 1200.0], ["TopMetal1", 2199.96, 1200.0], ["TopMetal1", 2250.36, 1200.0], ["TopMetal1", 2300.76, 1200.0], ["TopMetal1", 2351.16, 1200.0], ["TopMetal1", 2401.56, 1200.0], ["TopMetal1", 32.76, 1400.0], ["TopMetal1", 83.16, 1400.0], ["TopMetal1", 133.56, 1400.0], ["TopMetal1", 183.96, 1400.0], ["TopMetal1", 234.36, 1400.0], ["TopMetal1", 284.76, 1400.0], ["TopMetal1", 335.16, 1400.0], ["TopMetal1", 385.56, 1400.0], ["TopMetal1", 435.96, 1400.0], ["TopMetal1", 486.36, 1400.0], ["TopMetal1", 536.76, 1400.0], ["TopMetal1", 587.16, 1400.0], ["TopMetal1", 637.56, 1400.0], ["TopMetal1", 687.96, 1400.0], ["TopMetal1", 738.36, 1400.0], ["TopMetal1", 788.76, 1400.0], ["TopMetal1", 839.16, 1400.0], ["TopMetal1", 889.56, 1400.0], ["TopMetal1", 939.96, 1400.0], ["TopMetal1", 990.36, 1400.0], ["TopMetal1", 1040.76, 1400.0], ["TopMetal1", 1091.16, 1400.0], ["TopMetal1", 1141.56, 1400.0], ["TopMetal1", 1191.96, 1400.0], ["TopMetal1", 1242.36, 1400.0], ["TopMetal1", 1292.76, 1400.0], ["TopMetal1", 1343.16, 1400.0], ["TopMetal1", 1393.56, 1400.0], ["TopMetal1", 1443.96, 1400.0], ["TopMetal1", 1494.36, 1400.0], ["TopMetal1", 1544.76, 1400.0], ["TopMetal1", 1595.16, 1400.0], ["TopMetal1", 1645.56, 1400.0], ["TopMetal1", 1695.96, 1400.0], ["TopMetal1", 1746.36, 1400.0], ["TopMetal1", 1796.76, 1400.0], ["TopMetal1", 1847.16, 1400.0], ["TopMetal1", 1897.56, 1400.0], ["TopMetal1", 1947.96, 1400.0], ["TopMetal1", 1998.36, 1400.0], ["TopMetal1", 2048.76, 1400.0], ["TopMetal1", 2099.16, 1400.0], ["TopMetal1", 2149.56, 1400.0], ["TopMetal1", 2199.96, 1400.0], ["TopMetal1", 2250.36, 1400.0], ["TopMetal1", 2300.76, 1400.0], ["TopMetal1", 2351.16, 1400.0], ["TopMetal1", 2401.56, 1400.0], ["TopMetal1", 32.76, 1600.0], ["TopMetal1", 83.16, 1600.0], ["TopMetal1", 133.56, 1600.0], ["TopMetal1", 183.96, 1600.0], ["TopMetal1", 234.36, 1600.0], ["TopMetal1", 284.76, 1600.0], ["TopMetal1", 335.16, 1600.0], ["TopMetal1", 385.56, 1600.0], ["TopMetal1", 435.96, 1600.0], ["TopMetal1", 486.36, 1600.0], ["TopMetal1", 536.76, 1600.0], ["TopMetal1", 587.16, 1600.0], ["TopMetal1", 637.56, 1600.0], ["TopMetal1", 687.96, 1600.0], ["TopMetal1", 738.36, 1600.0], ["TopMetal1", 788.76, 1600.0], ["TopMetal1", 839.16, 1600.0], ["TopMetal1", 889.56, 1600.0], ["TopMetal1", 939.96, 1600.0], ["TopMetal1", 990.36, 1600.0], ["TopMetal1", 1040.76, 1600.0], ["TopMetal1", 1091.16, 1600.0], ["TopMetal1", 1141.56, 1600.0], ["TopMetal1", 1191.96, 1600.0], ["TopMetal1", 1242.36, 1600.0], ["TopMetal1", 1292.76, 1600.0], ["TopMetal1", 1343.16, 1600.0], ["TopMetal1", 1393.56, 1600.0], ["TopMetal1", 1443.96, 1600.0], ["TopMetal1", 1494.36, 1600.0], ["TopMetal1", 1544.76, 1600.0], ["TopMetal1", 1595.16, 1600.0], ["TopMetal1", 1645.56, 1600.0], ["TopMetal1", 1695.96, 1600.0], ["TopMetal1", 1746.36, 1600.0], ["TopMetal1", 1796.76, 1600.0], ["TopMetal1", 1847.16, 1600.0], ["TopMetal1", 1897.56, 1600.0], ["TopMetal1", 1947.96, 1600.0], ["TopMetal1", 1998.36, 1600.0], ["TopMetal1", 2048.76, 1600.0], ["TopMetal1", 2099.16, 1600.0], ["TopMetal1", 2149.56, 1600.0], ["TopMetal1", 2199.96, 1600.0], ["TopMetal1", 2250.36, 1600.0], ["TopMetal1", 2300.76, 1600.0], ["TopMetal1", 2351.16, 1600.0], ["TopMetal1", 2401.56, 1600.0]]

# Committed hand-off views, regenerated by make views-commit, against those that make views has just built
[[rebuilt]]
committed = "views/release_1_3/adwa_acq.lef"
built = "build/eco2/views/adwa_acq.lef"

[[rebuilt]]
committed = "views/release_1_3/adwa_acq_*.lib"
built = "build/eco2/views/adwa_acq_*.lib"
