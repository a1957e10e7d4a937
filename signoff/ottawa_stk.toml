# ----------------------------------------------------------------------
# ottawa_stk.toml   Sign-off configuration of the implemented block
# ----------------------------------------------------------------------

include  = "signoff/ottawa_stk.limits.toml"
design   = "design.json"

# The timing audit of the routed block (132,500 cells, both modes) ran
# past the default time-out of 60 minutes on a loaded machine.
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/final/final.def"
gds   = "build/flow/final/ottawa_stk.gds"

# ----------------------------------------------------------------------
# Abstract of release 1.1
# ----------------------------------------------------------------------

# The chip holds the abstract of release 1.1, so the outline, every pin
# and the M7 openings must stay as they are there.
[[rebuilt]]
committed = "flow/abstract.txt"
built     = "build/flow/final/abstract.txt"

# ----------------------------------------------------------------------
# Targets of release 1.5
# ----------------------------------------------------------------------

# The cell area stays within release 1.4's goal (21,835 um2), plus the
# 566 um2 that the mends of release 1.5 add at synthesis (43,692.8 to
# 44,258.5 um2 of cells and macros).
[[goal]]
figure = "cell_area_um2"
max    = 22401

# Power within 1% of release 1.4's 138.2 mW (run R61) on the same
# workload
[[goal]]
figure = "power_mw"
max    = 139.6

# Room under the 3% drop limit on each rail, as in release 1.2
[[goal]]
figure = "ir_drop_pct"
max    = 2.5

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# The design's bench holds twelve runs, the most that sign-off takes. The
# lock-loss run of review case C9, the marker-payload run of finding L5
# (interface specification, section 7.1) and the runs of the release 1.4
# mends (transmit reset, deskew turns, token records over links of unequal
# delay) are further runs of the same testbench.
[[extra_bench]]
top       = "ottawa_stk_tb"
files     = ["tb/stk_tb_ref_model.sv", "tb/stk_tb_peer.sv", "tb/ottawa_stk_tb.sv"]
plusargs  = ["+test=lane_stall", "+test=marker_payload", "+test=tx_reset_service", "+test=deskew_turns",
             "+test=token_skew", "+test=tx_reset_apart", "+test=stream_rate"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x21"

# ----------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cell_in_data[520]", "cell_in_data[521]", "cell_in_data[522]", "cell_in_data[523]", "cell_in_data[524]", "cell_in_data[525]", "cell_in_data[526]", "cell_in_data[527]", "cell_in_data[528]", "cell_in_data[529]", "cell_in_data[530]", "cell_in_data[531]", "cell_in_data[532]", "cell_in_data[533]", "cell_in_data[534]", "cell_in_data[535]", "cell_in_data[536]", "cell_in_data[537]", "cell_in_data[538]", "cell_in_data[539]", "cell_in_data[540]"]
reason = "the sequence field of a transmitted cell (bits 540 to 520) is overwritten by the stamper (interface specification, section 3)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable registers hold at most bits 7 to 0, and other written bits are ignored (interface specification, section 10.2)"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped after the floorplan, the chains stitched after the first global placement and ordered again after the clock trees"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tx_rst_n"]
reason = "asynchronous reset inputs, each sampled by the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "register request from the asynchronous management domain"

[[crossing]]
scheme = "qualified"
from   = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held stable while reg_req is high and sampled two core cycles after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx.g_lane*.u_lane_fifo.write_gray_q", "u_tx.g_lane*.u_lane_fifo.read_gray_q"]
reason = "Gray-coded lane FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_link*.g_lane*.u_buffer.write_gray_q", "u_rx_link*.g_lane*.u_buffer.read_gray_q"]
reason = "Gray-coded elastic buffer pointers, one bit changes per step"

[[crossing]]
scheme = "qualified"
from   = ["u_tx.g_lane*.u_lane_fifo.storage"]
reason = "lane FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2", "u_tx_reset_sync.stage2", "u_rx*_reset_sync.stage2"]
reason = "synchronized reset of one side of a two-clock FIFO, passed to the other side"
