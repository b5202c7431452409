FLOW_HOME ?= /opt/orfs/flow
CORES ?= 8
export TMPDIR = /tmp

DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(CORES) DONT_USE_CELLS='$(DONT_USE)'
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ogm_slice/config.mk
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ogm/config.mk

SLICE_RESULTS = build/ogm_slice/results/asap7/ogm_slice/base
TOP_RESULTS = build/ogm/results/asap7/ogm/base
STAMPS = build/stamps
UNCHANGED = bash scripts/unchanged.sh

RTL = $(wildcard rtl/*.sv)
SLICE_INPUTS = $(RTL) flow/ogm_slice flow/sdc Makefile
TOP_INPUTS = $(SLICE_INPUTS) flow/ogm

.PHONY: all ci own bench bench-slice bench-top mutants slice-place slice-views top-synth top-place early early-slice early-top \
        check-floorplan check-floorplan-bad clean

all: slice-place top-place

include tests/own_checks.mk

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

# partition abstract and timing views, one corner per session
# The views are written from the placed partition until the routed one exists,
# from its SDC without set_driving_cell, and the abstract's M6 bands are opened
# again for the top's buses.

SLICE_VIEWS = build/ogm/slice/results/asap7/ogm_slice/base
SLICE_ABSTRACT = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ogm_slice/config.mk WORK_HOME=$(CURDIR)/build/ogm/slice ABSTRACT_SOURCE=3_place

slice-views: slice-place
	mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_VIEWS)/3_place.odb
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/3_place.sdc > $(SLICE_VIEWS)/3_place.sdc
	$(SLICE_ABSTRACT) CORNERS=slow do-generate_abstract
	$(SLICE_ABSTRACT) CORNERS=fast do-generate_abstract
	SLICE_VIEWS=$(SLICE_VIEWS) ABSTRACT_SOURCE=3_place openroad -no_init -exit flow/ogm/abstract_bands.tcl

# top through placement

top-synth: slice-views
	rm -rf build/ogm/logs build/ogm/objects build/ogm/reports build/ogm/results
	$(TOP_FLOW) synth

top-place: slice-place
	@if $(UNCHANGED) check $(STAMPS)/top-place $(TOP_INPUTS) && [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  echo "top-place: inputs unchanged"; \
	else \
	  $(MAKE) top-synth && \
	  $(TOP_FLOW) place && \
	  $(UNCHANGED) record $(STAMPS)/top-place $(TOP_INPUTS); \
	fi

# constraints before routing

early: early-slice early-top

early-slice: slice-place
	signoff run signoff/ogm_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/ogm_slice.early

early-top: top-synth
	signoff run signoff/ogm.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ogm.early

# floorplan and scan targets

check-floorplan: slice-place
	openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-bad: slice-place
	$(MAKE) -f tests/check_floorplan.mk check-floorplan-moved-macro

# continuous integration

own: fourstate fourstate-bad query-latency query-latency-bad vt-mix vt-mix-bad

vt-mix vt-mix-bad: slice-place

ci: bench mutants slice-place check-floorplan check-floorplan-bad early own

clean:
	rm -rf build/ogm_slice build/ogm build/signoff build/own $(STAMPS)
