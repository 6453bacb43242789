# Place and route, included by the top Makefile

PNR = laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_TOOLS = $(PNR)
PNR_HOOKS = tools/pnr_hooks.tcl
export PNR_HOOKS
