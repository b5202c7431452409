include flow/orfs.mk
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ogm_slice/config.mk
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ogm/config.mk

SLICE_RESULTS = build/ogm_slice/results/asap7/ogm_slice/base
TOP_RESULTS = build/ogm/results/asap7/ogm/base
STAMPS = build/stamps
UNCHANGED = bash scripts/unchanged.sh

RTL = $(wildcard rtl/*.sv)
SLICE_INPUTS = $(RTL) flow/ogm_slice flow/common $(wildcard flow/sdc/ogm_slice_*.sdc) flow/orfs.mk

.PHONY: all ci own bench bench-slice bench-top mutants slice-place slice-final slice-views slice-final-views top-final top-eco top-sources pictures signoff signoff-slice signoff-top early early-slice early-top \
        check-floorplan check-floorplan-bad clean

all: top-eco

include tests/own_checks.mk
include mk/handoff.mk
include mk/drc_sram.mk

# function

bench: bench-slice bench-top

bench-slice:
	signoff run signoff/ogm_slice.toml --only lock,design,bench --out build/signoff/ogm_slice.bench

bench-top:
	signoff run signoff/ogm.toml --only lock,design,bench --out build/signoff/ogm.bench

mutants:
	signoff run signoff/ogm.toml --only mutants,coverage --out build/signoff/ogm.mutants
	signoff run signoff/ogm_slice.toml --only mutants,coverage --out build/signoff/ogm_slice.mutants

# partition through placement

slice-place:
	@if $(UNCHANGED) check $(STAMPS)/slice-place $(SLICE_INPUTS) && [ -f $(SLICE_RESULTS)/3_place.odb ]; then \
	  echo "slice-place: inputs unchanged"; \
	else \
	  rm -rf build/ogm_slice && \
	  $(SLICE_FLOW) place && \
	  $(UNCHANGED) record $(STAMPS)/slice-place $(SLICE_INPUTS); \
	fi

# partition clock tree, routing, fill and GDS

slice-final: slice-place
	@if $(UNCHANGED) check $(STAMPS)/slice-final $(SLICE_INPUTS) && [ -f $(SLICE_RESULTS)/6_final.gds ]; then \
	  echo "slice-final: inputs unchanged"; \
	else \
	  $(SLICE_FLOW) finish && \
	  klayout -zz -rd gds=$(SLICE_RESULTS)/6_final.gds -rd prefix=ogm_slice_ -r scripts/gds/unique_vias.py && \
	  $(UNCHANGED) record $(STAMPS)/slice-final $(SLICE_INPUTS); \
	fi

# placed partition views
# The top's early checks run on a top synthesized against views of the
# placed partition, so that CI needs no routed partition. They are written
# one corner per session from its SDC without set_driving_cell, and the
# abstract's M6 bands are opened again for the top's buses.

EARLY_HOME = build/ogm_early
PLACED_VIEWS = $(EARLY_HOME)/slice/results/asap7/ogm_slice/base
SLICE_ABSTRACT = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ogm_slice/config.mk WORK_HOME=$(CURDIR)/$(EARLY_HOME)/slice ABSTRACT_SOURCE=3_place

slice-views: slice-place
	mkdir -p $(PLACED_VIEWS)
	cp $(SLICE_RESULTS)/3_place.odb $(PLACED_VIEWS)/3_place.odb
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/3_place.sdc > $(PLACED_VIEWS)/3_place.sdc
	$(SLICE_ABSTRACT) CORNERS=slow do-generate_abstract
	$(SLICE_ABSTRACT) CORNERS=fast do-generate_abstract
	$(SLICE_ABSTRACT) CORNERS=typical do-generate_abstract
	SLICE_VIEWS=$(PLACED_VIEWS) ABSTRACT_SOURCE=3_place openroad -no_init -exit flow/ogm/abstract_bands.tcl

# routed partition views
# The abstract and the timing views of the routed partition, each corner in
# a session of its own and from an SDC without a driving cell on the clock.
# The views' script lies outside the partition's inputs, so that a change to
# it writes the views and the top again but not the partition.

SLICE_FINAL_VIEWS = build/ogm_slice/views
SLICE_RUN = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ogm_slice/config.mk run

SLICE_VIEW_INPUTS = $(SLICE_INPUTS) flow/ogm_slice_views

slice-final-views: slice-final
	@if $(UNCHANGED) check $(STAMPS)/slice-final-views $(SLICE_VIEW_INPUTS) && [ -f $(SLICE_FINAL_VIEWS)/ogm_slice_typical.lib ]; then \
	  echo "slice-final-views: inputs unchanged"; \
	else \
	  rm -rf $(SLICE_FINAL_VIEWS) && \
	  $(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/ogm_slice/abstract.tcl RUN_LOG_NAME_STEM=7_abstract && \
	  $(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/ogm_slice_views/views.tcl RUN_LOG_NAME_STEM=7_view_slow VIEW_CORNER=slow && \
	  $(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/ogm_slice_views/views.tcl RUN_LOG_NAME_STEM=7_view_fast VIEW_CORNER=fast && \
	  $(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/ogm_slice_views/views.tcl RUN_LOG_NAME_STEM=7_view_typical VIEW_CORNER=typical && \
	  for view in ogm_slice.lef ogm_slice_slow.lib ogm_slice_fast.lib ogm_slice_typical.lib \
	             ogm_slice_slow_ocv.lib ogm_slice_fast_ocv.lib ogm_slice_typical_ocv.lib \
	             ogm_slice_slow_clock.tsv ogm_slice_fast_clock.tsv ogm_slice_typical_clock.tsv; do \
	    test -s $(SLICE_FINAL_VIEWS)/$$view || { echo "slice-final-views: no $$view"; exit 1; }; \
	  done && \
	  $(UNCHANGED) record $(STAMPS)/slice-final-views $(SLICE_VIEW_INPUTS); \
	fi

# top on the routed partition views

TOP_INPUTS = $(SLICE_VIEW_INPUTS) flow/ogm flow/sdc

top-final: slice-final-views
	@if $(UNCHANGED) check $(STAMPS)/top-final $(TOP_INPUTS) && [ -f $(TOP_RESULTS)/6_final.gds ]; then \
	  echo "top-final: inputs unchanged"; \
	else \
	  rm -rf build/ogm && \
	  $(TOP_FLOW) SLICE_VIEWS=$(CURDIR)/$(SLICE_FINAL_VIEWS) finish && \
	  $(UNCHANGED) record $(STAMPS)/top-final $(TOP_INPUTS); \
	fi

# ECO on the routed top
# One pass of the last repairs on the routed layout's extraction: the first
# session (flow/ogm_eco/repair.tcl) lists the shift-mode hold misses, repairs
# functional setup and hold with the resizer and buffers the shift-mode
# misses where functional setup leaves room, and writes its changes down; the
# second (flow/ogm_eco/repair_apply.tcl) makes them on the routed database
# and routes the changed nets globally; the flow's detailed route, fill,
# final report and GDS finish it. The port registers' clock and shift-mode
# hold, which release 1.0 set in four more passes here, are the clock tree
# step's and the flow's repairs' (flow/ogm/port_leaves.tcl,
# flow/ogm/shift_hold.tcl).

TOP_ECO_RESULTS = build/ogm/results/asap7/ogm/eco
TOP_ECO_INPUTS = $(TOP_INPUTS) flow/ogm_eco
TOP_ECO_FLOW = $(TOP_FLOW) SLICE_VIEWS=$(CURDIR)/$(SLICE_FINAL_VIEWS) FLOW_VARIANT=eco

top-eco: top-final
	@if $(UNCHANGED) check $(STAMPS)/top-eco $(TOP_ECO_INPUTS) && [ -f $(TOP_ECO_RESULTS)/6_final.gds ]; then \
	  echo "top-eco: inputs unchanged"; \
	else \
	  rm -rf build/ogm/results/asap7/ogm/eco build/ogm/logs/asap7/ogm/eco \
	    build/ogm/reports/asap7/ogm/eco build/ogm/objects/asap7/ogm/eco && \
	  $(TOP_ECO_FLOW) ECO_INPUT=$(CURDIR)/$(TOP_RESULTS)/6_final.odb run \
	    RUN_SCRIPT=$(CURDIR)/flow/ogm_eco/repair.tcl RUN_LOG_NAME_STEM=5_0_eco_repair && \
	  $(TOP_ECO_FLOW) ECO_INPUT=$(CURDIR)/$(TOP_RESULTS)/6_final.odb run \
	    RUN_SCRIPT=$(CURDIR)/flow/ogm_eco/repair_apply.tcl RUN_LOG_NAME_STEM=5_0_eco_apply && \
	  $(TOP_ECO_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  $(UNCHANGED) record $(STAMPS)/top-eco $(TOP_ECO_INPUTS); \
	fi

# bump feed points for the top's supply analysis
# The generated file is committed, because signoff reads it from signoff/.

top-sources: top-eco
	TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb SOURCES_FILE=signoff/ogm.sources.toml \
	  openroad -no_init -exit scripts/bumps.tcl

# sign-off of both levels and the project's own checks on the final netlists
# Every step runs, so that one miss does not hide the next, and the target
# fails if any of them failed. The steps run in groups, SIGNOFF_JOBS groups
# at a time, the steps of a group one after the other (a check's bad-input
# run reads its good run's output, or writes into the same folder). The two
# sign-off runs are groups of their own with their cores pinned. The top's
# run waits for the partition's, because its levels and power checks read the
# partition's finished report, and a run empties its folder when it starts.
# drc-sram reads the top's DRC markers and ir-map both levels' power lists, so
# their groups wait for both runs. The shared simulation models are built once
# before any group starts. Each step's output comes out whole when it ends
# (make -O), and every failed step is listed.

SIGNOFF_JOBS ?= 6
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_SLICE_CORES ?= 3
SIGNOFF_FAILED = $(STAMPS)/signoff.failed
SIGNOFF_GROUPS = top slice drc bist flat ir scan scanbad scantop scantopbad fourstate vtmix query handoff
signoff_group_top = signoff-top
signoff_group_slice = signoff-slice
signoff_group_drc = drc-sram drc-sram-bad
signoff_group_bist = bist-stuck bist-stuck-bad
signoff_group_flat = flat-timing flat-timing-bad
signoff_group_ir = ir-map ir-map-bad
signoff_group_scan = scan-shift
signoff_group_scanbad = scan-shift-bad
signoff_group_scantop = scan-shift-top
signoff_group_scantopbad = scan-shift-top-bad
signoff_group_fourstate = fourstate fourstate-bad
signoff_group_vtmix = vt-mix vt-mix-bad vt-mix-final vt-mix-final-bad
signoff_group_query = query-latency query-latency-bad
signoff_group_handoff = handoff handoff-bad

.PHONY: signoff-groups signoff-models

signoff: top-eco top-sources
	@mkdir -p $(STAMPS) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -O signoff-groups
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-groups: $(addprefix signoff-group-,$(SIGNOFF_GROUPS))
$(addprefix signoff-group-,$(SIGNOFF_GROUPS)): signoff-models
signoff-group-top: signoff-group-slice
signoff-group-drc signoff-group-ir: signoff-group-top signoff-group-slice

signoff-models:
	@$(MAKE) --no-print-directory $(OWN_MACRO_MODEL) $(OWN_STUCK_MACRO_MODEL) $(OWN_CELL_MODELS) || echo signoff-models >> $(SIGNOFF_FAILED)

signoff-group-%:
	@for step in $(signoff_group_$*); do \
	  echo "signoff: $$step started $$(date +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$step; then echo "signoff: $$step passed $$(date +%H:%M:%S)"; \
	  else echo "signoff: $$step FAILED $$(date +%H:%M:%S)"; echo $$step >> $(SIGNOFF_FAILED); fi; \
	done

signoff-slice:
	signoff run signoff/ogm_slice.toml -j $(SIGNOFF_SLICE_CORES) --out build/signoff/ogm_slice

signoff-top:
	signoff run signoff/ogm.toml -j $(SIGNOFF_TOP_CORES) --out build/signoff/ogm

# layout pictures and the top's clock tree, committed under doc/pictures

LAYER_PROPERTIES = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

pictures: top-eco
	klayout -zz -rd gds=$(SLICE_RESULTS)/6_final.gds -rd layer_properties=$(LAYER_PROPERTIES) \
	  -rd image=doc/pictures/ogm_slice_route.png -r flow/ogm_slice/picture.py
	klayout -zz -rd gds=$(TOP_ECO_RESULTS)/6_final.gds -rd layer_properties=$(LAYER_PROPERTIES) \
	  -rd image=doc/pictures/ogm_route.png -r flow/ogm_slice/picture.py
	CLOCK_DUMP_DB=$(TOP_ECO_RESULTS)/6_final.odb CLOCK_DUMP_OUT=build/ogm_clock_tree.tsv \
	  openroad -no_init -exit scripts/clock_picture/clock_dump.tcl
	klayout -zz -rd table=build/ogm_clock_tree.tsv -rd image=doc/pictures/ogm_clock_tree.png \
	  -r scripts/clock_picture/clock_picture.py

# constraints before routing

early: early-slice early-top

early-slice: slice-place
	signoff run signoff/ogm_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/ogm_slice.early

early-top: slice-views
	rm -rf $(EARLY_HOME)/logs $(EARLY_HOME)/objects $(EARLY_HOME)/reports $(EARLY_HOME)/results
	$(TOP_FLOW) WORK_HOME=$(CURDIR)/$(EARLY_HOME) SLICE_VIEWS=$(CURDIR)/$(PLACED_VIEWS) SLICE_VIEW_SUFFIX= synth
	signoff run signoff/ogm.toml -D slice_views=$(PLACED_VIEWS) -D slice_view_suffix= --early $(EARLY_HOME)/results/asap7/ogm/base/1_2_yosys.v \
	  --out build/signoff/ogm.early

# floorplan and scan targets

check-floorplan: slice-place
	openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-bad: slice-place
	$(MAKE) -f tests/check_floorplan.mk check-floorplan-moved-macro

# continuous integration

own: fourstate fourstate-bad query-latency query-latency-bad vt-mix vt-mix-bad view-patch view-patch-bad

vt-mix vt-mix-bad: slice-place

ci: bench mutants slice-place check-floorplan check-floorplan-bad early own

clean:
	rm -rf build/ogm_slice build/ogm build/ogm_early build/signoff build/own $(STAMPS)
