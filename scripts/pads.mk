.PHONY: pad-list check-bonds

# These read the finished layout and never build it. The layout can be pointed elsewhere on the command
# line, such as PADS_DEF=... for a trial.
PYTHON ?= python3
PADS_DEF ?= $(CHIP)/final.def
PAD_PLAN := flow/pads.csv
PAD_SUPPLIES := VDD VSS IOVDD IOVSS
pad_inputs = --def $(PADS_DEF) $(addprefix --lef ,$(IO_LEFS)) --pads $(PAD_PLAN)

pad-list:
	$(PYTHON) scripts/pad_list.py $(pad_inputs) --ports doc/interface.rst --doc doc/pads.rst

check-bonds:
	$(PYTHON) scripts/check_bonds.py $(pad_inputs) --ports doc/interface.rst --package doc/pads.rst \
		--supplies $(PAD_SUPPLIES)
