# Layout tool commands for flow/flow.mk

PNR_THREADS ?= 8
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit
