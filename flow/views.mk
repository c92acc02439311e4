OPENROAD ?= openroad
PYTHON_EXE ?= python3
VIEWS_BUILD ?= build
VIEWS_THREADS ?= $(THREADS)
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# The pair of levels, and the names that differ from a level's where a
# derivative renames one: the top's module names its Liberty abstract, and
# each level reads constraints/NAME_MODE.sdc.
VIEWS_SLICE ?= lro_slice
VIEWS_TOP ?= lro_top
VIEWS_TOP_MODULE ?= $(VIEWS_TOP)
VIEWS_SLICE_CONSTRAINTS ?= $(VIEWS_SLICE)
VIEWS_TOP_CONSTRAINTS ?= $(VIEWS_TOP)
VIEWS_BUMP_MAP ?= flow/lro_top/bump_map.csv
VIEWS_DIR ?= $(VIEWS_BUILD)/views
VIEWS_TARGET ?= make views (flow/views.mk)

# Inputs are named by absolute path. Make then compares their times with the
# views' but matches none of them to a rule of the physical flow, so a missing
# database stops the target instead of starting a rebuild.
views_root := $(abspath $(VIEWS_BUILD))
views_dir := $(abspath $(VIEWS_DIR))
views_slice := $(VIEWS_SLICE)
views_top := $(VIEWS_TOP)

# one OpenROAD session a view: level, stage, log name, then extra environment
define views_session
	@mkdir -p $(views_dir)/work/logs
	BUILD_ROOT=$(views_root) VIEWS_DIR=$(views_dir) LEVEL=$(1) STAGE=$(2) THREADS=$(VIEWS_THREADS) $(4) \
	  $(OPENROAD) -no_splash -no_init -exit flow/lib/run.tcl > $(views_dir)/work/logs/$(3).log 2>&1 \
	  || (tail -n 30 $(views_dir)/work/logs/$(3).log; exit 1)
endef

# inputs from the physical flow
views_inputs := $(foreach level,$(views_slice) $(views_top),$(addprefix $(views_root)/$(level)/,final.odb final.spef final.v final.gds)) \
  $(views_root)/$(views_slice)/place.odb $(views_root)/$(views_slice)/abstract/$(views_slice).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(views_root)/$(views_slice)/abstract/$(views_slice)_$(corner).lib)

$(views_inputs):
	@echo "views: $@ does not exist; the physical flow writes it" >&2
	@exit 1

# GDS, netlist, parasitics and constraints of one level: level, constraints name, extra inputs
define views_level
$(views_dir)/$(1)/$(1).gds: $(views_root)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(views_dir)/$(1)/$(1).v: $(views_root)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(views_dir)/$(1)/$(1)_%.spef: $(views_root)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(views_dir)/$(1)/$(1)_%.sdc: $(views_root)/$(1)/final.odb $(views_root)/$(1)/final.spef constraints/$(2)_%.sdc \
    flow/views/sdc.tcl $(3)
	$$(call views_session,$(1),views/sdc,$(1)_sdc_$$*,SDC=$(abspath constraints)/$(2)_$$*.sdc SDC_VIEW=$$@)
endef

$(eval $(call views_level,$(views_slice),$(VIEWS_SLICE_CONSTRAINTS),))
$(eval $(call views_level,$(views_top),$(VIEWS_TOP_CONSTRAINTS),$(foreach corner,$(VIEWS_CORNERS),$(views_root)/$(views_slice)/abstract/$(views_slice)_$(corner).lib)))

# slice abstract and Liberty from the flow, refused when older than their database
# or when a shape of the abstract reaches past its outline
$(views_dir)/$(views_slice)/$(views_slice).lef: $(views_root)/$(views_slice)/abstract/$(views_slice).lef \
    $(views_root)/$(views_slice)/place.odb flow/views/lef_outline.py
	@test ! $< -ot $(views_root)/$(views_slice)/place.odb \
	  || (echo "views: $< is older than place.odb; write the slice's abstract again" >&2; exit 1)
	$(PYTHON_EXE) flow/views/lef_outline.py $<
	@mkdir -p $(@D)
	cp $< $@

