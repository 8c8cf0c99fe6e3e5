include = "signoff/acp.limits.toml"
design = "designs/acp.json"

# -D stage=4_place judges the placed database while the flow ends there; -D layout=FOLDER judges
# a top kept elsewhere, and -D slice=FOLDER with -D slice_signoff=FOLDER the slice that it holds
[vars]
stage = "6_final"
layout = "build/acp"
slice = "build/acp_slice"
slice_signoff = "build/signoff/acp_slice"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/$stage.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/acp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acp/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/acp/func.sdc", "flow/acp/bist.sdc"]

# The design's bench already holds its twelve runs, so BIST on a faulty SRAM runs apart.
# tests/cases/bist_fault expects fail bit 7, which this SRAM sets.
[[extra_bench]]
top = "acp_tb"
files = ["tb/acp_tb.sv"]
plusargs = ["+test=bist_fault +sram_stuck=u_slice1.u_context_pipeline.u_bank1 +sram_stuck_bit=93"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# views of the routed partition, written by flow/acp/slice_views.tcl, its GDS, and its own
# sign-off run's report
[[macro]]
name = "acp_slice"
lef = "$layout/views/acp_slice.lef"
lib = { slow = "$layout/views/acp_slice_slow.lib", typical = "$layout/views/acp_slice_typical.lib", fast = "$layout/views/acp_slice_fast.lib" }
gds = "$slice/6_final.gds"
report = "$slice_signoff/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the top's flops are swapped for scan flops at the floorplan and stitched into chains 16 to 19 after global placement"

# clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.command_request*", "u_command_engine.command_acknowledge*", "u_command_engine.clk_busy*", "u_command_engine.clk_ready*"]
gated_by = ["u_reset_control.core_rst_n"]
reason = "request, acknowledge, busy and clk-ready levels of the APB command handshake, each into a two-stage synchronizer; the clk side's synchronizer is cleared by the stretched core reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.u_operation.q*", "u_apb_slave.u_index.q*", "u_apb_slave.g_wdata*", "u_command_engine.u_result.q*"]
reason = "operands are held while the request is up and taken on the synchronized request; the result is held until the synchronized acknowledge has loaded RDATA"

# scan data into the slices, used only in shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "bist"]
reason = "outside shift the slices' scan enable is low, so nothing on scan_in is ever captured"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through their own two-stage reset synchronizers"

[[allow]]
what = "constant_output"
names = ["crd_data[12]", "crd_data[13]", "crd_data[14]", "crd_data[15]", "crd_data[16]", "crd_data[17]", "crd_data[18]", "crd_data[19]", "crd_data[20]"]
reason = "reserved bits of the credit update, always 0"

[[allow]]
what = "unread_input"
names = ["evt_data[0]", "evt_data[1]", "evt_data[2]", "evt_data[3]", "evt_data[4]", "evt_data[5]", "evt_data[6]", "evt_data[7]", "evt_data[8]", "evt_data[9]", "evt_data[10]", "evt_data[11]", "evt_data[12]", "evt_data[13]", "evt_data[14]"]
reason = "reserved bits of the event word, ignored"

