# Timers of the hand-off views in flow/handoff.mk
# laypnr reads the final DEF, extracts, and writes the timing views, abstract and
# SDC, with OpenROAD's commands. The timing reports are written by OpenROAD
# itself, the sign-off's timer: laypnr's timer reads the full adders' arcs up to
# 10 ps a stage slower, and its report of the top at SS showed a 10.6 ps miss on
# the adder path into u_map.lengths that OpenROAD and the sign-off meet.

HANDOFF_THREADS ?= 4
HANDOFF_TIMER ?= laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_REPORTER ?= openroad -threads $(HANDOFF_THREADS) -no_splash -exit
