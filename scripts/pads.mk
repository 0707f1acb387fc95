.PHONY: pad-list bond-diagram check-bonds

# These read the finished layout and never build it. The layout can be pointed elsewhere on the command
# line, such as PADS_DEF=... for a trial.
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PADS_DEF ?= $(CHIP)/final.def
PADS_GDS ?= $(CHIP)/final.gds
PAD_PLAN := flow/pads.csv
PAD_SUPPLIES := VDD VSS IOVDD IOVSS
BOND_DIAGRAM ?= runs/bond_diagram.png
pad_inputs = --def $(PADS_DEF) $(addprefix --lef ,$(IO_LEFS)) --pads $(PAD_PLAN)

pad-list:
	$(PYTHON) scripts/pad_list.py $(pad_inputs) --ports doc/interface.rst --doc doc/pads.rst

bond-diagram:
	$(LAYOUT_PYTHON) scripts/bond_diagram.py $(pad_inputs) --gds $(PADS_GDS) --lyp $(KIT_KLAYOUT)/sg13g2.lyp \
		--package doc/pads.rst --out $(BOND_DIAGRAM)

check-bonds:
	$(PYTHON) scripts/check_bonds.py $(pad_inputs) --ports doc/interface.rst --package doc/pads.rst \
		--supplies $(PAD_SUPPLIES)
