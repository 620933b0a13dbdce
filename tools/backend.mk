# Tools of the back-end steps: the layout stages run in $(LAYOUT) from tools.mk

# GDS with KLayout: the merge, then the kit's seal ring and TopMetal fill around our own fill
GDS_MERGE = python3 scripts/gds_merge.py
SEAL_AND_FILL = scripts/seal_and_fill

# picture of a layout, drawn by OpenROAD without a display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -exit
