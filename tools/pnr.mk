# ------------------------------------------------------------------------------
# pnr.mk : router command line for the layout stages
# ------------------------------------------------------------------------------

PNR_TOOL    ?= laypnr
PNR_THREADS ?= 4

# $(call pnr_run,SCRIPT,LOG): one batch session, its log kept whole
pnr_run = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }

# Settings that the router keeps in the top's database. Its repairs would
# buffer the nets into and over the lanes against crosstalk, which no
# sign-off limit asks for; at global route that added 14,000 buffers and
# overflowed the top.
PNR_TOP_SETTINGS ?= set_signoff_parts -noise_cures 0

# Repair options of the ECO on the routed top. By default the router's
# timing repair also moves cells for shorter wires, places a crowded die again
# and changes the clock tree a little, which a frozen start forbids.
PNR_ECO_REPAIR ?= -skip_cell_moves -skip_placing_again -skip_last_gasp
