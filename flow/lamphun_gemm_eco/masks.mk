# ==============================================================================
# masks.mk : GDS masks that the metal-only fix changes
# ==============================================================================

PYTHON_EXE ?= python3

# The kit's layer map gives M1 to M4 pin and label datatypes, and the vias none.
ECO_MASK_ALLOWED     := M1,M2,M3,M4,V1,V2,V3,M1.PIN,M2.PIN,M3.PIN,M4.PIN,M1.LABEL,M2.LABEL,M3.LABEL,M4.LABEL
ECO_MASK_FAULTS      := $(ECO_FAULTS)/masks
ECO_MASK_FAULT_LAYER ?= M5

ECO_MASK_DIFF = FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/mask_diff.py \
	--before $(GEMM_RESULTS)/6_final.gds --allowed $(ECO_MASK_ALLOWED)

.PHONY: eco-masks eco-mask-fault

# ------------------------------------------------------------------------------
# Layer by layer comparison with release 1.3
# ------------------------------------------------------------------------------
# Both GDS files are read as they stand: a prerequisite on the fix's GDS
# would start its layout run.
eco-masks:
	mkdir -p $(ECO_REPORTS)
	$(ECO_MASK_DIFF) --after $(ECO_RESULTS)/6_final.gds --report $(ECO_REPORTS)/masks.txt

# ------------------------------------------------------------------------------
# Comparison seen to fail
# ------------------------------------------------------------------------------
# One box on ECO_MASK_FAULT_LAYER in the top cell of a copy of the fix's GDS.
# A box that the layer's shapes already cover would change no mask, so the
# copy is refused then.
define ECO_MASK_FAULT_SHAPE
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.environ["PROJECT_ROOT"], "scripts"))
from mask_diff import kit_layer_names

name = os.environ["FAULT_LAYER"]
keys = [key for key, value in kit_layer_names(os.environ["FLOW_HOME"]).items() if value == name]
if len(keys) != 1:
    sys.exit(f"mask fault: no layer {name} in the kit's map")

layout = db.Layout()
layout.read(os.environ["FAULT_IN"])
top = layout.top_cells()[0]
layer = layout.layer(*keys[0])
center = top.bbox().center()
box = db.Box(center.x, center.y, center.x + 2000, center.y + 400)
if (db.Region(box) - db.Region(top.begin_shapes_rec_overlapping(layer, box))).is_empty():
    sys.exit(f"mask fault: {name} already covers {box}")

top.shapes(layer).insert(box)
layout.write(os.environ["FAULT_OUT"])
print(f"mask fault: box {box.to_dtype(layout.dbu)} on {name} in {top.name}")
endef
export ECO_MASK_FAULT_SHAPE

eco-mask-fault:
	rm -rf $(ECO_MASK_FAULTS) && mkdir -p $(ECO_MASK_FAULTS)
	PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) FAULT_LAYER=$(ECO_MASK_FAULT_LAYER) \
	FAULT_IN=$(ECO_RESULTS)/6_final.gds FAULT_OUT=$(ECO_MASK_FAULTS)/6_final.gds \
	$(PYTHON_EXE) -c "$$ECO_MASK_FAULT_SHAPE"
	status=0; \
	$(ECO_MASK_DIFF) --after $(ECO_MASK_FAULTS)/6_final.gds --report $(ECO_MASK_FAULTS)/masks.txt \
	  > $(ECO_MASK_FAULTS)/masks.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^not allowed: $(ECO_MASK_FAULT_LAYER) ' $(ECO_MASK_FAULTS)/masks.log; then \
	  echo "caught: the mask comparison refuses a box on $(ECO_MASK_FAULT_LAYER)"; \
	  grep '^not allowed: ' $(ECO_MASK_FAULTS)/masks.log; \
	else \
	  echo "MISSED: the mask comparison exits $$status on a box on $(ECO_MASK_FAULT_LAYER)"; \
	  tail -n 4 $(ECO_MASK_FAULTS)/masks.log; exit 1; \
	fi
