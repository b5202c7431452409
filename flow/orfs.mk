FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

# Runs repeat exactly only at a fixed thread count.
CORES = 8

DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(CORES) DONT_USE_CELLS='$(DONT_USE)'
