# Layout tool commands for flow/flow.mk

PNR_THREADS ?= 8
PNR ?= $(JOB_THREADS) $(PNR_THREADS) laypnr -threads $(PNR_THREADS) -no_splash -exit

# Detailed routing always runs on eight threads, so that its result and run
# time do not follow the caller's setting.
PNR_ROUTE := $(JOB_THREADS) 8 laypnr -threads 8 -no_splash -exit
