# Timer of the flat timing check in flow/timing.mk
# OpenSTA's sta, the sign-off's own timer, links the hierarchy without LEF and
# reads each partition's parasitics with read_spef -path. It takes about seven
# minutes a mode and corner on one thread. laypnr took 10 s, but its delays of
# the full adders' carry and sum arcs lie up to 10 ps a stage over OpenSTA's at
# SS: on the top's adder path into u_map.lengths it read -5.5 ps of setup where
# sta, like the top's sign-off on the same parasitics, read +32.1 ps.

FLAT_TIMER ?= sta -no_splash -exit
