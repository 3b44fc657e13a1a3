# ------------------------------------------------------------------------------
# model.mk : Murphi checks of the slice protocol and ordering check
# ------------------------------------------------------------------------------

MURPHI_SRC   := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_CC    := cc -std=c11 -O2 -mcx16
MURPHI_LIMIT := 300

# Copy a model with constants overridden, then generate and compile it.
# Arguments: model, run name, NAME=VALUE overrides, rumur options.
define murphi_build
	mkdir -p $(MURPHI_BUILD)
	cp $(MURPHI_SRC)/$(1).m $(MURPHI_BUILD)/$(2).m
	$(foreach c,$(3),sed -i -E 's/^(  $(word 1,$(subst =, ,$(c))) *: )[0-9]+;/\1$(word 2,$(subst =, ,$(c)));/' $(MURPHI_BUILD)/$(2).m && \
	  grep -Eq '^  $(word 1,$(subst =, ,$(c))) *: $(word 2,$(subst =, ,$(c)));' $(MURPHI_BUILD)/$(2).m && ) true
	rumur --threads 2 $(4) --output $(MURPHI_BUILD)/$(2).c $(MURPHI_BUILD)/$(2).m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$(2) $(MURPHI_BUILD)/$(2).c -lpthread
endef

# A model must finish inside the limit with no error.
define murphi_pass
	$(call murphi_build,$(1),$(1),)
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || \
	  { tail -n 60 $(MURPHI_BUILD)/$(1).log; echo "model $(1) FAILED"; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/$(1).log
	grep 'states, ' $(MURPHI_BUILD)/$(1).log
endef

# A broken variant must be caught with the expected message.
# Arguments: model, run name, overrides, message, rumur options.
define murphi_catch
	$(call murphi_build,$(1),$(2),$(3),$(5))
	! timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(2) > $(MURPHI_BUILD)/$(2).log 2>&1
	grep -q '$(4)' $(MURPHI_BUILD)/$(2).log
	@echo 'variant $(2) caught: $(4)'
endef

.PHONY: model model-variants

model: model-variants
	$(call murphi_pass,slice_msgs)
	$(call murphi_pass,order_pipe)
	$(call murphi_pass,line_release)

# line_table_full runs without deadlock detection, so that the liveness
# property catches the full table and not the stuck state alone.
model-variants:
	$(call murphi_catch,order_pipe,order_no_bypass,HIT_BYPASS=0,misses a coherent write)
	$(call murphi_catch,order_pipe,order_release_5,RELEASE_AGE=5,misses a coherent write)
	$(call murphi_catch,order_pipe,order_entry_late,ENTRY_LATE=2,misses a coherent write)
	$(call murphi_catch,order_pipe,order_epoch_short,EPOCHS=2 REPLAY_LIMIT=3 WRITES=4 READS=2,exactly one current read)
	$(call murphi_catch,slice_msgs,slice_reset_keeps,RESET_CLEARS=0,during reset)
	$(call murphi_catch,slice_msgs,slice_report_lost,LOST_STALE=1,misses a coherent write)
	$(call murphi_catch,slice_msgs,slice_credit_early,CREDIT_EARLY=1,request FIFO overflow)
	$(call murphi_catch,slice_msgs,slice_epoch_none,EPOCHS=1,owns a live entry)
	$(call murphi_catch,line_release,line_table_full,FAIL_TABLE=1,property "every batch completes" violated,--deadlock-detection off)
	$(call murphi_catch,line_release,line_marker_clears,MARKER_CLEARS=1,a line whose entry failed is released as OK)
	$(call murphi_catch,line_release,line_discard_one,DISCARD_REST=0,ends without REPLAY_LIMIT)
