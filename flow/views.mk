OPENROAD ?= openroad
PYTHON_EXE ?= python3
VIEWS_BUILD ?= build
VIEWS_THREADS ?= $(THREADS)
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# Inputs are named by absolute path. Make then compares their times with the
# views' but matches none of them to a rule of the physical flow, so a missing
# database stops the target instead of starting a rebuild.
views_root := $(abspath $(VIEWS_BUILD))
views_dir := $(views_root)/views

# one OpenROAD session a view: level, stage, log name, then extra environment
define views_session
	@mkdir -p $(views_dir)/work/logs
	BUILD_ROOT=$(views_root) LEVEL=$(1) STAGE=$(2) THREADS=$(VIEWS_THREADS) $(4) \
	  $(OPENROAD) -no_splash -no_init -exit flow/lib/run.tcl > $(views_dir)/work/logs/$(3).log 2>&1 \
	  || (tail -n 30 $(views_dir)/work/logs/$(3).log; exit 1)
endef

# inputs from the physical flow
views_inputs := $(foreach level,lro_slice lro_top,$(addprefix $(views_root)/$(level)/,final.odb final.spef final.v final.gds)) \
  $(views_root)/lro_slice/place.odb $(views_root)/lro_slice/abstract/lro_slice.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(views_root)/lro_slice/abstract/lro_slice_$(corner).lib)

$(views_inputs):
	@echo "views: $@ does not exist; the physical flow writes it" >&2
	@exit 1

# GDS, netlist, parasitics and constraints of one level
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

$(views_dir)/$(1)/$(1)_%.sdc: $(views_root)/$(1)/final.odb $(views_root)/$(1)/final.spef constraints/$(1)_%.sdc \
    flow/views/sdc.tcl $(2)
	$$(call views_session,$(1),views/sdc,$(1)_sdc_$$*,SDC=$(abspath constraints)/$(1)_$$*.sdc)
endef

$(eval $(call views_level,lro_slice,))
$(eval $(call views_level,lro_top,$(foreach corner,$(VIEWS_CORNERS),$(views_root)/lro_slice/abstract/lro_slice_$(corner).lib)))

# slice abstract and Liberty from the flow, refused when older than their database
# or when a shape of the abstract reaches past its outline
$(views_dir)/lro_slice/lro_slice.lef: $(views_root)/lro_slice/abstract/lro_slice.lef $(views_root)/lro_slice/place.odb \
    flow/views/lef_outline.py
	@test ! $< -ot $(views_root)/lro_slice/place.odb \
	  || (echo "views: $< is older than place.odb; run make abstract-lro_slice" >&2; exit 1)
	$(PYTHON_EXE) flow/views/lef_outline.py $<
	@mkdir -p $(@D)
	cp $< $@

$(views_dir)/lro_slice/lro_slice_%.lib: $(views_root)/lro_slice/abstract/lro_slice_%.lib $(views_root)/lro_slice/final.odb
	@test ! $< -ot $(views_root)/lro_slice/final.odb \
	  || (echo "views: $< is older than final.odb; run make abstract-lro_slice" >&2; exit 1)
	@mkdir -p $(@D)
	cp $< $@

# top abstract, Liberty one corner a session, and the bump picture
$(views_dir)/lro_top/lro_top.lef: $(views_root)/lro_top/final.odb flow/views/lef.tcl
	$(call views_session,lro_top,views/lef,lro_top_lef)

$(views_root)/lro_top/abstract/lro_top_%.lib: $(views_root)/lro_top/final.odb $(views_root)/lro_top/final.spef \
    $(views_root)/lro_slice/abstract/lro_slice_%.lib constraints/lro_top_func.sdc flow/lib/abstract.tcl flow/lib/view_limits.py
	$(call views_session,lro_top,abstract,lro_top_abstract_$*,SDC=$(abspath constraints/lro_top_func.sdc) CORNER=$* ABSTRACT_SOURCE=final)

$(views_dir)/lro_top/lro_top_%.lib: $(views_root)/lro_top/abstract/lro_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(views_root)/lro_top/abstract/lro_top_$(corner).lib)

$(views_dir)/lro_top/bumps.png: $(views_root)/lro_top/final.odb flow/lro_top/bump_map.csv flow/views/bumps.tcl
	$(call views_session,lro_top,views/bumps,lro_top_bumps,QT_QPA_PLATFORM=offscreen)

# scan chains, traced in the routed netlists
# The top's entries name the slice's own chains and take their lengths from
# the slice's description, which is written first.
$(views_dir)/lro_slice/lro_slice_scan.json: $(views_root)/lro_slice/final.odb flow/views/scan_chains.tcl
	$(call views_session,lro_slice,views/scan_chains,lro_slice_scan)

$(views_dir)/lro_top/lro_top_scan.json: $(views_root)/lro_top/final.odb $(views_dir)/lro_slice/lro_slice_scan.json \
    flow/views/scan_chains.tcl
	$(call views_session,lro_top,views/scan_chains,lro_top_scan)

# every view and the manifest, with the inputs checked first
views_files := $(foreach level,lro_slice lro_top,$(addprefix $(views_dir)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) _scan.json)) \
  $(views_dir)/lro_top/bumps.png

$(views_dir)/README.txt: $(views_inputs) $(views_files) flow/views/manifest.py flow/lib/kit.tcl
	$(PYTHON_EXE) flow/views/manifest.py --views $(views_dir) --build $(VIEWS_BUILD)

views: $(views_dir)/README.txt

.PHONY: views
