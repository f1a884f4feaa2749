include = ["signoff/rosefish_cre.limits.toml", "signoff/rosefish_cre.power.toml"]
design = "design.json"

[files]
synth = "build/rosefish_cre/1_synth.v"
odb = "build/rosefish_cre/6_final.odb"
gds = "build/rosefish_cre/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128_pkg.sv", "tb/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "fragment ends from the receive pipeline carry no meaning for accumulation; every beat stands alone"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta_n"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bad_op", "running", "u_arbiter.window_miss", "u_ring_node.core_ack", "u_ring_node.reload", "u_ring_node.request"]
reason = "single-bit levels between the core and ring clocks: the transfer request and acknowledge, the reload request and the status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_reset_flag"]
reason = "the core's reset state reaches the ring node's STATUS through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.committed"]
to = ["u_ingress.gen_window[*].entry"]
reason = "the committed window table is held stable while the request is high, and the core copies it only on the rising edge of the synchronized request"

# PLANTED FAULTS
[[fault]]
name = "r1_ring_reset_copies"
patch = "tests/cases/faults/r1_ring_reset_copies.patch"
fails = "bench"

[[fault]]
name = "r2_peer_flags_dropped"
patch = "tests/cases/faults/r2_peer_flags_dropped.patch"
fails = "bench"

[[fault]]
name = "r3a_top_lane_overflow_range"
patch = "tests/cases/faults/r3a_top_lane_overflow_range.patch"
fails = "bench"

[[fault]]
name = "r3b_top_field_52_bits"
patch = "tests/cases/faults/r3b_top_field_52_bits.patch"
fails = "bench"

[[fault]]
name = "s1_command_writes_not_forwarded"
patch = "tests/cases/faults/s1_command_writes_not_forwarded.patch"
fails = "bench"

[[fault]]
name = "s3_commit_during_transfer_lost"
patch = "tests/cases/faults/s3_commit_during_transfer_lost.patch"
fails = "bench"

[[fault]]
name = "s3_commit_during_release_lost"
patch = "tests/cases/faults/s3_commit_during_release_lost.patch"
fails = "bench"

[[fault]]
name = "reset_egress_valid"
patch = "tests/cases/faults/reset_egress_valid.patch"
command = "make check-reset"
says = "RESET XCHECK FAIL unknown control outputs"

[[fault]]
name = "scan_chain_link"
build = "python3 tests/cases/scan_faults/make_fault.py build/rosefish_cre/6_final.v build/rosefish_cre/scan_chains.txt build/rosefish_cre/6_final.v link"
command = "make check-scan"
says = "scan shift: 8 passed, 1 failed"
release = true
needs = ["build/rosefish_cre/6_final.v", "build/rosefish_cre/scan_chains.txt", "build/platform/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*"]
