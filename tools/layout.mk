# Layout tool commands for flow/flow.mk

PNR_THREADS ?= 8
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit

# Detailed routing always runs on eight threads, so that its result and run
# time do not follow the caller's setting.
PNR_ROUTE := laypnr -threads 8 -no_splash -exit
