# Omolon-L1I build entry points
SHELL := /bin/bash
FQ_DEPTH ?= 8
SIGNOFF_JOBS ?= 8

.PHONY: all ci bench model signoff clean

all: place

include flow.mk

# RTL and bench
bench:
	signoff run signoff/omolon_l1i.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Murphi models of the snoop, miss and fill protocol (outside CI)
model:
	bash model/run.sh

# CI: the checks of every landing
ci:
	bash scripts/ci.sh

# Whole sign-off; the flow stops at placement for now, so the checks that need the
# routed layout fail and stand in signoff/pending.
signoff: place
	signoff run signoff/omolon_l1i.toml -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/flow build/signoff build/model
