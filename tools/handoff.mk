# Timer of the hand-off views in flow/handoff.mk
# laypnr reads the final DEF, extracts, times one mode and corner and writes
# the top's timing view and abstract, with OpenROAD's commands.

HANDOFF_THREADS ?= 4
HANDOFF_TIMER ?= laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
