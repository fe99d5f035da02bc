# ==========================================================================
# source.mk : patched copies of the RTL and the bench
# ==========================================================================

# Each release after 1.0 is the frozen RTL and bench with its patches and
# those of the releases before it, applied to a copy in the build folder.
# The copy's design.json names the patched files by their path from the
# project's root, as the sign-off command reads them.
#
# $(call patched_copy,FOLDER,PATCHES)
define patched_copy
	rm -rf $(1)/src && mkdir -p $(1)/src
	cp -r rtl tb design.json $(1)/src/
	for patch in $(2); do patch -d $(1)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    moved = lambda path: sys.argv[2] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	    design["files"] = [moved(path) for path in design["files"]]; \
	    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(1)/src/design.json $(1)/src $(1)/design.json
endef

# --------------------------------------------------------------------------
# Release 1.1, the job register lock
# --------------------------------------------------------------------------

ECO         := $(BUILD)/config_lock
ECO_SOURCE  := $(ECO)/src
ECO_PATCHES := eco/config_lock/rtl.patch eco/config_lock/bench.patch
ECO_RTL      = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(FITZROY_RTL))

$(ECO)/source.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(FITZROY_RTL) $(wildcard tb/*.sv tb/*.f) design.json)

$(ECO)/design.json: $(ECO)/source.sha
	$(call patched_copy,$(ECO),$(ECO_PATCHES))

.PHONY: eco-source
eco-source: $(ECO)/design.json

# --------------------------------------------------------------------------
# Release 1.4, the top's reset and input space fixes
# --------------------------------------------------------------------------

FIXES         := $(BUILD)/fixes
FIXES_SOURCE  := $(FIXES)/src
FIXES_PATCHES := $(ECO_PATCHES) eco/fixes/rtl.patch eco/fixes/bench.patch
FIXES_RTL      = $(patsubst rtl/%,$(FIXES_SOURCE)/rtl/%,$(FITZROY_RTL))

$(FIXES)/source.sha: FORCE
	$(call stamp,$(FIXES_PATCHES) $(FITZROY_RTL) $(wildcard tb/*.sv tb/*.f) design.json)

$(FIXES)/design.json: $(FIXES)/source.sha
	$(call patched_copy,$(FIXES),$(FIXES_PATCHES))

.PHONY: fixes-source-copy
fixes-source-copy: $(FIXES)/design.json
