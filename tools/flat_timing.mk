# Timer of the flat timing check in flow/timing.mk
# laypnr links the hierarchy (link_design -hier) and reads each partition's
# parasitics with read_spef -path. It times a mode and corner in about 10 s,
# against five minutes in sta.

FLAT_THREADS ?= 4
FLAT_TIMER ?= laypnr -threads $(FLAT_THREADS) -no_splash -exit