# bumps
# 16 um pads on a 50 um grid, 9 columns and 4 rows over the 450 um die, VDD where column and
# row add up to an even number. Each pad feeds the two M9 straps of its net that run under it,
# at three points along the pad.
[power]
sources.VDD = [
  ["M9", 22.5, 19], ["M9", 22.5, 25], ["M9", 22.5, 31], ["M9", 32.5, 19], ["M9", 32.5, 25], ["M9", 32.5, 31],
  ["M9", 22.5, 119], ["M9", 22.5, 125], ["M9", 22.5, 131], ["M9", 32.5, 119], ["M9", 32.5, 125], ["M9", 32.5, 131],
  ["M9", 72.5, 69], ["M9", 72.5, 75], ["M9", 72.5, 81], ["M9", 82.5, 69], ["M9", 82.5, 75], ["M9", 82.5, 81],
  ["M9", 72.5, 169], ["M9", 72.5, 175], ["M9", 72.5, 181], ["M9", 82.5, 169], ["M9", 82.5, 175], ["M9", 82.5, 181],
  ["M9", 122.5, 19], ["M9", 122.5, 25], ["M9", 122.5, 31], ["M9", 132.5, 19], ["M9", 132.5, 25], ["M9", 132.5, 31],
  ["M9", 122.5, 119], ["M9", 122.5, 125], ["M9", 122.5, 131], ["M9", 132.5, 119], ["M9", 132.5, 125], ["M9", 132.5, 131],
  ["M9", 172.5, 69], ["M9", 172.5, 75], ["M9", 172.5, 81], ["M9", 182.5, 69], ["M9", 182.5, 75], ["M9", 182.5, 81],
  ["M9", 172.5, 169], ["M9", 172.5, 175], ["M9", 172.5, 181], ["M9", 182.5, 169], ["M9", 182.5, 175], ["M9", 182.5, 181],
  ["M9", 222.5, 19], ["M9", 222.5, 25], ["M9", 222.5, 31], ["M9", 232.5, 19], ["M9", 232.5, 25], ["M9", 232.5, 31],
  ["M9", 222.5, 119], ["M9", 222.5, 125], ["M9", 222.5, 131], ["M9", 232.5, 119], ["M9", 232.5, 125], ["M9", 232.5, 131],
  ["M9", 272.5, 69], ["M9", 272.5, 75], ["M9", 272.5, 81], ["M9", 282.5, 69], ["M9", 282.5, 75], ["M9", 282.5, 81],
  ["M9", 272.5, 169], ["M9", 272.5, 175], ["M9", 272.5, 181], ["M9", 282.5, 169], ["M9", 282.5, 175], ["M9", 282.5, 181],
  ["M9", 322.5, 19], ["M9", 322.5, 25], ["M9", 322.5, 31], ["M9", 332.5, 19], ["M9", 332.5, 25], ["M9", 332.5, 31],
  ["M9", 322.5, 119], ["M9", 322.5, 125], ["M9", 322.5, 131], ["M9", 332.5, 119], ["M9", 332.5, 125], ["M9", 332.5, 131],
  ["M9", 372.5, 69], ["M9", 372.5, 75], ["M9", 372.5, 81], ["M9", 382.5, 69], ["M9", 382.5, 75], ["M9", 382.5, 81],
  ["M9", 372.5, 169], ["M9", 372.5, 175], ["M9", 372.5, 181], ["M9", 382.5, 169], ["M9", 382.5, 175], ["M9", 382.5, 181],
  ["M9", 422.5, 19], ["M9", 422.5, 25], ["M9", 422.5, 31], ["M9", 432.5, 19], ["M9", 432.5, 25], ["M9", 432.5, 31],
  ["M9", 422.5, 119], ["M9", 422.5, 125], ["M9", 422.5, 131], ["M9", 432.5, 119], ["M9", 432.5, 125], ["M9", 432.5, 131],
]
sources.VSS = [
  ["M9", 17.5, 69], ["M9", 17.5, 75], ["M9", 17.5, 81], ["M9", 27.5, 69], ["M9", 27.5, 75], ["M9", 27.5, 81],
  ["M9", 17.5, 169], ["M9", 17.5, 175], ["M9", 17.5, 181], ["M9", 27.5, 169], ["M9", 27.5, 175], ["M9", 27.5, 181],
  ["M9", 67.5, 19], ["M9", 67.5, 25], ["M9", 67.5, 31], ["M9", 77.5, 19], ["M9", 77.5, 25], ["M9", 77.5, 31],
  ["M9", 67.5, 119], ["M9", 67.5, 125], ["M9", 67.5, 131], ["M9", 77.5, 119], ["M9", 77.5, 125], ["M9", 77.5, 131],
  ["M9", 117.5, 69], ["M9", 117.5, 75], ["M9", 117.5, 81], ["M9", 127.5, 69], ["M9", 127.5, 75], ["M9", 127.5, 81],
  ["M9", 117.5, 169], ["M9", 117.5, 175], ["M9", 117.5, 181], ["M9", 127.5, 169], ["M9", 127.5, 175], ["M9", 127.5, 181],
  ["M9", 167.5, 19], ["M9", 167.5, 25], ["M9", 167.5, 31], ["M9", 177.5, 19], ["M9", 177.5, 25], ["M9", 177.5, 31],
  ["M9", 167.5, 119], ["M9", 167.5, 125], ["M9", 167.5, 131], ["M9", 177.5, 119], ["M9", 177.5, 125], ["M9", 177.5, 131],
  ["M9", 217.5, 69], ["M9", 217.5, 75], ["M9", 217.5, 81], ["M9", 227.5, 69], ["M9", 227.5, 75], ["M9", 227.5, 81],
  ["M9", 217.5, 169], ["M9", 217.5, 175], ["M9", 217.5, 181], ["M9", 227.5, 169], ["M9", 227.5, 175], ["M9", 227.5, 181],
  ["M9", 267.5, 19], ["M9", 267.5, 25], ["M9", 267.5, 31], ["M9", 277.5, 19], ["M9", 277.5, 25], ["M9", 277.5, 31],
  ["M9", 267.5, 119], ["M9", 267.5, 125], ["M9", 267.5, 131], ["M9", 277.5, 119], ["M9", 277.5, 125], ["M9", 277.5, 131],
  ["M9", 317.5, 69], ["M9", 317.5, 75], ["M9", 317.5, 81], ["M9", 327.5, 69], ["M9", 327.5, 75], ["M9", 327.5, 81],
  ["M9", 317.5, 169], ["M9", 317.5, 175], ["M9", 317.5, 181], ["M9", 327.5, 169], ["M9", 327.5, 175], ["M9", 327.5, 181],
  ["M9", 367.5, 19], ["M9", 367.5, 25], ["M9", 367.5, 31], ["M9", 377.5, 19], ["M9", 377.5, 25], ["M9", 377.5, 31],
  ["M9", 367.5, 119], ["M9", 367.5, 125], ["M9", 367.5, 131], ["M9", 377.5, 119], ["M9", 377.5, 125], ["M9", 377.5, 131],
  ["M9", 417.5, 69], ["M9", 417.5, 75], ["M9", 417.5, 81], ["M9", 427.5, 69], ["M9", 427.5, 75], ["M9", 427.5, 81],
  ["M9", 417.5, 169], ["M9", 417.5, 175], ["M9", 417.5, 181], ["M9", 427.5, 169], ["M9", 427.5, 175], ["M9", 427.5, 181],
]
