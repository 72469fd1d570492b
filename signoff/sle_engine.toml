# Engine top, sle_engine

include = ["signoff/sle_engine.limits.toml", "signoff/sle_engine.sources.toml"]
design = "designs/sle_engine.json"
patience = 3

# Tile views of the final layout. The early run in CI sets tile_views to the
# placed tile's views (build/tile/early_views).
[vars]
tile_views = "build/tile/views"

[files]
synth = "build/engine/1_synth.v"
odb = "build/engine/6_final.odb"
gds = "build/engine/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/engine/sle_engine.sdc"]
vars = { ENGINE_MODE = "func" }

[[mode]]
name = "evoff"
sdc = ["flow/engine/sle_engine.sdc"]
vars = { ENGINE_MODE = "evoff" }

[[mode]]
name = "shift"
sdc = ["flow/engine/sle_engine_shift.sdc"]

# hardened tile, eight copies
[[macro]]
name = "sle_tile"
lef = "$tile_views/sle_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "$tile_views/sle_tile_SS.lib", typical = "$tile_views/sle_tile_TT.lib", fast = "$tile_views/sle_tile_FF.lib" }

# graph store
[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

# port budgets that the specification leaves to the project: chain ends in the
# functional modes, and the functional ports and scan enable in shift
[[timing.port]]
name = "scan_in*"
modes = ["func", "evoff"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func", "evoff"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "trace_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "stim_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "resp_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops in the floorplan and the top's chains are stitched after placement"

# AHB-Lite transfer type: the slave tells IDLE and BUSY from NONSEQ and SEQ by
# htrans[1] alone, as the specification's AHB section says
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer when ahb_htrans[1] is high and treats SEQ as NONSEQ, so ahb_htrans[0] has no load"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rail_ack"]
reason = "the board's rail handshake, two flip-flops into eclk in the sequencer"

# The raw erst_n also closes the isolation clamps at once (the plan's
# isolation rule), so eclk registers behind the clamped tile outputs see it.
# Its assertion can only force those outputs low while the synchronized reset
# follows two cycles later and clears what they held; its release changes
# nothing, because the sequencer's isolation register is reset to 1 and holds
# the clamps shut until the power-up sequence opens them.
[[crossing]]
scheme = "other"
from = ["erst_n"]
to = ["u_crossbar.g_dest*.cross_q*", "u_crossbar.resp_push_data*", "u_sequencer.changed_q"]
modes = ["func"]
reason = "raw erst_n through the isolation clamps into the registers that take tile outputs; asserted, it only forces the clamped outputs low ahead of the synchronized reset, which clears what they took, and on release the isolation register, reset to 1, keeps the clamps shut; the sweep run of tests/four_state/run.sh asserts it: 360 four-state runs make every tile output unknown in one eclk cycle from 4 before to 4 after the assertion and every clamp output unknown from the erst_n edge to the next eclk edge, at 3 or 5 phases of the edge against eclk, in each cycle of a 10-word pass with exchanges, under STATUS reads and in a response burst, and fail if any top register or output is unknown once erst_n has risen"

# The raw frst_n also opens the slave's address-phase valid flag to the idle bus
# while its synchronized copy is low, so that the flag starts clear at power-up
# when ahb_hready is the slave's own ahb_hreadyout. The term changes only with the
# rising pin, when the bus is idle and the flag already clear.
[[crossing]]
scheme = "other"
from = ["frst_n"]
to = ["u_bridge.u_front.data_valid"]
modes = ["func", "evoff"]
reason = "raw frst_n, gated by its own synchronized copy, into the capture enable of the address-phase valid flag; at the rising pin both choices of the enable give 0, because the master holds the bus idle while frst_n is low and the flag has sampled that idle bus; the bench run fabric_release raises frst_n at 7 phases against fclk with a transfer sampled at the first, second and third fclk edge after it, and fails on a transfer lost or answered from reset values"

[[crossing]]
scheme = "reset"
from = ["erst_n", "frst_n"]
modes = ["func", "evoff"]
reason = "erst_n is synchronized into eclk, and frst_n into eclk and fclk, in the bridge"

# command queue: Gray pointers and the words they qualify
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_cmd_fifo.write_gray*", "u_bridge.u_cmd_fifo.read_gray*", "u_bridge.u_cmd_fifo.*_binary[3]"]
reason = "Gray pointers of the command queue, one bit changes per push or pop; a Gray count's top bit equals its binary count's, so synthesis keeps one register for each pointer's bit 3 under either name, and which one it keeps changes from one synthesis to the next"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_cmd_fifo.g_entry*"]
reason = "queue words, read in eclk only behind the synchronized write pointer"

# read return: four-phase handshake with the word held stable
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_read_return.request", "u_bridge.u_read_return.acknowledge"]
reason = "four-phase handshake of the read return"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_read_return.return_data"]
reason = "held read data, taken in fclk only after the synchronized request"

# engine power state seen by the fabric side
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.power_on", "u_sequencer.power_parked"]
reason = "power state levels, read by the AHB front end's checks; the registers power_on_q and power_parked_q take their output ports' names in the netlist"
