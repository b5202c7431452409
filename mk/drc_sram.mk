DRC_SRAM_SIGNOFF = build/signoff/ogm
DRC_SRAM_TOP_ODB = $(TOP_ECO_RESULTS)/6_final.odb
DRC_SRAM_SLICE_ODB = $(SLICE_RESULTS)/6_final.odb
DRC_SRAM = $(OWN_BUILD)/drc_sram
DRC_SRAM_BAD = $(OWN_BUILD)/drc_sram-bad

.PHONY: drc-sram drc-sram-bad

# top sign-off DRC markers on the partitions' SRAMs
drc-sram:
	DRC_SRAM_WORK=$(DRC_SRAM) scripts/drc_sram/run.sh $(DRC_SRAM_SIGNOFF) $(DRC_SRAM_TOP_ODB) $(DRC_SRAM_SLICE_ODB)

# The first M4.W.3 marker is moved to (300, 130) um, the middle of the spine
# between the two rows of partitions, and must be the only one found
# unexplained. An M6 marker on an SRAM must fail too, since only the SRAM
# pin rules are explained there. A copy without its markers file must fail
# on that file.
drc-sram-bad:
	rm -rf $(DRC_SRAM_BAD)
	mkdir -p $(DRC_SRAM_BAD)/moved/drc $(DRC_SRAM_BAD)/missing/drc
	cp $(DRC_SRAM_SIGNOFF)/report.json $(DRC_SRAM_BAD)/moved/report.json
	cp $(DRC_SRAM_SIGNOFF)/report.json $(DRC_SRAM_BAD)/missing/report.json
	awk '!moved && $$1 == "M4.W.3" { printf "%s 300.000 130.000 %.3f %.3f\n", $$1, 300 + $$4 - $$2, 130 + $$5 - $$3; moved = 1; next } { print }' \
	  $(DRC_SRAM_SIGNOFF)/drc/violations.txt > $(DRC_SRAM_BAD)/moved/drc/violations.txt
	! DRC_SRAM_WORK=$(DRC_SRAM_BAD)/moved scripts/drc_sram/run.sh $(DRC_SRAM_BAD)/moved $(DRC_SRAM_TOP_ODB) $(DRC_SRAM_SLICE_ODB) \
	  > $(DRC_SRAM_BAD)/moved.log 2>&1
	cat $(DRC_SRAM_BAD)/moved.log
	grep '^unexplained M4.W.3 300.000 130.000 .* in top$$' $(DRC_SRAM_BAD)/moved.log
	grep '^drc-sram: FAIL, 1 of [0-9]* counted markers are not M4.S.2 or M4.W.3 markers on an SRAM$$' $(DRC_SRAM_BAD)/moved.log
	python3 tests/cases/drc_sram_m6_marker.py $(DRC_SRAM_SIGNOFF) $(DRC_SRAM)/outlines.txt $(DRC_SRAM_BAD)/m6
	! DRC_SRAM_WORK=$(DRC_SRAM_BAD)/m6 scripts/drc_sram/run.sh $(DRC_SRAM_BAD)/m6 $(DRC_SRAM_TOP_ODB) $(DRC_SRAM_SLICE_ODB) \
	  > $(DRC_SRAM_BAD)/m6.log 2>&1
	cat $(DRC_SRAM_BAD)/m6.log
	grep '^unexplained M6.W.3 .* on SRAM u_slice[0-7]/' $(DRC_SRAM_BAD)/m6.log
	grep '^drc-sram: FAIL, 1 of [0-9]* counted markers are not M4.S.2 or M4.W.3 markers on an SRAM$$' $(DRC_SRAM_BAD)/m6.log
	! DRC_SRAM_WORK=$(DRC_SRAM_BAD)/missing scripts/drc_sram/run.sh $(DRC_SRAM_BAD)/missing $(DRC_SRAM_TOP_ODB) $(DRC_SRAM_SLICE_ODB) \
	  > $(DRC_SRAM_BAD)/missing.log 2>&1
	cat $(DRC_SRAM_BAD)/missing.log
	grep '^drc-sram: FAIL, $(DRC_SRAM_BAD)/missing/drc/violations.txt is missing$$' $(DRC_SRAM_BAD)/missing.log
