# Formal RTL equality of the grade against release 1.1 with the repair
#
# The reference copy is release 1.1's RTL (rtl/ with eco/rtl.patch) and the
# repair, grade/rtl.patch, which the grade carries on top of it. Any further
# grade patch must keep the function, and the proof holds it to that.

RTL_EQUIV_WORK      := $(FLOW_ROOT)/build/rtl_equiv
RTL_EQUIV_REFERENCE := $(RTL_EQUIV_WORK)/reference
RTL_EQUIV_PATCHES   := $(FLOW_ROOT)/eco/rtl.patch $(FLOW_ROOT)/grade/rtl.patch

.PHONY: grade-rtl-equiv
grade-rtl-equiv: grade-source
	rm -rf $(RTL_EQUIV_REFERENCE)
	mkdir -p $(RTL_EQUIV_REFERENCE)
	cp -r $(FLOW_ROOT)/rtl $(RTL_EQUIV_REFERENCE)/
	for patch in $(RTL_EQUIV_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(RTL_EQUIV_REFERENCE) < $$patch || exit 1; done
	python3 $(FLOW_ROOT)/scripts/rtl_equiv.py --release $(RTL_EQUIV_REFERENCE)/rtl --grade $(GRADE_SOURCE)/rtl \
	  --work $(RTL_EQUIV_WORK) --platform $(FLOW_HOME)/platforms/asap7 --fq-depth $(FQ_DEPTH)
