# ------------------------------------------------------------------------------
# pnr.mk : router command line for the layout stages
# ------------------------------------------------------------------------------

PNR_TOOL    ?= laypnr
PNR_THREADS ?= 4

# $(call pnr_run,SCRIPT,LOG): one batch session, its log kept whole
pnr_run = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }
