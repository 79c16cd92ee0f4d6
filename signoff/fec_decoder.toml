# Decoder partition, hardened once and placed four times
include = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.sources.toml"]
design = "designs/fec_decoder.json"
patience = 3

[files]
synth = "build/fec_decoder/synth/synth.v"
def = "build/fec_decoder/final/final.def"
gds = "build/fec_decoder/final/final.gds"

# The bench runs the partition inside the whole top, whose deskew buffers use
# this macro.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fec_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_decoder.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fec_decoder.sdc"]

[timing]
max_delay_ns = 0.709

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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
