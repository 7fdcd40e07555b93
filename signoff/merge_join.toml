include = ["signoff/merge_join.limits.toml", "signoff/merge_join.power.toml"]
design = "design.json"
patience = 2

# Another layout folder can be judged with -D layout=FOLDER, for trials of the grid or the tree.
[vars]
layout = "build/layout"

[files]
synth = "build/synth/merge_join.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x34"
# The kit has one typical view; every role reads a copy of it without its placeholder power groups, so
# that power.macro_mw carries the specified macro power alone.
lib = { slow = "build/power/liberty/fakeram7_256x34.lib", typical = "build/power/liberty/fakeram7_256x34.lib", fast = "build/power/liberty/fakeram7_256x34.lib" }
model = ["tb/mem_fault_pkg.sv", "rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/power/liberty/fakeram_256x128.lib", typical = "build/power/liberty/fakeram_256x128.lib", fast = "build/power/liberty/fakeram_256x128.lib" }
model = ["tb/mem_fault_pkg.sv", "rtl/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["exc_tdata[48]", "exc_tdata[49]", "exc_tdata[50]", "exc_tdata[51]", "exc_tdata[52]", "exc_tdata[53]",
         "exc_tdata[54]", "exc_tdata[55]", "exc_tdata[56]", "exc_tdata[57]", "exc_tdata[58]", "exc_tdata[59]"]
reason = "bits 59:48 of an exception record are reserved and always zero (interface specification, Exception channel)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_first", "u_reset_sync.stage_second"]
reason = "rst_n asserts the internal reset through the synchronizer's asynchronous sets and is released through its two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.bist_control"]
reason = "the BIST control bits are static levels written by the TAP and cross into clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_controller.status_flags", "u_mbist_controller.fail_map", "u_mbist_controller.fail_memory",
        "u_mbist_controller.fail_address", "u_mbist_controller.fail_element"]
reason = "BIST status crosses into tck bit by bit through two-flop synchronizers; the fail fields hold still from the failure on and are read at done, as the interface specification says"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n is the TAP's asynchronous reset of IEEE 1149.1; in Test-Logic-Reset every tck register's next value equals its reset value and tms is high while trst_n rises, so its release changes no state"

# GOALS
# Area recovery of release 1.3: the 53% outline 3% below route-17's 39,689 um2, beside the specification's 39,700
[[goal]]
figure = "die_area_um2"
max = 38500

# FAULTS
[[fault]]
patch = "tests/faults/third_record_leak.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tail_slot_offset.patch"
fails = "bench"
