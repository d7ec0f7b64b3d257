# the patched copy of the sources of the ECO revision: rtl/ is the base's source, and the relocation priority is laid
# onto it by its patch set
ECO_PATCH_SETS := eco/priority
ECO_DIR := build/eco
BASE_DEF := $(ROUTE_DIR)/$(TOP).def
BASE_GDS := $(GDS_DIR)/$(TOP).gds
BASE_RTL_DIR := rtl
BASE_DESIGN := design.json
SIGNOFF_BASE := signoff/$(TOP).toml
SIGNOFF_ECO := signoff/$(TOP)_eco.toml
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json

SOURCE_BASE := design.json $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

# a patched tree: the sets of patches in the order given, each set's patches in name order
# --fuzz=0 so that a hunk whose context has moved fails instead of landing elsewhere.
define patched_tree
$(1)/inputs.sha: FORCE $(SOURCE_BASE) $(foreach set,$(2),$(sort $(wildcard $(set)/*.patch))) eco/patch.mk
	$$(digest)

$(1)/design.json: $(1)/inputs.sha
	rm -rf $(1)/rtl $(1)/tb
	cp -r rtl tb design.json $(1)/
	cd $(1) && for patch_file in $(foreach set,$(2),$(sort $(wildcard $(set)/*.patch))); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$$$patch_file || exit 1; \
	done
	python3 -c 'import json, sys; \
	  src = sys.argv[1]; path = src + "/design.json"; design = json.load(open(path)); \
	  moved = lambda name: src + "/" + name if name.startswith(("rtl/", "tb/")) else name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' $(1)
endef

$(eval $(call patched_tree,$(ECO_SRC),$(ECO_PATCH_SETS)))
