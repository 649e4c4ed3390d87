# Wire RC fitted to extraction

RC_WORK ?= $(WORK_HOME)
RC_RESULTS = $(RC_WORK)/results/ihp-sg13g2/melitaea_msc/base
RC_SPEF ?= build/signoff/melitaea_msc/parasitics/typ_1p20V_25C.spef
RC_OUT = $(RC_WORK)/rc_fit

# Fit the layers, estimate the longest nets at placement, then fit again with the detour
.PHONY: rc-fit
rc-fit:
	mkdir -p $(RC_OUT)
	python3 flow/rc_fit.py --def $(RC_RESULTS)/6_final.def --spef $(RC_SPEF) \
	  --nets-out $(RC_OUT)/nets.txt --tcl $(RC_OUT)/layers.tcl
	MSC_RC_ODB=$(RC_RESULTS)/6_final.odb MSC_RC_NETS=$(RC_OUT)/nets.txt MSC_RC_OUT=$(RC_OUT)/placement.txt \
	  MSC_RC_FITTED=$(RC_OUT)/layers.tcl PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit flow/rc_estimate.tcl
	python3 flow/rc_fit.py --def $(RC_RESULTS)/6_final.def --spef $(RC_SPEF) \
	  --placement $(RC_OUT)/placement.txt --tcl flow/rc_fitted.tcl --table $(RC_OUT)/table.rst
