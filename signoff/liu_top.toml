include = "signoff/liu_top.limits.toml"
design = "designs/liu_top.json"

# Built on the updated kit from synthesis, on the partition's views, and
# judged on the kit update's corners (build/kit_update, make kit-update).
[vars]
sram_lib = "build/lib"
pair_build = "build/liu_lane_pair"
top_build = "build/liu_top"
kit_update = "build/kit_update"

[files]
synth = "$top_build/1_2_yosys.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

# Liberty without the banned cells, and the extraction rules with the raised
# wire capacitance
[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "$kit_update/rcx_patterns.rules"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
  "$kit_update/lib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib",
]

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "$kit_update/rcx_patterns.rules"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
  "$kit_update/lib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib",
]

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "$kit_update/rcx_patterns.rules"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
  "$kit_update/lib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib",
]

[[mode]]
name = "func"
sdc = ["constraints/liu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/liu_top.shift.sdc"]

# scan ports carry nothing in operation, but the scan flops still check them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the hardened partition, placed six times
[[macro]]
name = "liu_lane_pair"
lef = "$pair_build/liu_lane_pair.lef"
gds = "$pair_build/6_final.gds"
lib = { slow = "$pair_build/liu_lane_pair_slow.lib", typical = "$pair_build/liu_lane_pair_typical.lib", fast = "$pair_build/liu_lane_pair_fast.lib" }

# SRAM macros inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$sram_lib/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$sram_lib/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched in the layout, with the top's own flops after pair 5 and ending at the scan outputs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan links that follow pair 5 or cross between clock branches of the top, open while the clock is low, so that such a link holds for half a cycle in shift"

# Synthesis keeps the alignment controller's per-lane arrays as one vector each
# (count[0][0] to count[0][83], miss[0][0] to miss[5][7]) and merges the two
# equal epoch registers of each pair, so these have no register of the same
# name to be proved against.
[[retimed]]
registers = ["u_align.count", "u_align.miss", "channel_epoch", "align_epoch"]
reason = "the controller's counter and miss arrays are vectors in the netlist, and each pair's two epoch registers are one"

# Six more runs of the top bench, beyond the twelve that the design's JSON may list: line
# errors that the receive lane descrambles into a Sync or Scrambler State block type, Sync
# words missing on one lane at a time, and counter reads with clear on both slots of a pair.
# They are judged by coverage and mutants, not by bench.
[[extra_bench]]
top = "liu_tb"
files = ["model/liu_ref_pkg.sv", "tb/liu_bench_pkg.sv", "tb/liu_tb.sv"]
plusargs = [
  "+test=damaged_sync",
  "+test=damaged_state_type",
  "+test=control_read_as_state",
  "+test=control_read_as_sync",
  "+test=sync_miss",
  "+test=counter_clear",
]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each taken only by its own two-flop synchroniser"

