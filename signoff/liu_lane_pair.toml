include = "signoff/liu_lane_pair.limits.toml"
design = "designs/liu_lane_pair.json"

# The layout is built on the updated kit from synthesis, so it is judged on
# the kit update's corners. Its Liberty without the banned cells and its
# scaled extraction rules are written into build/kit_update by make
# kit-update.
[vars]
sram_lib = "build/lib"
pair_build = "build/liu_lane_pair"
kit_update = "build/kit_update"

[files]
synth = "$pair_build/1_2_yosys.v"
odb = "$pair_build/6_final.odb"
gds = "$pair_build/6_final.gds"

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
sdc = ["constraints/liu_lane_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/liu_lane_pair.shift.sdc"]

# partition port budgets
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.020, 0.711]
output_ns = [0.0, 0.711]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "aln_*"
modes = ["func"]
input_ns = [0.020, 0.711]
output_ns = [0.0, 0.711]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.020, 0.711]
output_ns = [0.0, 0.711]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# centre-facing inputs leave the top's registers in shift too
[[timing.port]]
name = "row_in_*"
modes = ["shift"]
input_ns = [0.020, 3.0]

[[timing.port]]
name = "aln_*"
modes = ["shift"]
input_ns = [0.020, 3.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.020, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.020, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Power is pair 0's, in the top bench's workload run. The supply enters over
# the M5 straps, the partition's own supply pins, where the top's M6 straps join
# them.
[power]
workload = "test=workload"
# the measured stream of the workload run (60 whole 67-cycle periods after
# 200 rows), not its bring-up and register reads
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Six more runs of the top bench, beyond the twelve that the design's JSON may list: line
# errors that the receive lane descrambles into a Sync or Scrambler State block type, Sync
# words missing on one lane at a time, and counter reads with clear on both slots of a pair.
# They are judged by coverage and mutants, not by bench.
[[extra_bench]]
top = "liu_tb"
files = [
  "rtl/liu_cfg_cdc.sv",
  "rtl/liu_cfg_stream.sv",
  "rtl/liu_crc24_power.sv",
  "rtl/liu_crc24_scan.sv",
  "rtl/liu_crc24_state.sv",
  "rtl/liu_crc24_word.sv",
  "rtl/liu_reg_master.sv",
  "rtl/liu_reset_sync.sv",
  "rtl/liu_row_burst.sv",
  "rtl/liu_row_classify.sv",
  "rtl/liu_row_closers.sv",
  "rtl/liu_row_engine.sv",
  "rtl/liu_row_expand.sv",
  "rtl/liu_rule_match.sv",
  "rtl/liu_rule_mode.sv",
  "rtl/liu_rule_rank.sv",
  "rtl/liu_sync_2ff.sv",
  "rtl/liu_channel_stage.sv",
  "rtl/liu_top.sv",
  "rtl/liu_top_regs.sv",
  "model/liu_ref_pkg.sv",
  "tb/liu_bench_pkg.sv",
  "tb/liu_tb.sv",
]
plusargs = [
  "+test=damaged_sync",
  "+test=damaged_state_type",
  "+test=control_read_as_state",
  "+test=control_read_as_sync",
  "+test=sync_miss",
  "+test=counter_clear",
]

# SRAM macros: the kit's LEF, and Liberty copies without power groups, whose
# 1.5 mW an instance comes from the limits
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
reason = "scan flops replace the plain ones and the chains are stitched in the layout"
