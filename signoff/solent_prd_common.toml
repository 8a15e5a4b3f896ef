include = "signoff/solent_prd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/solent_prd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/solent_prd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The fault run binds a stuck-at cell into the kit's SRAM model, which reaches
# inside the design, so it stays out of the main bench and its netlist runs.
[[extra_bench]]
top = "solent_prd_tb"
files = ["tb/solent_prd_tb.sv", "tb/sram_fault.sv"]
plusargs = ["+test=bist_fault +fault_macros=810"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["rpt_data[0]", "rpt_data[1]", "rpt_data[2]", "rpt_data[3]", "rpt_data[4]", "rpt_data[5]", "rpt_data[6]", "rpt_data[7]", "rpt_data[8]", "rpt_data[9]"]
reason = "bits 9 to 0 of both report words are 0 by the report format (specification, Report word)"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tuser[4]"]
reason = "the stream's ignored and reserved fields, not read (specification, Stream fields)"

# The shift mode only shifts the chains and is not searched for crossings, so
# the reset needs no entry of its own there (an entry for it matched nothing
# in run S1).
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins; each reaches only reset_sync or sync_2ff chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req"]
reason = "ring request into the core half through u_ring_bridge.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack"]
reason = "core acknowledge into the ring node through u_ring_node.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write", "u_ring_node.addr", "u_ring_node.wdata"]
reason = "write and addr loaded before req rises and wdata with it, all held until the acknowledge; the core takes them two clk periods after u_req_sync first samples req, and set_max_delay bounds each to one period"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.err", "u_ring_bridge.rdata"]
reason = "answer held while ack is high and read only after the synchronized ack"

[[coverage.exclude]]
module = "peak_stage"
text = ["if (insert_skid) begin"]
reason = "at LANES = 3 two lanes wrap past k = 255, so EXTRA is 0, skid_load is tied low and insert_skid never rises"

[[coverage.exclude]]
module = "mbist"
text = ["if (late_busy) begin"]
reason = "core_busy is low at the accepting edge, and in PREPARE hold already gates pair_valid off; every other term of core_busy is fed only through pair_valid, so core_busy cannot rise in PREPARE (argued from the RTL, not proved)"

[[coverage.exclude]]
module = "timing_lane"
text = ["default: twiddle = 11'd0;"]
reason = "the table index is m or 64 - m with m below 64, so it never exceeds 64"
