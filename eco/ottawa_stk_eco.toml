# ----------------------------------------------------------------------
# ottawa_stk_eco.toml   Sign-off of release 1.1, the functional ECO
# ----------------------------------------------------------------------

include  = "signoff/ottawa_stk.limits.toml"
design   = "eco/design.json"

# As for release 1.0, whose timing audit (132,500 cells, both modes) ran
# past the default time-out of 60 minutes on a loaded machine
patience = 3

[files]
synth = "build/release_1_1/synth/synth.v"
def   = "build/release_1_1/final/final.def"
gds   = "build/release_1_1/final/ottawa_stk.gds"

# ----------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------

# The ECO starts from the release's routed block and must leave its
# ports, pins and outline as they were, and every cell that stays where
# it stood. Of the supply grid only the layers above the signal stack
# can be compared: M1 to M7 carry signal wires that the ECO reroutes.
[frozen]
start  = "build/flow/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the gates that the ECO sweeps, which drove only the old logic of the changed registers, leave the placement"
except = [
  "_116303_", "_116304_", "_116305_", "_116306_", "_116307_", "_116308_", "_116309_", "_116310_",
  "_116311_", "_116846_", "_116847_", "_116848_", "_116849_", "_116850_", "_116851_", "_116852_",
  "_116853_", "_116854_", "_116855_", "_116856_", "_116857_", "_116872_", "_116873_", "_116874_",
  "_116875_", "_116876_", "_116877_", "_116878_", "_117812_", "_117813_", "_117820_", "_118577_",
  "_118578_", "_118579_", "_118581_", "_118582_", "_118583_", "_119421_", "_119422_", "_119423_",
  "_119424_", "_119425_", "_119426_", "_119427_", "_119428_", "_119429_", "_119439_", "_119505_",
  "_119506_", "_119507_", "_119509_", "_119510_", "_119512_", "_119513_", "_119514_", "_119515_",
  "_119516_", "_119521_", "_119522_", "_119762_", "_120861_", "_120862_", "_121237_", "_121238_",
  "_121258_", "_121259_", "_121260_", "_121531_", "_122573_", "_122574_", "_122575_", "_122576_",
  "_122577_", "_122579_", "_122580_", "_122581_", "_122582_", "_122583_", "_122585_", "_122586_",
  "_122587_", "_122588_", "_122589_", "_122590_", "_122591_", "_122592_", "_123901_", "_123902_",
  "_139755_", "_139988_", "_139989_", "_139990_", "_139991_", "_140233_", "_140234_", "_140364_",
  "_140365_", "_140366_", "_140368_", "_140369_", "_140370_", "_140372_", "_140373_", "_140374_",
  "_140376_", "_140409_", "_140410_", "_141091_", "_141092_", "_141414_", "_141415_", "_141416_",
  "_141420_", "_141584_", "_141585_", "_141586_", "_141587_", "_141588_", "_141589_", "_141590_",
  "_141591_", "_141592_", "_143091_", "_143092_", "_143221_", "_143222_", "_143223_", "_143224_",
  "_143225_", "_143226_", "_143227_", "_143228_", "_143229_", "_144450_", "_144451_", "_144467_",
  "_161253_", "_161366_", "_161367_", "_161368_", "_161369_", "_161370_", "_161371_", "_161466_",
  "_161467_", "_161468_", "_161469_", "_161470_", "_161564_", "_161686_", "_162246_", "_162358_",
  "_162359_", "_162360_", "_162361_", "_162381_", "_162382_", "_162383_", "_162384_", "_162385_",
  "_162386_", "_162387_", "_162388_", "_162389_", "_162390_", "_162391_", "_162392_", "_162393_",
  "_162395_", "_162397_", "_162398_", "_163751_", "_164065_", "_164801_", "_164802_", "_164803_",
  "_176307_", "_176469_", "_176470_", "_176524_", "_176525_", "_176526_", "_176527_", "_176528_",
  "_176529_", "_176530_", "_176531_", "_176532_", "_176533_", "_176534_", "_176535_", "_176536_",
  "_176555_", "_176556_", "_176557_", "_176558_", "_176559_", "_176560_", "_176561_", "_176562_",
  "_176563_", "_176564_", "_176565_", "_176566_", "_176568_", "_176570_", "_176571_", "_176761_",
  "_176762_", "_176763_", "_176776_", "_176777_", "_176778_", "_176779_", "_176780_", "_176781_",
  "_176782_", "_176783_", "rebuffer16418", "rebuffer17466", "rebuffer17524", "rebuffer6788", "rebuffer6789", "remap16603",
  "remap16604", "remap16664", "remap16671", "remap16672", "remap16673", "remap16674", "remap16675", "remap16677",
  "remap16743", "remap16744", "remap16745", "remap16746", "remap16790", "remap16791", "remap16838", "remap16861",
  "remap16862", "remap16863", "remap16936", "remap16955", "remap17017", "remap17115",
]

# ----------------------------------------------------------------------
# ECO targets, from the frozen check's figures
# ----------------------------------------------------------------------

# The patch brings the new registers and the cones of the changed
# register inputs, some 600 cells, and sweeps the old logic of those
# inputs. The bounds leave the timing round room for its buffers and
# sizes, and let no cell that stays move.
[[goal]]
figure = "cells_added"
max    = 700

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "cells_resized"
max    = 50

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000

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
# lock-loss run of review case C9 and the marker-payload run of finding L5
# (interface specification, section 7.1) are further runs of the same
# testbench, from the patched copy.
[[extra_bench]]
top       = "ottawa_stk_tb"
files     = ["build/release_1_1/src/tb/stk_tb_ref_model.sv", "build/release_1_1/src/tb/stk_tb_peer.sv",
             "build/release_1_1/src/tb/ottawa_stk_tb.sv"]
plusargs  = ["+test=lane_stall", "+test=marker_payload"]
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
reason = "the scan flops are swapped after the floorplan and the chains stitched after the first global placement"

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
