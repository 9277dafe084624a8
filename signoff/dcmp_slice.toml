include = "signoff/dcmp_slice.limits.toml"
design = "designs/dcmp_slice.json"

[files]
synth = "build/dcmp_slice/1_synth.v"
odb = "build/dcmp_slice/7_final.odb"
gds = "build/dcmp_slice/7_final.gds"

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
sdc = ["constraints/dcmp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dcmp_slice.bist.sdc"]

# Port budgets at the slice boundary, as the top's floorplan and budgets leave them
[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Line memory
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"

# The bench must see a beat that BIST flushed offered again after the run
[[fault]]
patch = "tests/faults/output_valid_kept_at_flush.patch"
fails = "bench"

# Synthesis ties three constant bits of the unpacker's length table
# Bit 0 of sum_total[s] is s's own bit 0, and the RTL registers it without a
# reset, so the netlist has a tie where the RTL has a flop. What those bits
# feed is then compared by random runs.
[[retimed]]
registers = ["u_unpacker.sum_total[1][0]", "u_unpacker.sum_total[3][0]", "u_unpacker.sum_total[5][0]"]
reason = "synthesis replaces the constant low bits of the odd pair-length entries by a tie cell"

# Intended structure
[[allow]]
what = "latch"
names = ["u_input.g_word*", "u_input.u_hold*"]
reason = "the input queue's word store is a latch array: stage_hold, open in the low clock phase, holds the staged word while the entry that its clock gate opens in the next high phase takes it, so that the queue holds the frame orders of the probe's traffic inside the slice's outline"
