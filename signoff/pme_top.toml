include = "signoff/pme_top.limits.toml"
design = "design.json"

# The layout's build folder and release 1.3's rebuilt tree; make passes its own (-D build=...,
# -D release_1_3=...)
[vars]
build = "build/pme_top"
release_1_3 = "build/release_1_3"

# modes for sign-off; the layout flow uses constraints/flow.sdc
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The netlist of synthesis, before the scan swap and stitch of the layout flow (see [[inserted]]),
# and the final layout as DEF
[files]
synth = "$build/synth/pme_top.v"
def = "$build/results/asap7/pme_top/base/6_final.def"
gds = "$build/results/asap7/pme_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Release 1.4 changes the tier ports' logic, so its layout is new on every layer. Only the outline
# and the pins are held to release 1.3's routed layout (make release-1.3 rebuilds it).
[frozen]
start = "$release_1_3/build/pme_top/results/asap7/pme_top/base/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Supply bumps of the expander top over the block. Over the standard cells they stand in two rows
# (y 18 and 53 um), VDD and VSS alternating every 24 um along each row, and each 16 um pad feeds the two
# M9 straps of its rail beneath it at three points. The macros draw most of the power, so each staging
# macro also has a VDD pad over its south half and a VSS pad over its north half, on the strap of each
# rail that crosses it, and each queue macro has a pad of each rail; the row pads that would overlap
# them over the staging row are left out.
[power]
sources.VDD = [
  ["M9", 11.08, 12], ["M9", 11.08, 18], ["M9", 11.08, 24], ["M9", 19.08, 12], ["M9", 19.08, 18], ["M9", 19.08, 24],
  ["M9", 59.08, 12], ["M9", 59.08, 18], ["M9", 59.08, 24], ["M9", 67.08, 12], ["M9", 67.08, 18], ["M9", 67.08, 24],
  ["M9", 211.08, 12], ["M9", 211.08, 18], ["M9", 211.08, 24], ["M9", 219.08, 12], ["M9", 219.08, 18], ["M9", 219.08, 24],
  ["M9", 259.08, 12], ["M9", 259.08, 18], ["M9", 259.08, 24], ["M9", 267.08, 12], ["M9", 267.08, 18], ["M9", 267.08, 24],
  ["M9", 35.08, 47], ["M9", 35.08, 53], ["M9", 35.08, 59], ["M9", 43.08, 47], ["M9", 43.08, 53], ["M9", 43.08, 59],
  ["M9", 83.08, 47], ["M9", 83.08, 53], ["M9", 83.08, 59], ["M9", 91.08, 47], ["M9", 91.08, 53], ["M9", 91.08, 59],
  ["M9", 131.08, 47], ["M9", 131.08, 53], ["M9", 131.08, 59], ["M9", 139.08, 47], ["M9", 139.08, 53], ["M9", 139.08, 59],
  ["M9", 179.08, 47], ["M9", 179.08, 53], ["M9", 179.08, 59], ["M9", 187.08, 47], ["M9", 187.08, 53], ["M9", 187.08, 59],
  ["M9", 235.08, 47], ["M9", 235.08, 53], ["M9", 235.08, 59], ["M9", 243.08, 47], ["M9", 243.08, 53], ["M9", 243.08, 59],
  ["M9", 75.08, 6], ["M9", 75.08, 10], ["M9", 75.08, 14], ["M9", 99.08, 6], ["M9", 99.08, 10], ["M9", 99.08, 14],
  ["M9", 107.08, 6], ["M9", 107.08, 10], ["M9", 107.08, 14], ["M9", 131.08, 6], ["M9", 131.08, 10], ["M9", 131.08, 14],
  ["M9", 139.08, 6], ["M9", 139.08, 10], ["M9", 139.08, 14], ["M9", 163.08, 6], ["M9", 163.08, 10], ["M9", 163.08, 14],
  ["M9", 171.08, 6], ["M9", 171.08, 10], ["M9", 171.08, 14], ["M9", 195.08, 6], ["M9", 195.08, 10], ["M9", 195.08, 14],
  ["M9", 219.08, 50], ["M9", 219.08, 54], ["M9", 227.08, 50], ["M9", 227.08, 54], ["M9", 251.08, 63], ["M9", 251.08, 67],
  ["M9", 259.08, 63], ["M9", 259.08, 67],
]
sources.VSS = [
  ["M9", 31.08, 12], ["M9", 31.08, 18], ["M9", 31.08, 24], ["M9", 39.08, 12], ["M9", 39.08, 18], ["M9", 39.08, 24],
  ["M9", 231.08, 12], ["M9", 231.08, 18], ["M9", 231.08, 24], ["M9", 239.08, 12], ["M9", 239.08, 18], ["M9", 239.08, 24],
  ["M9", 7.08, 47], ["M9", 7.08, 53], ["M9", 7.08, 59], ["M9", 15.08, 47], ["M9", 15.08, 53], ["M9", 15.08, 59],
  ["M9", 55.08, 47], ["M9", 55.08, 53], ["M9", 55.08, 59], ["M9", 63.08, 47], ["M9", 63.08, 53], ["M9", 63.08, 59],
  ["M9", 111.08, 47], ["M9", 111.08, 53], ["M9", 111.08, 59], ["M9", 119.08, 47], ["M9", 119.08, 53], ["M9", 119.08, 59],
  ["M9", 159.08, 47], ["M9", 159.08, 53], ["M9", 159.08, 59], ["M9", 167.08, 47], ["M9", 167.08, 53], ["M9", 167.08, 59],
  ["M9", 207.08, 47], ["M9", 207.08, 53], ["M9", 207.08, 59], ["M9", 215.08, 47], ["M9", 215.08, 53], ["M9", 215.08, 59],
  ["M9", 255.08, 47], ["M9", 255.08, 53], ["M9", 255.08, 59], ["M9", 263.08, 47], ["M9", 263.08, 53], ["M9", 263.08, 59],
  ["M9", 79.08, 24], ["M9", 79.08, 28], ["M9", 79.08, 32], ["M9", 103.08, 24], ["M9", 103.08, 28], ["M9", 103.08, 32],
  ["M9", 111.08, 24], ["M9", 111.08, 28], ["M9", 111.08, 32], ["M9", 135.08, 24], ["M9", 135.08, 28], ["M9", 135.08, 32],
  ["M9", 143.08, 24], ["M9", 143.08, 28], ["M9", 143.08, 32], ["M9", 167.08, 24], ["M9", 167.08, 28], ["M9", 167.08, 32],
  ["M9", 175.08, 24], ["M9", 175.08, 28], ["M9", 175.08, 32], ["M9", 199.08, 24], ["M9", 199.08, 28], ["M9", 199.08, 32],
  ["M9", 223.08, 63], ["M9", 223.08, 67], ["M9", 231.08, 63], ["M9", 231.08, 67],
]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ft_fifo.read_gray", "u_ft_fifo.write_gray", "u_st_fifo.read_gray", "u_st_fifo.write_gray",
        "u_ft_port.written_gray", "u_st_port.written_gray", "u_swap_sched.abort_req", "u_ft_port.abort_ack",
        "u_st_port.abort_ack"]
