# Top level with the four decoder partitions
include = ["signoff/cinclodes_fec.limits.toml", "signoff/cinclodes_fec.bumps.toml"]
design = "designs/cinclodes_fec.json"
patience = 4

[files]
synth = "build/cinclodes_fec/synth/synth.v"
def = "build/cinclodes_fec/final/final.def"
gds = "build/cinclodes_fec/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fec_decoder"
lef = "build/fec_decoder/abstract/fec_decoder.lef"
gds = "build/fec_decoder/final/final.gds"
lib = { slow = "build/fec_decoder/abstract/fec_decoder_slow.lib", typical = "build/fec_decoder/abstract/fec_decoder_typical.lib", fast = "build/fec_decoder/abstract/fec_decoder_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cinclodes_fec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cinclodes_fec.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cinclodes_fec.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "both resets are asserted asynchronously at the pins and released through their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_second"]
reason = "the released core reset enters the ring domain only through its own two-stage synchronizer, so a core reset can end a pending snapshot or clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.clear_ack", "u_ring.clear_request", "u_ring.config_ack", "u_ring.config_request", "u_ring.snapshot_ack", "u_ring.snapshot_request"]
reason = "request and acknowledge of the configuration handshake (toggles) and of the snapshot and clear handshakes (four-phase levels) between the ring and core domains, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_word"]
to = ["u_ring.frame_read_word"]
reason = "the core writes the snapshot words only between the rise of the snapshot request and the rise of its acknowledge, and no reset writes them. The ring selects them only from the synchronized rise of that acknowledge until it starts the next snapshot or sees a reset of either domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.clear_hold"]
to = ["u_ring.clear_counters", "u_ring.clear_degrade_lanes"]
reason = "the clear bits are held in the ring domain from the rise of the clear request until it falls, and loaded by the core on the synchronized rise"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
to = ["u_ring.am_multiplier", "u_ring.health_threshold", "u_ring.health_window"]
reason = "the configuration is held in the ring domain from the request toggle until its acknowledge, and loaded by the core on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_decoder*.scan_in*"]
reason = "scan data inputs run straight to the partitions' chain heads, whose scan inputs are selected only while scan_en is 1, which func and mbist hold at 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

# Coverage exclusions
[[coverage.exclude]]
module = "fec_chien_forney"
text = ["root_total[6] ? 6'd63"]
reason = "Lambda_0 is a product of nonzero discrepancies, so the locator is never zero and has at most 15 roots, far below the saturation at 64"

[[coverage.exclude]]
module = "fec_decoder_control"
text = ["if (buffer_read_enable) begin"]
reason = "at parallelism 8, the only setting the levels are built with, every running beat reads the buffer, and the beat without a read exists only at parallelism 4"

[[coverage.exclude]]
module = "lane_align"
text = ["default: begin"]
reason = "the lock state is only ever loaded with search, verify or locked, so the fourth code never occurs"
