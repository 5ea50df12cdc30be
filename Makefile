# Omolon-L1I build entry points
SHELL := /bin/bash
FQ_DEPTH ?= 12
SIGNOFF_JOBS ?= 8

.PHONY: all ci bench model signoff clean

all: final

include flow.mk
include eco.mk
-include handoff.mk

# RTL and bench
bench:
	signoff run signoff/omolon_l1i.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Murphi models of the snoop, miss and fill protocol (outside CI)
model:
	bash model/run.sh

# CI: the checks of every landing
ci:
	bash scripts/ci.sh

# Whole sign-off: the flow to GDS, release 1.1's ECO on it, the signoff command
# and the project's own checks, for both
signoff: final handoff eco-final handoff-eco
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" FLOW_VARIANT=$(FLOW_VARIANT) RUN_NAME="$(RUN_NAME)" bash scripts/signoff.sh

clean:
	rm -rf build/flow build/signoff build/model
