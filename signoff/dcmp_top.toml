include = "signoff/dcmp_top.limits.toml"
design = "designs/dcmp_top.json"
patience = 4

[files]
synth = "build/dcmp_top/1_synth.v"
odb = "build/dcmp_top/7_final.odb"
gds = "build/dcmp_top/7_final.gds"

# Corners, on the kit's cell Liberty (revision 0.1.4), which the flow builds with
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dcmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dcmp_top.bist.sdc"]

# Line memory and the hardened slice
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "dcmp_slice"
lef = "build/dcmp_slice/views/dcmp_slice.lef"
gds = "build/dcmp_slice/7_final.gds"
lib = { slow = "build/dcmp_slice/views/dcmp_slice_slow.lib", typical = "build/dcmp_slice/views/dcmp_slice_typ.lib", fast = "build/dcmp_slice/views/dcmp_slice_fast.lib" }

# Scan
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"

# Memory BIST must see a stuck bit that only its own reads meet
[[fault]]
patch = "tests/faults/mbist_stuck_bit.patch"
fails = "bench"

# The bench must see a refused depth stored, and DEPTH_REFUSED left set
[[fault]]
patch = "tests/faults/depth_accepts_1028.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_bit_sticky.patch"
fails = "bench"

# The bench must see a beat that BIST flushed offered again after the run
[[fault]]
patch = "tests/faults/output_valid_kept_at_flush.patch"
fails = "bench"

# Reset synchronizers
# In shift the synchronizers pass the pins straight through, and that mode is
# not searched for crossings, so the entry names the two functional modes.
[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_core_n", "rst_reg_n"]
to = ["u_link_reset.stage*", "u_core_reset.stage*", "u_reg_reset.stage*", "u_reg_port.u_core_copy.stage*"]
modes = ["func", "bist"]
reason = "reset_sync of each domain, two flops released on its own clock, and the register domain's copy of the core reset, released on clk_reg"

# Memory BIST request from its pin
# The functional mode leaves test_mbist_en free, and bist holds it high, so
# the entry names the functional mode alone.
[[crossing]]
scheme = "synchroniser"
from = ["test_mbist_en"]
modes = ["func"]
reason = "asynchronous test pin, bit_sync of two flops on clk_core"

# Two-flop synchronizers between the three clocks
[[crossing]]
scheme = "synchroniser"
from = [
    "u_fifo.read_gray[*]_reg",
    "u_fifo.publish_request",
    "u_fifo.publish_seen",
    "u_fifo.core_settled",
    "u_fifo.core_ack",
    "u_fifo.core_running",
    "u_fifo.link_settled",
    "u_deskew.locked_reg",
    "u_link_events.source_toggle[*]_reg",
    "u_link_events.source_alive",
    "u_reg_port.request_level",
    "u_reg_port.response",
]
reason = "bit_sync on every control bit that crosses: the Gray read pointer, the publish toggle and its acknowledge, the FIFO clear handshake with the core's running level that ends the link side's release, lane lock, the event toggles with the link side's reset state, and the register request and response"

# Buses held behind a synchronized handshake
[[crossing]]
scheme = "qualified"
from = ["u_fifo.publish_hold"]
to = ["u_fifo.publish_capture"]
reason = "committed write pointer, held on the link side while its toggle crosses and captured only after the synchronized toggle. A link reset clears it at once, so the capture is used three core cycles later and only if the synchronized link_settled shows no reset by then"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry[*]_reg"]
to = ["u_deaggregator.entry[*]_reg"]
reason = "link FIFO words, read only below the published pointer, so every entry read was written before its pointer crossed"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_hold[*]_reg"]
to = ["u_reg_port.access_write_reg", "u_reg_port.access_address[*]_reg", "u_reg_port.access_write_data[*]_reg"]
reason = "register request fields, held from the raised request until its acknowledge and captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold[*]_reg"]
to = ["u_reg_port.reg_rdata[*]_reg"]
reason = "read word, written on clk_core at the edge that raises the response. reg_rdata follows read_hold at every clk_reg edge while the request waits, takes its final word at the edge at which the synchronized response rises, and reg_ack rises no earlier than that edge. The response crosses in two flops, so that word was written at least one register period before the edge that takes it"

# Intended structure
[[allow]]
what = "constant_output"
names = ["reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register has these bits, so they always read zero. ID is the only register wider than 16 bits, and of its upper half it sets bits 30, 26, 22, 17 and 16"

[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is LINE_DEPTH bits 10:0, and a counter clears on a write of any value"

# Power for the drop check
# Each slice counts here with the power of its own workload run, so only the
# top's own cells differ between runs, and they are busiest with the link at
# full rate and maximal toggle. BIST, the likely peak of the whole block, draws
# its power in the slices' macros, which this check does not see, so the
# project's own grid analysis covers it.
# The window holds the traffic of the run, from link word 300 to its last word
# at 3,133, and leaves out the register reads after it.
# The ten north taps are the database's supply pins, so no sources are given.
[power]
workload = "test=maxtoggle"
from_ns = 2700
to_ns = 25300

# Scan capture and link resets placed around a pointer publication
# The same testbench, in runs that stand apart from the functional runs, which
# fill the bench's twelve. In scan_capture test_mode is high while slice 3
# decodes, so every gated register of the slices must hold through its own
# enable, and the top's map, line depth and link FIFO are restored by a core
# reset before the next frames. In reset_publish rst_link_n falls at every
# clk_core phase around the capture of a publication while the frame being
# read crosses the link FIFO pointers' wrap.
[[extra_bench]]
top = "dcmp_top_tb"
files = ["tb/dcmp_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_capture", "+test=reset_publish"]