reason = "Gray pointers of the command FIFOs, Gray counts of written lines and the four-phase abort handshake, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_stage_f2s.write_pointer_gray", "u_stage_s2f.write_pointer_gray"]
gated_by = ["u_ft_port.incoming_clear", "u_st_port.incoming_clear"]
reason = "Gray write pointers of the staging buffers through sync_2ff; the reading tier clears its synchronized copy during an abort"

[[crossing]]
scheme = "qualified"
from = ["u_ft_fifo.g_word[*].word", "u_st_fifo.g_word[*].word"]
reason = "command FIFO words, read at the tier clock only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_swap_sched.abort_epoch"]
reason = "abort epoch, steady while the abort request is up and taken by a tier only after its synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted at the pin, released through reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["ft_rst_n"]
modes = ["func"]
reason = "asserted at the pin, released through reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["st_rst_n"]
modes = ["func"]
reason = "asserted at the pin, released through reset_sync in each domain"

# In functional mode the scan ports carry no data (scan_en is 0, the chains hold still). The SDC still
# times each against the clock of its chain so that no endpoint is left unconstrained, with 100 ps
# budgets, because scan_in feeds falling-edge chain heads that have only half a period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# design faults from the review table
[[fault]]
patch = "tests/faults/done_ignores_held.patch"   # row 1
fails = "bench"

[[fault]]
patch = "tests/faults/engine_takes_reserved_slot.patch"   # row 2
fails = "bench"

[[fault]]
patch = "tests/faults/write_before_own_read.patch"   # row 4
fails = "bench"

[[fault]]
patch = "tests/faults/replay_hidden_in_c1.patch"   # row 5
fails = "bench"

[[fault]]
patch = "tests/faults/abort_keeps_outgoing_lines.patch"   # row 7
fails = "bench"

[[fault]]
patch = "tests/faults/abort_reports_one_count.patch"   # row 8
fails = "bench"

[[fault]]
patch = "tests/faults/tier_reset_clears_fifo.patch"   # row 9
fails = "bench"

[[fault]]
patch = "tests/faults/abort_drops_owed_beat.patch"   # row 13
fails = "bench"

[[fault]]
patch = "tests/faults/abort_forgets_commits.patch"   # row 14
fails = "bench"

[[fault]]
patch = "tests/faults/host_ignores_starved_sequencer.patch"   # row 3
fails = "bench"

[[fault]]
patch = "tests/faults/ack_without_epoch.patch"   # tier port acknowledges an abort on the old epoch after a core reset
fails = "bench"

[[fault]]
patch = "tests/faults/checks_on_in_shift.patch"   # tier port checks fire in scan shift
fails = "bench"

# Each gate left off its output must fail the run that resets core while the output is 1.
[[fault]]
patch = "tests/faults/ready_not_gated.patch"   # row 33
fails = "bench:run/test=reset_outputs"

[[fault]]
patch = "tests/faults/valid_not_gated.patch"   # row 33
fails = "bench:run/test=reset_outputs"

[[fault]]
patch = "tests/faults/core_reset_clears_pointers_at_once.patch"   # row 15
command = "bash tb/reset_lag.sh"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/tier_port_release_1_3.patch"   # row 37
command = "bash tb/tier_reset.sh"
says = "BENCH FAIL"

# Release 1.4 keeps release 1.3's area, power, drop and margins
[[goal]]
figure = "cell_area_um2"
max = 7750

[[goal]]
figure = "power_mw"
max = 88.23

[[goal]]
figure = "ir_drop_pct"
max = 2.5

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "router_violations"
max = 0