$(views_dir)/$(views_slice)/$(views_slice)_%.lib: $(views_root)/$(views_slice)/abstract/$(views_slice)_%.lib \
    $(views_root)/$(views_slice)/final.odb
	@test ! $< -ot $(views_root)/$(views_slice)/final.odb \
	  || (echo "views: $< is older than final.odb; write the slice's abstract again" >&2; exit 1)
	@mkdir -p $(@D)
	cp $< $@

# top abstract, Liberty one corner a session, and the bump picture
$(views_dir)/$(views_top)/$(views_top).lef: $(views_root)/$(views_top)/final.odb flow/views/lef.tcl
	$(call views_session,$(views_top),views/lef,$(views_top)_lef)

$(views_root)/$(views_top)/abstract/$(VIEWS_TOP_MODULE)_%.lib: $(views_root)/$(views_top)/final.odb \
    $(views_root)/$(views_top)/final.spef $(views_root)/$(views_slice)/abstract/$(views_slice)_%.lib \
    constraints/$(VIEWS_TOP_CONSTRAINTS)_func.sdc flow/lib/abstract.tcl flow/lib/view_limits.py
	$(call views_session,$(views_top),abstract,$(views_top)_abstract_$*,SDC=$(abspath constraints/$(VIEWS_TOP_CONSTRAINTS)_func.sdc) CORNER=$* ABSTRACT_SOURCE=final)

$(views_dir)/$(views_top)/$(views_top)_%.lib: $(views_root)/$(views_top)/abstract/$(VIEWS_TOP_MODULE)_%.lib
	@mkdir -p $(@D)
	cp $< $@

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(views_root)/$(views_top)/abstract/$(VIEWS_TOP_MODULE)_$(corner).lib)

$(views_dir)/$(views_top)/bumps.png: $(views_root)/$(views_top)/final.odb $(VIEWS_BUMP_MAP) flow/views/bumps.tcl
	$(call views_session,$(views_top),views/bumps,$(views_top)_bumps,QT_QPA_PLATFORM=offscreen BUMP_MAP=$(abspath $(VIEWS_BUMP_MAP)))

# scan chains, traced in the routed netlists
# The top's entries name the slice's own chains and take their lengths from
# the slice's description, which is written first.
$(views_dir)/$(views_slice)/$(views_slice)_scan.json: $(views_root)/$(views_slice)/final.odb flow/views/scan_chains.tcl
	$(call views_session,$(views_slice),views/scan_chains,$(views_slice)_scan)

$(views_dir)/$(views_top)/$(views_top)_scan.json: $(views_root)/$(views_top)/final.odb \
    $(views_dir)/$(views_slice)/$(views_slice)_scan.json flow/views/scan_chains.tcl
	$(call views_session,$(views_top),views/scan_chains,$(views_top)_scan)

# every view and the manifest, with the inputs checked first
views_files := $(foreach level,$(views_slice) $(views_top),$(addprefix $(views_dir)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) _scan.json)) \
  $(views_dir)/$(views_top)/bumps.png

$(views_dir)/README.txt: $(views_inputs) $(views_files) flow/views/manifest.py flow/lib/kit.tcl
	$(PYTHON_EXE) flow/views/manifest.py --views $(views_dir) --build $(VIEWS_BUILD) \
	  --levels $(views_slice) $(views_top) --top-module $(VIEWS_TOP_MODULE) \
	  --constraints $(VIEWS_SLICE_CONSTRAINTS) $(VIEWS_TOP_CONSTRAINTS) --bump-map $(VIEWS_BUMP_MAP) \
	  --target "$(VIEWS_TARGET)"

views: $(views_dir)/README.txt

.PHONY: views
