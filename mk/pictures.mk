# the README's floorplan and the partition's, drawn from the GDS by KLayout's Python module

.PHONY: doc-floorplan doc-partition-picture

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_WIDTH := 560

# the top's GDS holds the partitions' layout, and its DEF gives the H-tree's wires by name
doc-floorplan: build/fxs_top/final.gds build/fxs_top/final.def scripts/floorplan_picture.py
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --gds build/fxs_top/final.gds --def build/fxs_top/final.def \
		--lef $(REGFILE_LEF) --lef $(RAM_LEF) --width $(PICTURE_WIDTH) --out doc/layout.png

doc-partition-picture: build/fxs_group/final.gds scripts/floorplan_picture.py
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --partition fxs_group --gds build/fxs_group/final.gds \
		--lef $(REGFILE_LEF) --width $(PICTURE_WIDTH) --out doc/partition.png
