# ----------------------------------------------------------------------------
# eco_source.mk : patched copy of the sources for the ECO
# ----------------------------------------------------------------------------
ECO_DIR   ?= build/eco
# A late change names its patch: make eco-final ECO_PATCH=eco/NAME.patch
ECO_PATCH ?=
ECO_SRC   := $(ECO_DIR)/src
ECO_STAMP  = python3 flow/common/stamp.py

.PHONY: eco-source eco-force
eco-force:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Every file that the design description names, the contents of the folders
# that it names, and every file that the patch touches. The model's
# neighbours come along because the model imports them.
ECO_NAMED_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
  print(" ".join(d["files"] + b["files"] + [d["spec"], d["model"]] + [f for m in d["macros"] for f in m["model"]]))')
ECO_NAMED_DIRS  := $(shell python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
  print(" ".join(d["inc"] + b["inc"] + b["data"]))')
ECO_MODEL       := $(shell python3 -c 'import json; print(json.load(open("design.json"))["model"])')
ECO_TOUCHED     := $(if $(ECO_PATCH),$(shell sed -n 's|^+++ b/\([^\t]*\).*|\1|p' $(ECO_PATCH)))

ECO_FILES := $(sort $(ECO_NAMED_FILES) $(wildcard $(dir $(ECO_MODEL))*.py) $(wildcard $(ECO_TOUCHED)) \
               $(foreach folder,$(ECO_NAMED_DIRS),$(shell find $(folder) -type f)))

# ----------------------------------------------------------------------------
# Design description of the copy
# ----------------------------------------------------------------------------
# Each path whose copy differs from the frozen file points into the copy, and
# every other path stays on the frozen sources.
define ECO_DESIGN_SCRIPT
import filecmp
import json
import os
import sys

source, copy = sys.argv[1], sys.argv[2]


def moved(value):
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    patched = os.path.join(copy, value) if isinstance(value, str) else ""
    if os.path.isfile(patched) and not filecmp.cmp(value, patched, shallow=False):
        print("eco-source: %s now reads %s" % (value, os.path.relpath(patched)))
        return os.path.relpath(patched)
    return value


with open(source) as stream:
    design = moved(json.load(stream))
with open(os.path.join(copy, "design.json"), "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
endef
export ECO_DESIGN_SCRIPT

# ----------------------------------------------------------------------------
# Copy and patch
# ----------------------------------------------------------------------------
# The patch must apply exactly to the frozen sources: a failed hunk, fuzz or
# an offset stops the target, because any of them means that the frozen files
# have moved under the ECO.
ECO_LOG := $(abspath $(ECO_DIR))/patch.log

$(ECO_DIR)/src.stamp: eco-force
	@test -n "$(ECO_PATCH)" || { echo "eco-source: name the late change's patch as ECO_PATCH"; exit 1; }
	@$(ECO_STAMP) $@ flow/eco_source.mk design.json $(ECO_PATCH) $(ECO_FILES)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_FILES) $(ECO_SRC)
	@echo "eco-source: $(words $(ECO_FILES)) files copied to $(ECO_SRC)"
	cd $(ECO_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(ECO_PATCH)) > $(ECO_LOG) || { cat $(ECO_LOG); exit 1; }
	@if grep -i "offset\|fuzz" $(ECO_LOG); then echo "eco-source: $(ECO_PATCH) does not apply exactly"; exit 1; fi
	python3 -c "$$ECO_DESIGN_SCRIPT" design.json $(ECO_SRC)

eco-source: $(ECO_SRC)/design.json
