# Formal RTL equality of the grade against release 1.1

RTL_EQUIV_WORK := $(FLOW_ROOT)/build/rtl_equiv

.PHONY: grade-rtl-equiv
grade-rtl-equiv: eco-source grade-source
	python3 $(FLOW_ROOT)/scripts/rtl_equiv.py --release $(ECO_SOURCE)/rtl --grade $(GRADE_SOURCE)/rtl \
	  --work $(RTL_EQUIV_WORK) --platform $(FLOW_HOME)/platforms/asap7 --fq-depth $(FQ_DEPTH)
