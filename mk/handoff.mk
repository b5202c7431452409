HANDOFF = build/handoff
HANDOFF_THREADS = 2

.PHONY: handoff handoff-bad

# views for chip integration
# The views are taken from the final databases as they stand, which make
# top-eco and make top-sources build first, and the manifest records for each
# view whether its stage's stamp matches the checkout.
handoff_stamp = $(1)=$$($(UNCHANGED) check $(STAMPS)/$(1) $(2) && echo current || echo stale)
HANDOFF_ENVIRONMENT = FLOW_HOME=$(FLOW_HOME) SLICE_RESULTS=$(SLICE_RESULTS) TOP_RESULTS=$(TOP_ECO_RESULTS) \
  SLICE_VIEWS=$(SLICE_FINAL_VIEWS) SOURCES_FILE=signoff/ogm.sources.toml STAMPS=$(STAMPS) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_STAMPS="$(call handoff_stamp,slice-final,$(SLICE_INPUTS)) \
    $(call handoff_stamp,slice-final-views,$(SLICE_VIEW_INPUTS)) \
    $(call handoff_stamp,top-eco,$(TOP_ECO_INPUTS))"

handoff:
	$(HANDOFF_ENVIRONMENT) scripts/handoff/run.sh $(HANDOFF)

# a copy without one view and with another emptied must fail the manifest
# check on exactly those two
handoff-bad:
	rm -rf $(HANDOFF)-bad
	cp -al $(HANDOFF) $(HANDOFF)-bad
	rm $(HANDOFF)-bad/MANIFEST.tsv $(HANDOFF)-bad/ogm/ogm_fast.spef $(HANDOFF)-bad/ogm_slice/ogm_slice_shift.sdc
	touch $(HANDOFF)-bad/ogm_slice/ogm_slice_shift.sdc
	! $(HANDOFF_ENVIRONMENT) scripts/handoff/manifest.sh $(HANDOFF)-bad > $(HANDOFF)-bad/manifest.log 2>&1
	cat $(HANDOFF)-bad/manifest.log
	grep '^handoff: FAIL ogm/ogm_fast.spef is missing$$' $(HANDOFF)-bad/manifest.log
	grep '^handoff: FAIL ogm_slice/ogm_slice_shift.sdc is empty$$' $(HANDOFF)-bad/manifest.log
	test $$(grep -c '^handoff: FAIL' $(HANDOFF)-bad/manifest.log) -eq 3
