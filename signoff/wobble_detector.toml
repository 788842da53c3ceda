include = ["signoff/wobble_detector.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# Layout folder, so that a copy of a finished run can be judged while the flow goes on
[vars]
layout = "build/flow/final"
netlist = "build/flow/synth/wobble_detector.v"

[files]
synth = "$netlist"
def = "$layout/wobble_detector.def"
gds = "$layout/wobble_detector.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[decks]
extra_rules = false

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lens_port.acknowledge", "u_lens_port.request", "u_lens_port.toggle", "u_lens_port.toggle_seen", "u_pixel_tap.drop_count_gray", "u_strip_fifo.read_gray", "u_strip_fifo.write_gray"]
reason = "handshake levels and Gray-coded counts, each bit through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.stage"]
reason = "the pixel reset port, released through its own reset synchronizer"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["lens_rst_n"]
to = ["u_lens_reset_sync.stage"]
reason = "the lens reset port, released through its own reset synchronizer"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "the core reset port, released through its own reset synchronizer"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[15]", "u_lens_reset_sync.stage[2]", "u_pix_reset_sync.stage[3]"]
reason = "each domain's released reset, brought into the other domains through a sync_cell as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_strip_fifo.entry"]
to = ["u_strip_writer.buffer"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_lens_port.phase_held"]
to = ["u_lens_port.phase_staged"]
reason = "the phase marker, held while its toggle crosses and taken behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_lens_port.hold_word"]
to = ["u_lens_port.lens_focus"]
reason = "the focus word, held while the request is high and taken behind the synchronized request"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and functional mode holds scan_en at 0"

# Clock gating faults
# The testbench may not look inside the design, and a lane clock that runs while its lane is idle,
# or a strip memory pin gate that opens too often, changes no port, so the mutants check cannot
# catch such a fault. make check-gating binds a monitor to the lane clocks and the pin gates in
# every testbench run; each fault below must make it fail.
[[fault]]
name = "lane_in_use_held"
patch = "tests/faults/lane_in_use_held.patch"
command = "make check-gating"
says = "GATING FAIL"

[[fault]]
name = "lane_gate_test_inverted"
patch = "tests/faults/lane_gate_test_inverted.patch"
command = "make check-gating"
says = "GATING FAIL"

[[fault]]
name = "sram_output_gate_held"
patch = "tests/faults/sram_output_gate_held.patch"
command = "make check-gating"
says = "GATING FAIL"

# Crossing state faults
# The strip FIFO entries and the held phase marker keep their values through a reset of their own
# domain, because the core may be taking them then. A change under the core shows at no port in most
# runs, so make check-gating holds them still with monitors bound into every testbench run.
[[fault]]
name = "fifo_entry_pixel_clear"
patch = "tests/faults/fifo_entry_pixel_clear.patch"
command = "make check-gating"
says = "GATING FAIL"

[[fault]]
name = "phase_held_lens_reset"
patch = "tests/faults/phase_held_lens_reset.patch"
command = "make check-gating"
says = "GATING FAIL"

# Workload power at the 175 MHz grade, about 15% below release 2.1's 88.64 mW
[[goal]]
figure = "power_mw"
max = 75.0
