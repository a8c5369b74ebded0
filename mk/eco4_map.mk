# Release 1.4: the fix over the 1.3 layout as a picture (runs/eco4.png)

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco4-map

# claimed spares, moved pins and the new wires of the fix's nets, with the 1.3 wires they replace
eco4-map: $(ECO4_DIR)/final/$(DESIGN).odb
	$(KLAYOUT_PYTHON) flow/eco4/eco_map.py $(ECO3_DIR)/final/$(DESIGN).def $(ECO4_DIR)/final/$(DESIGN).def runs/eco4.png
