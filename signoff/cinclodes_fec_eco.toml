# Release 1.1 top: the frozen top with the lane logic change of eco/, from the
# patched sources of `make -f eco/patch.mk eco-sources`
include = ["signoff/cinclodes_fec.limits.toml", "signoff/cinclodes_fec.bumps.toml"]
design = "designs/cinclodes_fec_eco.json"
patience = 4

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fec_decoder"
lef = "build/fec_decoder/abstract/fec_decoder.lef"
gds = "build/fec_decoder/final/final.gds"
lib = { slow = "build/fec_decoder/abstract/fec_decoder_slow.lib", typical = "build/fec_decoder/abstract/fec_decoder_typical.lib", fast = "build/fec_decoder/abstract/fec_decoder_fast.lib" }
