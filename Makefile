# Omolon-L1I build entry points
SHELL := /bin/bash
FQ_DEPTH ?= 12
SIGNOFF_JOBS ?= 8

.PHONY: all ci bench model signoff clean

all: final

include flow.mk
include eco.mk
include grade.mk
-include rtl_equiv.mk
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

# Whole sign-off: the flow to GDS, release 1.1's ECO on it, and release 2.1's
# flow beside them; then the signoff command and the project's own checks for
# all three. Release 2.1 runs at its own pinned thread count (grade.mk).
signoff:
	mkdir -p build/signoff-own
	$(MAKE) --no-print-directory grade-final grade-power-sources handoff-grade \
	  >build/signoff-own/grade_flow.log 2>&1 & grade=$$!; \
	  $(MAKE) --no-print-directory final handoff eco-final handoff-eco; built=$$?; \
	  wait $$grade || { echo "release 2.1's flow failed, see build/signoff-own/grade_flow.log"; built=1; }; \
	  test $$built -eq 0
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RELEASES="$(SIGNOFF_RELEASES)" \
	  FLOW_VARIANT=$(FLOW_VARIANT) bash scripts/signoff.sh

clean:
	rm -rf build/flow build/signoff build/model