# configuration crossing, one transaction at a time
[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*acknowledge_toggle", "*cfg_down", "*cfg_seen", "*core_down", "*core_seen"]
reason = "request and acknowledge toggles and the reset handshake flags, each into its own two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["*held_op", "*held_address", "*held_wdata", "*held_clear", "*held_status", "*held_rdata"]
reason = "command fields and read data are held from before their toggle until the other side has taken them, and are captured on the synchronised toggle"

# The chip feeds the unit from flip-chip bumps on a 40 um pitch, VDD and VSS
# alternating along both axes. The chip's array is not aligned to the unit, so
# it is taken as centred on the die. Each bump's 16 um pad stands on the M9
# straps of its own net, and the sources are points every 4 um along those
# straps under each pad. The points below are written by
# scripts/bump_sources.tcl from the top's grid; run it again when M9 moves.
[power]
workload = "test=workload"
# the measured stream of the workload run (60 whole 67-cycle periods after
# 200 rows), not its bring-up and register reads
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
sources.VDD = [
  ["M9", 30.080, 11.380], ["M9", 30.080, 15.380], ["M9", 30.080, 19.380], ["M9", 30.080, 23.380], 
  ["M9", 30.080, 27.380], ["M9", 24.080, 11.380], ["M9", 24.080, 15.380], ["M9", 24.080, 19.380], 
  ["M9", 24.080, 23.380], ["M9", 24.080, 27.380], ["M9", 18.080, 11.380], ["M9", 18.080, 15.380], 
  ["M9", 18.080, 19.380], ["M9", 18.080, 23.380], ["M9", 18.080, 27.380], ["M9", 30.080, 91.380], 
  ["M9", 30.080, 95.380], ["M9", 30.080, 99.380], ["M9", 30.080, 103.380], 
  ["M9", 30.080, 107.380], ["M9", 24.080, 91.380], ["M9", 24.080, 95.380], 
  ["M9", 24.080, 99.380], ["M9", 24.080, 103.380], ["M9", 24.080, 107.380], 
  ["M9", 18.080, 91.380], ["M9", 18.080, 95.380], ["M9", 18.080, 99.380], 
  ["M9", 18.080, 103.380], ["M9", 18.080, 107.380], ["M9", 72.080, 51.380], 
  ["M9", 72.080, 55.380], ["M9", 72.080, 59.380], ["M9", 72.080, 63.380], ["M9", 72.080, 67.380], 
  ["M9", 66.080, 51.380], ["M9", 66.080, 55.380], ["M9", 66.080, 59.380], ["M9", 66.080, 63.380], 
  ["M9", 66.080, 67.380], ["M9", 60.080, 51.380], ["M9", 60.080, 55.380], ["M9", 60.080, 59.380], 
  ["M9", 60.080, 63.380], ["M9", 60.080, 67.380], ["M9", 72.080, 131.380], 
  ["M9", 72.080, 135.380], ["M9", 72.080, 139.380], ["M9", 72.080, 143.380], 
  ["M9", 72.080, 147.380], ["M9", 66.080, 131.380], ["M9", 66.080, 135.380], 
  ["M9", 66.080, 139.380], ["M9", 66.080, 143.380], ["M9", 66.080, 147.380], 
  ["M9", 60.080, 131.380], ["M9", 60.080, 135.380], ["M9", 60.080, 139.380], 
  ["M9", 60.080, 143.380], ["M9", 60.080, 147.380], ["M9", 108.080, 11.380], 
  ["M9", 108.080, 15.380], ["M9", 108.080, 19.380], ["M9", 108.080, 23.380], 
  ["M9", 108.080, 27.380], ["M9", 102.080, 11.380], ["M9", 102.080, 15.380], 
  ["M9", 102.080, 19.380], ["M9", 102.080, 23.380], ["M9", 102.080, 27.380], 
  ["M9", 108.080, 91.380], ["M9", 108.080, 95.380], ["M9", 108.080, 99.380], 
  ["M9", 108.080, 103.380], ["M9", 108.080, 107.380], ["M9", 102.080, 91.380], 
  ["M9", 102.080, 95.380], ["M9", 102.080, 99.380], ["M9", 102.080, 103.380], 
  ["M9", 102.080, 107.380], ["M9", 150.080, 51.380], ["M9", 150.080, 55.380], 
  ["M9", 150.080, 59.380], ["M9", 150.080, 63.380], ["M9", 150.080, 67.380], 
  ["M9", 144.080, 51.380], ["M9", 144.080, 55.380], ["M9", 144.080, 59.380], 
  ["M9", 144.080, 63.380], ["M9", 144.080, 67.380], ["M9", 138.080, 51.380], 
  ["M9", 138.080, 55.380], ["M9", 138.080, 59.380], ["M9", 138.080, 63.380], 
  ["M9", 138.080, 67.380], ["M9", 150.080, 131.380], ["M9", 150.080, 135.380], 
  ["M9", 150.080, 139.380], ["M9", 150.080, 143.380], ["M9", 150.080, 147.380], 
  ["M9", 144.080, 131.380], ["M9", 144.080, 135.380], ["M9", 144.080, 139.380], 
  ["M9", 144.080, 143.380], ["M9", 144.080, 147.380], ["M9", 138.080, 131.380], 
  ["M9", 138.080, 135.380], ["M9", 138.080, 139.380], ["M9", 138.080, 143.380], 
  ["M9", 138.080, 147.380], ["M9", 192.080, 11.380], ["M9", 192.080, 15.380], 
  ["M9", 192.080, 19.380], ["M9", 192.080, 23.380], ["M9", 192.080, 27.380], 
  ["M9", 186.080, 11.380], ["M9", 186.080, 15.380], ["M9", 186.080, 19.380], 
  ["M9", 186.080, 23.380], ["M9", 186.080, 27.380], ["M9", 180.080, 11.380], 
  ["M9", 180.080, 15.380], ["M9", 180.080, 19.380], ["M9", 180.080, 23.380], 
  ["M9", 180.080, 27.380], ["M9", 192.080, 91.380], ["M9", 192.080, 95.380], 
  ["M9", 192.080, 99.380], ["M9", 192.080, 103.380], ["M9", 192.080, 107.380], 
  ["M9", 186.080, 91.380], ["M9", 186.080, 95.380], ["M9", 186.080, 99.380], 
  ["M9", 186.080, 103.380], ["M9", 186.080, 107.380], ["M9", 180.080, 91.380], 
  ["M9", 180.080, 95.380], ["M9", 180.080, 99.380], ["M9", 180.080, 103.380], 
  ["M9", 180.080, 107.380], ["M9", 228.080, 51.380], ["M9", 228.080, 55.380], 
  ["M9", 228.080, 59.380], ["M9", 228.080, 63.380], ["M9", 228.080, 67.380], 
  ["M9", 222.080, 51.380], ["M9", 222.080, 55.380], ["M9", 222.080, 59.380], 
  ["M9", 222.080, 63.380], ["M9", 222.080, 67.380], ["M9", 228.080, 131.380], 
  ["M9", 228.080, 135.380], ["M9", 228.080, 139.380], ["M9", 228.080, 143.380], 
  ["M9", 228.080, 147.380], ["M9", 222.080, 131.380], ["M9", 222.080, 135.380], 
  ["M9", 222.080, 139.380], ["M9", 222.080, 143.380], ["M9", 222.080, 147.380], 
  ["M9", 270.080, 11.380], ["M9", 270.080, 15.380], ["M9", 270.080, 19.380], 
  ["M9", 270.080, 23.380], ["M9", 270.080, 27.380], ["M9", 264.080, 11.380], 
  ["M9", 264.080, 15.380], ["M9", 264.080, 19.380], ["M9", 264.080, 23.380], 
  ["M9", 264.080, 27.380], ["M9", 258.080, 11.380], ["M9", 258.080, 15.380], 
  ["M9", 258.080, 19.380], ["M9", 258.080, 23.380], ["M9", 258.080, 27.380], 
  ["M9", 270.080, 91.380], ["M9", 270.080, 95.380], ["M9", 270.080, 99.380], 
  ["M9", 270.080, 103.380], ["M9", 270.080, 107.380], ["M9", 264.080, 91.380], 
  ["M9", 264.080, 95.380], ["M9", 264.080, 99.380], ["M9", 264.080, 103.380], 
  ["M9", 264.080, 107.380], ["M9", 258.080, 91.380], ["M9", 258.080, 95.380], 
  ["M9", 258.080, 99.380], ["M9", 258.080, 103.380], ["M9", 258.080, 107.380], 
  ["M9", 312.080, 51.380], ["M9", 312.080, 55.380], ["M9", 312.080, 59.380], 
  ["M9", 312.080, 63.380], ["M9", 312.080, 67.380], ["M9", 306.080, 51.380], 
  ["M9", 306.080, 55.380], ["M9", 306.080, 59.380], ["M9", 306.080, 63.380], 
  ["M9", 306.080, 67.380], ["M9", 300.080, 51.380], ["M9", 300.080, 55.380], 
  ["M9", 300.080, 59.380], ["M9", 300.080, 63.380], ["M9", 300.080, 67.380], 
  ["M9", 312.080, 131.380], ["M9", 312.080, 135.380], ["M9", 312.080, 139.380], 
  ["M9", 312.080, 143.380], ["M9", 312.080, 147.380], ["M9", 306.080, 131.380], 
  ["M9", 306.080, 135.380], ["M9", 306.080, 139.380], ["M9", 306.080, 143.380], 
  ["M9", 306.080, 147.380], ["M9", 300.080, 131.380], ["M9", 300.080, 135.380], 
  ["M9", 300.080, 139.380], ["M9", 300.080, 143.380], ["M9", 300.080, 147.380], 
  ["M9", 348.080, 11.380], ["M9", 348.080, 15.380], ["M9", 348.080, 19.380], 
  ["M9", 348.080, 23.380], ["M9", 348.080, 27.380], ["M9", 342.080, 11.380], 
  ["M9", 342.080, 15.380], ["M9", 342.080, 19.380], ["M9", 342.080, 23.380], 
  ["M9", 342.080, 27.380], ["M9", 348.080, 91.380], ["M9", 348.080, 95.380], 
  ["M9", 348.080, 99.380], ["M9", 348.080, 103.380], ["M9", 348.080, 107.380], 
  ["M9", 342.080, 91.380], ["M9", 342.080, 95.380], ["M9", 342.080, 99.380], 
  ["M9", 342.080, 103.380], ["M9", 342.080, 107.380], ["M9", 390.080, 51.380], 
  ["M9", 390.080, 55.380], ["M9", 390.080, 59.380], ["M9", 390.080, 63.380], 
  ["M9", 390.080, 67.380], ["M9", 384.080, 51.380], ["M9", 384.080, 55.380], 
  ["M9", 384.080, 59.380], ["M9", 384.080, 63.380], ["M9", 384.080, 67.380], 
  ["M9", 378.080, 51.380], ["M9", 378.080, 55.380], ["M9", 378.080, 59.380], 
  ["M9", 378.080, 63.380], ["M9", 378.080, 67.380], ["M9", 390.080, 131.380], 
  ["M9", 390.080, 135.380], ["M9", 390.080, 139.380], ["M9", 390.080, 143.380], 
  ["M9", 390.080, 147.380], ["M9", 384.080, 131.380], ["M9", 384.080, 135.380], 
  ["M9", 384.080, 139.380], ["M9", 384.080, 143.380], ["M9", 384.080, 147.380], 
  ["M9", 378.080, 131.380], ["M9", 378.080, 135.380], ["M9", 378.080, 139.380], 
  ["M9", 378.080, 143.380], ["M9", 378.080, 147.380], ["M9", 432.080, 11.380], 
  ["M9", 432.080, 15.380], ["M9", 432.080, 19.380], ["M9", 432.080, 23.380], 
  ["M9", 432.080, 27.380], ["M9", 426.080, 11.380], ["M9", 426.080, 15.380], 
  ["M9", 426.080, 19.380], ["M9", 426.080, 23.380], ["M9", 426.080, 27.380], 
  ["M9", 420.080, 11.380], ["M9", 420.080, 15.380], ["M9", 420.080, 19.380], 
  ["M9", 420.080, 23.380], ["M9", 420.080, 27.380], ["M9", 432.080, 91.380], 
  ["M9", 432.080, 95.380], ["M9", 432.080, 99.380], ["M9", 432.080, 103.380], 
  ["M9", 432.080, 107.380], ["M9", 426.080, 91.380], ["M9", 426.080, 95.380], 
  ["M9", 426.080, 99.380], ["M9", 426.080, 103.380], ["M9", 426.080, 107.380], 
  ["M9", 420.080, 91.380], ["M9", 420.080, 95.380], ["M9", 420.080, 99.380], 
  ["M9", 420.080, 103.380], ["M9", 420.080, 107.380], ["M9", 468.080, 51.380], 
  ["M9", 468.080, 55.380], ["M9", 468.080, 59.380], ["M9", 468.080, 63.380], 
  ["M9", 468.080, 67.380], ["M9", 462.080, 51.380], ["M9", 462.080, 55.380], 
  ["M9", 462.080, 59.380], ["M9", 462.080, 63.380], ["M9", 462.080, 67.380], 
  ["M9", 468.080, 131.380], ["M9", 468.080, 135.380], ["M9", 468.080, 139.380], 
  ["M9", 468.080, 143.380], ["M9", 468.080, 147.380], ["M9", 462.080, 131.380], 
  ["M9", 462.080, 135.380], ["M9", 462.080, 139.380], ["M9", 462.080, 143.380], 
  ["M9", 462.080, 147.380], ["M9", 510.080, 11.380], ["M9", 510.080, 15.380], 
  ["M9", 510.080, 19.380], ["M9", 510.080, 23.380], ["M9", 510.080, 27.380], 
  ["M9", 504.080, 11.380], ["M9", 504.080, 15.380], ["M9", 504.080, 19.380], 
  ["M9", 504.080, 23.380], ["M9", 504.080, 27.380], ["M9", 498.080, 11.380], 
  ["M9", 498.080, 15.380], ["M9", 498.080, 19.380], ["M9", 498.080, 23.380], 
  ["M9", 498.080, 27.380], ["M9", 510.080, 91.380], ["M9", 510.080, 95.380], 
  ["M9", 510.080, 99.380], ["M9", 510.080, 103.380], ["M9", 510.080, 107.380], 
  ["M9", 504.080, 91.380], ["M9", 504.080, 95.380], ["M9", 504.080, 99.380], 
  ["M9", 504.080, 103.380], ["M9", 504.080, 107.380], ["M9", 498.080, 91.380], 
  ["M9", 498.080, 95.380], ["M9", 498.080, 99.380], ["M9", 498.080, 103.380], 
  ["M9", 498.080, 107.380], ["M9", 552.080, 51.380], ["M9", 552.080, 55.380], 
  ["M9", 552.080, 59.380], ["M9", 552.080, 63.380], ["M9", 552.080, 67.380], 
  ["M9", 546.080, 51.380], ["M9", 546.080, 55.380], ["M9", 546.080, 59.380], 
  ["M9", 546.080, 63.380], ["M9", 546.080, 67.380], ["M9", 540.080, 51.380], 
  ["M9", 540.080, 55.380], ["M9", 540.080, 59.380], ["M9", 540.080, 63.380], 
  ["M9", 540.080, 67.380], ["M9", 552.080, 131.380], ["M9", 552.080, 135.380], 
  ["M9", 552.080, 139.380], ["M9", 552.080, 143.380], ["M9", 552.080, 147.380], 
  ["M9", 546.080, 131.380], ["M9", 546.080, 135.380], ["M9", 546.080, 139.380], 
  ["M9", 546.080, 143.380], ["M9", 546.080, 147.380], ["M9", 540.080, 131.380], 
  ["M9", 540.080, 135.380], ["M9", 540.080, 139.380], ["M9", 540.080, 143.380], 
  ["M9", 540.080, 147.380], ["M9", 588.080, 11.380], ["M9", 588.080, 15.380], 
  ["M9", 588.080, 19.380], ["M9", 588.080, 23.380], ["M9", 588.080, 27.380], 
  ["M9", 582.080, 11.380], ["M9", 582.080, 15.380], ["M9", 582.080, 19.380], 
  ["M9", 582.080, 23.380], ["M9", 582.080, 27.380], ["M9", 588.080, 91.380], 
  ["M9", 588.080, 95.380], ["M9", 588.080, 99.380], ["M9", 588.080, 103.380], 
  ["M9", 588.080, 107.380], ["M9", 582.080, 91.380], ["M9", 582.080, 95.380], 
  ["M9", 582.080, 99.380], ["M9", 582.080, 103.380], ["M9", 582.080, 107.380], 
  ["M9", 630.080, 51.380], ["M9", 630.080, 55.380], ["M9", 630.080, 59.380], 
  ["M9", 630.080, 63.380], ["M9", 630.080, 67.380], ["M9", 624.080, 51.380], 
  ["M9", 624.080, 55.380], ["M9", 624.080, 59.380], ["M9", 624.080, 63.380], 
  ["M9", 624.080, 67.380], ["M9", 618.080, 51.380], ["M9", 618.080, 55.380], 
  ["M9", 618.080, 59.380], ["M9", 618.080, 63.380], ["M9", 618.080, 67.380], 
  ["M9", 630.080, 131.380], ["M9", 630.080, 135.380], ["M9", 630.080, 139.380], 
  ["M9", 630.080, 143.380], ["M9", 630.080, 147.380], ["M9", 624.080, 131.380], 
  ["M9", 624.080, 135.380], ["M9", 624.080, 139.380], ["M9", 624.080, 143.380], 
  ["M9", 624.080, 147.380], ["M9", 618.080, 131.380], ["M9", 618.080, 135.380], 
  ["M9", 618.080, 139.380], ["M9", 618.080, 143.380], ["M9", 618.080, 147.380], 
  ["M9", 672.080, 11.380], ["M9", 672.080, 15.380], ["M9", 672.080, 19.380], 
  ["M9", 672.080, 23.380], ["M9", 672.080, 27.380], ["M9", 666.080, 11.380], 
  ["M9", 666.080, 15.380], ["M9", 666.080, 19.380], ["M9", 666.080, 23.380], 
  ["M9", 666.080, 27.380], ["M9", 660.080, 11.380], ["M9", 660.080, 15.380], 
  ["M9", 660.080, 19.380], ["M9", 660.080, 23.380], ["M9", 660.080, 27.380], 
  ["M9", 672.080, 91.380], ["M9", 672.080, 95.380], ["M9", 672.080, 99.380], 
  ["M9", 672.080, 103.380], ["M9", 672.080, 107.380], ["M9", 666.080, 91.380], 
  ["M9", 666.080, 95.380], ["M9", 666.080, 99.380], ["M9", 666.080, 103.380], 
  ["M9", 666.080, 107.380], ["M9", 660.080, 91.380], ["M9", 660.080, 95.380], 
  ["M9", 660.080, 99.380], ["M9", 660.080, 103.380], ["M9", 660.080, 107.380], 
  ["M9", 708.080, 51.380], ["M9", 708.080, 55.380], ["M9", 708.080, 59.380], 
  ["M9", 708.080, 63.380], ["M9", 708.080, 67.380], ["M9", 702.080, 51.380], 
  ["M9", 702.080, 55.380], ["M9", 702.080, 59.380], ["M9", 702.080, 63.380], 
  ["M9", 702.080, 67.380], ["M9", 708.080, 131.380], ["M9", 708.080, 135.380], 
  ["M9", 708.080, 139.380], ["M9", 708.080, 143.380], ["M9", 708.080, 147.380], 
  ["M9", 702.080, 131.380], ["M9", 702.080, 135.380], ["M9", 702.080, 139.380], 
  ["M9", 702.080, 143.380], ["M9", 702.080, 147.380], ["M9", 750.080, 11.380], 
  ["M9", 750.080, 15.380], ["M9", 750.080, 19.380], ["M9", 750.080, 23.380], 
  ["M9", 750.080, 27.380], ["M9", 744.080, 11.380], ["M9", 744.080, 15.380], 
  ["M9", 744.080, 19.380], ["M9", 744.080, 23.380], ["M9", 744.080, 27.380], 
  ["M9", 738.080, 11.380], ["M9", 738.080, 15.380], ["M9", 738.080, 19.380], 
  ["M9", 738.080, 23.380], ["M9", 738.080, 27.380], ["M9", 750.080, 91.380], 
  ["M9", 750.080, 95.380], ["M9", 750.080, 99.380], ["M9", 750.080, 103.380], 
  ["M9", 750.080, 107.380], ["M9", 744.080, 91.380], ["M9", 744.080, 95.380], 
  ["M9", 744.080, 99.380], ["M9", 744.080, 103.380], ["M9", 744.080, 107.380], 
  ["M9", 738.080, 91.380], ["M9", 738.080, 95.380], ["M9", 738.080, 99.380], 
  ["M9", 738.080, 103.380], ["M9", 738.080, 107.380]
]
sources.VSS = [
  ["M9", 33.080, 51.380], ["M9", 33.080, 55.380], ["M9", 33.080, 59.380], ["M9", 33.080, 63.380], 
  ["M9", 33.080, 67.380], ["M9", 27.080, 51.380], ["M9", 27.080, 55.380], ["M9", 27.080, 59.380], 
  ["M9", 27.080, 63.380], ["M9", 27.080, 67.380], ["M9", 21.080, 51.380], ["M9", 21.080, 55.380], 
  ["M9", 21.080, 59.380], ["M9", 21.080, 63.380], ["M9", 21.080, 67.380], 
  ["M9", 33.080, 131.380], ["M9", 33.080, 135.380], ["M9", 33.080, 139.380], 
  ["M9", 33.080, 143.380], ["M9", 33.080, 147.380], ["M9", 27.080, 131.380], 
  ["M9", 27.080, 135.380], ["M9", 27.080, 139.380], ["M9", 27.080, 143.380], 
  ["M9", 27.080, 147.380], ["M9", 21.080, 131.380], ["M9", 21.080, 135.380], 
  ["M9", 21.080, 139.380], ["M9", 21.080, 143.380], ["M9", 21.080, 147.380], 
  ["M9", 69.080, 11.380], ["M9", 69.080, 15.380], ["M9", 69.080, 19.380], ["M9", 69.080, 23.380], 
  ["M9", 69.080, 27.380], ["M9", 63.080, 11.380], ["M9", 63.080, 15.380], ["M9", 63.080, 19.380], 
  ["M9", 63.080, 23.380], ["M9", 63.080, 27.380], ["M9", 69.080, 91.380], ["M9", 69.080, 95.380], 
  ["M9", 69.080, 99.380], ["M9", 69.080, 103.380], ["M9", 69.080, 107.380], 
  ["M9", 63.080, 91.380], ["M9", 63.080, 95.380], ["M9", 63.080, 99.380], 
  ["M9", 63.080, 103.380], ["M9", 63.080, 107.380], ["M9", 111.080, 51.380], 
  ["M9", 111.080, 55.380], ["M9", 111.080, 59.380], ["M9", 111.080, 63.380], 
  ["M9", 111.080, 67.380], ["M9", 105.080, 51.380], ["M9", 105.080, 55.380], 
  ["M9", 105.080, 59.380], ["M9", 105.080, 63.380], ["M9", 105.080, 67.380], 
  ["M9", 99.080, 51.380], ["M9", 99.080, 55.380], ["M9", 99.080, 59.380], ["M9", 99.080, 63.380], 
  ["M9", 99.080, 67.380], ["M9", 111.080, 131.380], ["M9", 111.080, 135.380], 
  ["M9", 111.080, 139.380], ["M9", 111.080, 143.380], ["M9", 111.080, 147.380], 
  ["M9", 105.080, 131.380], ["M9", 105.080, 135.380], ["M9", 105.080, 139.380], 
  ["M9", 105.080, 143.380], ["M9", 105.080, 147.380], ["M9", 99.080, 131.380], 
  ["M9", 99.080, 135.380], ["M9", 99.080, 139.380], ["M9", 99.080, 143.380], 
  ["M9", 99.080, 147.380], ["M9", 153.080, 11.380], ["M9", 153.080, 15.380], 
  ["M9", 153.080, 19.380], ["M9", 153.080, 23.380], ["M9", 153.080, 27.380], 
  ["M9", 147.080, 11.380], ["M9", 147.080, 15.380], ["M9", 147.080, 19.380], 
  ["M9", 147.080, 23.380], ["M9", 147.080, 27.380], ["M9", 141.080, 11.380], 
  ["M9", 141.080, 15.380], ["M9", 141.080, 19.380], ["M9", 141.080, 23.380], 
  ["M9", 141.080, 27.380], ["M9", 153.080, 91.380], ["M9", 153.080, 95.380], 
  ["M9", 153.080, 99.380], ["M9", 153.080, 103.380], ["M9", 153.080, 107.380], 
  ["M9", 147.080, 91.380], ["M9", 147.080, 95.380], ["M9", 147.080, 99.380], 
  ["M9", 147.080, 103.380], ["M9", 147.080, 107.380], ["M9", 141.080, 91.380], 
  ["M9", 141.080, 95.380], ["M9", 141.080, 99.380], ["M9", 141.080, 103.380], 
  ["M9", 141.080, 107.380], ["M9", 189.080, 51.380], ["M9", 189.080, 55.380], 
  ["M9", 189.080, 59.380], ["M9", 189.080, 63.380], ["M9", 189.080, 67.380], 
  ["M9", 183.080, 51.380], ["M9", 183.080, 55.380], ["M9", 183.080, 59.380], 
  ["M9", 183.080, 63.380], ["M9", 183.080, 67.380], ["M9", 189.080, 131.380], 
  ["M9", 189.080, 135.380], ["M9", 189.080, 139.380], ["M9", 189.080, 143.380], 
  ["M9", 189.080, 147.380], ["M9", 183.080, 131.380], ["M9", 183.080, 135.380], 
  ["M9", 183.080, 139.380], ["M9", 183.080, 143.380], ["M9", 183.080, 147.380], 
  ["M9", 231.080, 11.380], ["M9", 231.080, 15.380], ["M9", 231.080, 19.380], 
  ["M9", 231.080, 23.380], ["M9", 231.080, 27.380], ["M9", 225.080, 11.380], 
  ["M9", 225.080, 15.380], ["M9", 225.080, 19.380], ["M9", 225.080, 23.380], 
  ["M9", 225.080, 27.380], ["M9", 219.080, 11.380], ["M9", 219.080, 15.380], 
  ["M9", 219.080, 19.380], ["M9", 219.080, 23.380], ["M9", 219.080, 27.380], 
  ["M9", 231.080, 91.380], ["M9", 231.080, 95.380], ["M9", 231.080, 99.380], 
  ["M9", 231.080, 103.380], ["M9", 231.080, 107.380], ["M9", 225.080, 91.380], 
  ["M9", 225.080, 95.380], ["M9", 225.080, 99.380], ["M9", 225.080, 103.380], 
  ["M9", 225.080, 107.380], ["M9", 219.080, 91.380], ["M9", 219.080, 95.380], 
  ["M9", 219.080, 99.380], ["M9", 219.080, 103.380], ["M9", 219.080, 107.380], 
  ["M9", 273.080, 51.380], ["M9", 273.080, 55.380], ["M9", 273.080, 59.380], 
  ["M9", 273.080, 63.380], ["M9", 273.080, 67.380], ["M9", 267.080, 51.380], 
  ["M9", 267.080, 55.380], ["M9", 267.080, 59.380], ["M9", 267.080, 63.380], 
  ["M9", 267.080, 67.380], ["M9", 261.080, 51.380], ["M9", 261.080, 55.380], 
  ["M9", 261.080, 59.380], ["M9", 261.080, 63.380], ["M9", 261.080, 67.380], 
  ["M9", 273.080, 131.380], ["M9", 273.080, 135.380], ["M9", 273.080, 139.380], 
  ["M9", 273.080, 143.380], ["M9", 273.080, 147.380], ["M9", 267.080, 131.380], 
  ["M9", 267.080, 135.380], ["M9", 267.080, 139.380], ["M9", 267.080, 143.380], 
  ["M9", 267.080, 147.380], ["M9", 261.080, 131.380], ["M9", 261.080, 135.380], 
  ["M9", 261.080, 139.380], ["M9", 261.080, 143.380], ["M9", 261.080, 147.380], 
  ["M9", 309.080, 11.380], ["M9", 309.080, 15.380], ["M9", 309.080, 19.380], 
  ["M9", 309.080, 23.380], ["M9", 309.080, 27.380], ["M9", 303.080, 11.380], 
  ["M9", 303.080, 15.380], ["M9", 303.080, 19.380], ["M9", 303.080, 23.380], 
  ["M9", 303.080, 27.380], ["M9", 309.080, 91.380], ["M9", 309.080, 95.380], 
  ["M9", 309.080, 99.380], ["M9", 309.080, 103.380], ["M9", 309.080, 107.380], 
  ["M9", 303.080, 91.380], ["M9", 303.080, 95.380], ["M9", 303.080, 99.380], 
  ["M9", 303.080, 103.380], ["M9", 303.080, 107.380], ["M9", 351.080, 51.380], 
  ["M9", 351.080, 55.380], ["M9", 351.080, 59.380], ["M9", 351.080, 63.380], 
  ["M9", 351.080, 67.380], ["M9", 345.080, 51.380], ["M9", 345.080, 55.380], 
  ["M9", 345.080, 59.380], ["M9", 345.080, 63.380], ["M9", 345.080, 67.380], 
  ["M9", 339.080, 51.380], ["M9", 339.080, 55.380], ["M9", 339.080, 59.380], 
  ["M9", 339.080, 63.380], ["M9", 339.080, 67.380], ["M9", 351.080, 131.380], 
  ["M9", 351.080, 135.380], ["M9", 351.080, 139.380], ["M9", 351.080, 143.380], 
  ["M9", 351.080, 147.380], ["M9", 345.080, 131.380], ["M9", 345.080, 135.380], 
  ["M9", 345.080, 139.380], ["M9", 345.080, 143.380], ["M9", 345.080, 147.380], 
  ["M9", 339.080, 131.380], ["M9", 339.080, 135.380], ["M9", 339.080, 139.380], 
  ["M9", 339.080, 143.380], ["M9", 339.080, 147.380], ["M9", 393.080, 11.380], 
  ["M9", 393.080, 15.380], ["M9", 393.080, 19.380], ["M9", 393.080, 23.380], 
  ["M9", 393.080, 27.380], ["M9", 387.080, 11.380], ["M9", 387.080, 15.380], 
  ["M9", 387.080, 19.380], ["M9", 387.080, 23.380], ["M9", 387.080, 27.380], 
  ["M9", 381.080, 11.380], ["M9", 381.080, 15.380], ["M9", 381.080, 19.380], 
  ["M9", 381.080, 23.380], ["M9", 381.080, 27.380], ["M9", 393.080, 91.380], 
  ["M9", 393.080, 95.380], ["M9", 393.080, 99.380], ["M9", 393.080, 103.380], 
  ["M9", 393.080, 107.380], ["M9", 387.080, 91.380], ["M9", 387.080, 95.380], 
  ["M9", 387.080, 99.380], ["M9", 387.080, 103.380], ["M9", 387.080, 107.380], 
  ["M9", 381.080, 91.380], ["M9", 381.080, 95.380], ["M9", 381.080, 99.380], 
  ["M9", 381.080, 103.380], ["M9", 381.080, 107.380], ["M9", 429.080, 51.380], 
  ["M9", 429.080, 55.380], ["M9", 429.080, 59.380], ["M9", 429.080, 63.380], 
  ["M9", 429.080, 67.380], ["M9", 423.080, 51.380], ["M9", 423.080, 55.380], 
  ["M9", 423.080, 59.380], ["M9", 423.080, 63.380], ["M9", 423.080, 67.380], 
  ["M9", 429.080, 131.380], ["M9", 429.080, 135.380], ["M9", 429.080, 139.380], 
  ["M9", 429.080, 143.380], ["M9", 429.080, 147.380], ["M9", 423.080, 131.380], 
  ["M9", 423.080, 135.380], ["M9", 423.080, 139.380], ["M9", 423.080, 143.380], 
  ["M9", 423.080, 147.380], ["M9", 471.080, 11.380], ["M9", 471.080, 15.380], 
  ["M9", 471.080, 19.380], ["M9", 471.080, 23.380], ["M9", 471.080, 27.380], 
  ["M9", 465.080, 11.380], ["M9", 465.080, 15.380], ["M9", 465.080, 19.380], 
  ["M9", 465.080, 23.380], ["M9", 465.080, 27.380], ["M9", 459.080, 11.380], 
  ["M9", 459.080, 15.380], ["M9", 459.080, 19.380], ["M9", 459.080, 23.380], 
  ["M9", 459.080, 27.380], ["M9", 471.080, 91.380], ["M9", 471.080, 95.380], 
  ["M9", 471.080, 99.380], ["M9", 471.080, 103.380], ["M9", 471.080, 107.380], 
  ["M9", 465.080, 91.380], ["M9", 465.080, 95.380], ["M9", 465.080, 99.380], 
  ["M9", 465.080, 103.380], ["M9", 465.080, 107.380], ["M9", 459.080, 91.380], 
  ["M9", 459.080, 95.380], ["M9", 459.080, 99.380], ["M9", 459.080, 103.380], 
  ["M9", 459.080, 107.380], ["M9", 513.080, 51.380], ["M9", 513.080, 55.380], 
  ["M9", 513.080, 59.380], ["M9", 513.080, 63.380], ["M9", 513.080, 67.380], 
  ["M9", 507.080, 51.380], ["M9", 507.080, 55.380], ["M9", 507.080, 59.380], 
  ["M9", 507.080, 63.380], ["M9", 507.080, 67.380], ["M9", 501.080, 51.380], 
  ["M9", 501.080, 55.380], ["M9", 501.080, 59.380], ["M9", 501.080, 63.380], 
  ["M9", 501.080, 67.380], ["M9", 513.080, 131.380], ["M9", 513.080, 135.380], 
  ["M9", 513.080, 139.380], ["M9", 513.080, 143.380], ["M9", 513.080, 147.380], 
  ["M9", 507.080, 131.380], ["M9", 507.080, 135.380], ["M9", 507.080, 139.380], 
  ["M9", 507.080, 143.380], ["M9", 507.080, 147.380], ["M9", 501.080, 131.380], 
  ["M9", 501.080, 135.380], ["M9", 501.080, 139.380], ["M9", 501.080, 143.380], 
  ["M9", 501.080, 147.380], ["M9", 549.080, 11.380], ["M9", 549.080, 15.380], 
  ["M9", 549.080, 19.380], ["M9", 549.080, 23.380], ["M9", 549.080, 27.380], 
  ["M9", 543.080, 11.380], ["M9", 543.080, 15.380], ["M9", 543.080, 19.380], 
  ["M9", 543.080, 23.380], ["M9", 543.080, 27.380], ["M9", 549.080, 91.380], 
  ["M9", 549.080, 95.380], ["M9", 549.080, 99.380], ["M9", 549.080, 103.380], 
  ["M9", 549.080, 107.380], ["M9", 543.080, 91.380], ["M9", 543.080, 95.380], 
  ["M9", 543.080, 99.380], ["M9", 543.080, 103.380], ["M9", 543.080, 107.380], 
  ["M9", 591.080, 51.380], ["M9", 591.080, 55.380], ["M9", 591.080, 59.380], 
  ["M9", 591.080, 63.380], ["M9", 591.080, 67.380], ["M9", 585.080, 51.380], 
  ["M9", 585.080, 55.380], ["M9", 585.080, 59.380], ["M9", 585.080, 63.380], 
  ["M9", 585.080, 67.380], ["M9", 579.080, 51.380], ["M9", 579.080, 55.380], 
  ["M9", 579.080, 59.380], ["M9", 579.080, 63.380], ["M9", 579.080, 67.380], 
  ["M9", 591.080, 131.380], ["M9", 591.080, 135.380], ["M9", 591.080, 139.380], 
  ["M9", 591.080, 143.380], ["M9", 591.080, 147.380], ["M9", 585.080, 131.380], 
  ["M9", 585.080, 135.380], ["M9", 585.080, 139.380], ["M9", 585.080, 143.380], 
  ["M9", 585.080, 147.380], ["M9", 579.080, 131.380], ["M9", 579.080, 135.380], 
  ["M9", 579.080, 139.380], ["M9", 579.080, 143.380], ["M9", 579.080, 147.380], 
  ["M9", 633.080, 11.380], ["M9", 633.080, 15.380], ["M9", 633.080, 19.380], 
  ["M9", 633.080, 23.380], ["M9", 633.080, 27.380], ["M9", 627.080, 11.380], 
  ["M9", 627.080, 15.380], ["M9", 627.080, 19.380], ["M9", 627.080, 23.380], 
  ["M9", 627.080, 27.380], ["M9", 621.080, 11.380], ["M9", 621.080, 15.380], 
  ["M9", 621.080, 19.380], ["M9", 621.080, 23.380], ["M9", 621.080, 27.380], 
  ["M9", 633.080, 91.380], ["M9", 633.080, 95.380], ["M9", 633.080, 99.380], 
  ["M9", 633.080, 103.380], ["M9", 633.080, 107.380], ["M9", 627.080, 91.380], 
  ["M9", 627.080, 95.380], ["M9", 627.080, 99.380], ["M9", 627.080, 103.380], 
  ["M9", 627.080, 107.380], ["M9", 621.080, 91.380], ["M9", 621.080, 95.380], 
  ["M9", 621.080, 99.380], ["M9", 621.080, 103.380], ["M9", 621.080, 107.380], 
  ["M9", 669.080, 51.380], ["M9", 669.080, 55.380], ["M9", 669.080, 59.380], 
  ["M9", 669.080, 63.380], ["M9", 669.080, 67.380], ["M9", 663.080, 51.380], 
  ["M9", 663.080, 55.380], ["M9", 663.080, 59.380], ["M9", 663.080, 63.380], 
  ["M9", 663.080, 67.380], ["M9", 669.080, 131.380], ["M9", 669.080, 135.380], 
  ["M9", 669.080, 139.380], ["M9", 669.080, 143.380], ["M9", 669.080, 147.380], 
  ["M9", 663.080, 131.380], ["M9", 663.080, 135.380], ["M9", 663.080, 139.380], 
  ["M9", 663.080, 143.380], ["M9", 663.080, 147.380], ["M9", 711.080, 11.380], 
  ["M9", 711.080, 15.380], ["M9", 711.080, 19.380], ["M9", 711.080, 23.380], 
  ["M9", 711.080, 27.380], ["M9", 705.080, 11.380], ["M9", 705.080, 15.380], 
  ["M9", 705.080, 19.380], ["M9", 705.080, 23.380], ["M9", 705.080, 27.380], 
  ["M9", 699.080, 11.380], ["M9", 699.080, 15.380], ["M9", 699.080, 19.380], 
  ["M9", 699.080, 23.380], ["M9", 699.080, 27.380], ["M9", 711.080, 91.380], 
  ["M9", 711.080, 95.380], ["M9", 711.080, 99.380], ["M9", 711.080, 103.380], 
  ["M9", 711.080, 107.380], ["M9", 705.080, 91.380], ["M9", 705.080, 95.380], 
  ["M9", 705.080, 99.380], ["M9", 705.080, 103.380], ["M9", 705.080, 107.380], 
  ["M9", 699.080, 91.380], ["M9", 699.080, 95.380], ["M9", 699.080, 99.380], 
  ["M9", 699.080, 103.380], ["M9", 699.080, 107.380], ["M9", 753.080, 51.380], 
  ["M9", 753.080, 55.380], ["M9", 753.080, 59.380], ["M9", 753.080, 63.380], 
  ["M9", 753.080, 67.380], ["M9", 747.080, 51.380], ["M9", 747.080, 55.380], 
  ["M9", 747.080, 59.380], ["M9", 747.080, 63.380], ["M9", 747.080, 67.380], 
  ["M9", 741.080, 51.380], ["M9", 741.080, 55.380], ["M9", 741.080, 59.380], 
  ["M9", 741.080, 63.380], ["M9", 741.080, 67.380], ["M9", 753.080, 131.380], 
  ["M9", 753.080, 135.380], ["M9", 753.080, 139.380], ["M9", 753.080, 143.380], 
  ["M9", 753.080, 147.380], ["M9", 747.080, 131.380], ["M9", 747.080, 135.380], 
  ["M9", 747.080, 139.380], ["M9", 747.080, 143.380], ["M9", 747.080, 147.380], 
  ["M9", 741.080, 131.380], ["M9", 741.080, 135.380], ["M9", 741.080, 139.380], 
  ["M9", 741.080, 143.380], ["M9", 741.080, 147.380]
]
