# patched copy of the base sources for the ECO revision
ECO_SRC := build/eco/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := design.json $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(ECO_SRC)/inputs.sha: FORCE $(ECO_BASE) $(ECO_PATCHES) eco/patch.mk
	$(digest)

# --fuzz=0 so that a hunk whose context has moved in the base fails instead of landing elsewhere
$(ECO_DESIGN): $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb design.json $(ECO_SRC)/
	cd $(ECO_SRC) && for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$patch_file || exit 1; \
	done
	python3 -c 'import json, sys; \
	  src = sys.argv[1]; path = src + "/design.json"; design = json.load(open(path)); \
	  moved = lambda name: src + "/" + name if name.startswith(("rtl/", "tb/")) else name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' $(ECO_SRC)
